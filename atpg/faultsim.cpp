// Three-valued bit-parallel fault simulation of the full-scan model.
// A value is a pair of words: one (bit set where the lane is 1) and zero
// (bit set where the lane is 0); neither bit set is X.

#include <algorithm>
#include <atomic>
#include <cstdint>
#include <cstring>
#include <thread>
#include <vector>

namespace {

typedef uint64_t word;
const word ALL = ~word(0);

enum Kind { CONST0, CONST1, XSOURCE, INPUT, STATE, BUF, NOT, AND, OR, NAND, NOR, XOR, XNOR, MUX, NEXT };

struct Model {
    int nodes;
    std::vector<int> kind, aux, level;
    std::vector<int> fanin_start, fanin;
    std::vector<int> fanout_start, fanout;
    std::vector<char> observe;
    int inputs, states, outputs;
    std::vector<int> input_node, state_node, next_node, output_node;
    int max_level;
};

struct Value {
    word one, zero;
};

inline Value mux(Value s, Value a0, Value a1) {
    return {(s.zero & a0.one) | (s.one & a1.one) | (a0.one & a1.one),
            (s.zero & a0.zero) | (s.one & a1.zero) | (a0.zero & a1.zero)};
}

inline Value both(Value a, Value b) { return {a.one & b.one, a.zero | b.zero}; }

// Value of a node from its fanins; get(i) gives the value of fanin node i.
template <typename Get>
inline Value evaluate(const Model &m, int node, int domain, Get get) {
    const int *in = &m.fanin[m.fanin_start[node]];
    int count = m.fanin_start[node + 1] - m.fanin_start[node];
    switch (m.kind[node]) {
    case CONST0: return {0, ALL};
    case CONST1: return {ALL, 0};
    case BUF: return get(in[0]);
    case NOT: { Value a = get(in[0]); return {a.zero, a.one}; }
    case AND: case NAND: {
        Value r = {ALL, 0};
        for (int i = 0; i < count; i++) { Value a = get(in[i]); r.one &= a.one; r.zero |= a.zero; }
        return m.kind[node] == AND ? r : Value{r.zero, r.one};
    }
    case OR: case NOR: {
        Value r = {0, ALL};
        for (int i = 0; i < count; i++) { Value a = get(in[i]); r.one |= a.one; r.zero &= a.zero; }
        return m.kind[node] == OR ? r : Value{r.zero, r.one};
    }
    case XOR: case XNOR: {
        Value a = get(in[0]), b = get(in[1]);
        Value r = {(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)};
        return m.kind[node] == XOR ? r : Value{r.zero, r.one};
    }
    case MUX: return mux(get(in[0]), get(in[1]), get(in[2]));
    case NEXT: {
        Value q = get(in[0]);
        if (m.aux[node] != domain) return q;
        Value data = mux(get(in[3]), get(in[1]), get(in[2]));
        return both(mux(get(in[5]), q, data), get(in[4]));
    }
    default: return {0, 0};
    }
}

// Per-thread faulty overlay with a levelized event queue
struct Overlay {
    std::vector<Value> value;
    std::vector<unsigned> stamp, queued;
    std::vector<std::vector<int>> bucket;
    unsigned current = 0;

    explicit Overlay(const Model &m)
        : value(m.nodes), stamp(m.nodes, 0), queued(m.nodes, 0), bucket(m.max_level + 1) {}
};

// Propagate a fault injected at site; returns the lanes where an observed node differs.
word propagate(const Model &m, const Value *good, int domain, word lanes, int site, Value injected,
               Overlay &o, bool outputs_observed) {
    o.current++;
    unsigned now = o.current;
    auto get = [&](int i) { return o.stamp[i] == now ? o.value[i] : good[i]; };
    word detected = 0;
    int low = m.level[site], high = m.level[site];
    o.value[site] = injected;
    o.stamp[site] = now;
    auto observe = [&](int node) {
        char kind = m.observe[node];
        if (!kind || (kind == 2 && !outputs_observed)) return;
        Value g = good[node], f = o.value[node];
        detected |= ((g.one & f.zero) | (g.zero & f.one)) & lanes;
    };
    observe(site);
    auto schedule = [&](int node) {
        for (int k = m.fanout_start[node]; k < m.fanout_start[node + 1]; k++) {
            int target = m.fanout[k];
            if (o.queued[target] != now) {
                o.queued[target] = now;
                o.bucket[m.level[target]].push_back(target);
                high = std::max(high, m.level[target]);
            }
        }
    };
    schedule(site);
    for (int level = low; level <= high; level++) {
        std::vector<int> &list = o.bucket[level];
        for (size_t k = 0; k < list.size(); k++) {
            int node = list[k];
            Value v = evaluate(m, node, domain, get);
            Value g = good[node];
            if (((v.one ^ g.one) | (v.zero ^ g.zero)) & lanes) {
                o.value[node] = v;
                o.stamp[node] = now;
                observe(node);
                schedule(node);
            }
        }
        list.clear();
    }
    return detected;
}

void good_block(const Model &m, int domain, const word *in_one, const word *in_zero, const word *st_one,
                const word *st_zero, Value *good) {
    for (int i = 0; i < m.inputs; i++) good[m.input_node[i]] = {in_one[i], in_zero[i]};
    for (int i = 0; i < m.states; i++) good[m.state_node[i]] = {st_one[i], st_zero[i]};
    auto get = [&](int i) { return good[i]; };
    for (int node = 0; node < m.nodes; node++) {
        int kind = m.kind[node];
        if (kind == INPUT || kind == STATE) continue;
        if (kind == XSOURCE) { good[node] = {0, 0}; continue; }
        good[node] = evaluate(m, node, domain, get);
    }
}

inline int lowest(word w) { return __builtin_ctzll(w); }

template <typename Work>
void parallel(int threads, int count, Work work) {
    std::atomic<int> next(0);
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; t++)
        pool.emplace_back([&, t]() {
            for (int i = next++; i < count; i = next++) work(t, i);
        });
    for (auto &thread : pool) thread.join();
}

}  // namespace

extern "C" {

void *model_create(int nodes, const int *kind, const int *aux, const int *fanin_start, const int *fanin,
                   const char *observe, int inputs, const int *input_node, int states, const int *state_node,
                   const int *next_node, int outputs, const int *output_node) {
    Model *m = new Model;
    m->nodes = nodes;
    m->kind.assign(kind, kind + nodes);
    m->aux.assign(aux, aux + nodes);
    m->fanin_start.assign(fanin_start, fanin_start + nodes + 1);
    m->fanin.assign(fanin, fanin + fanin_start[nodes]);
    m->observe.assign(observe, observe + nodes);
    m->inputs = inputs;
    m->input_node.assign(input_node, input_node + inputs);
    m->states = states;
    m->state_node.assign(state_node, state_node + states);
    m->next_node.assign(next_node, next_node + states);
    m->outputs = outputs;
    m->output_node.assign(output_node, output_node + outputs);
    std::vector<int> count(nodes + 1, 0);
    for (int i = 0; i < fanin_start[nodes]; i++) count[fanin[i] + 1]++;
    for (int i = 0; i < nodes; i++) count[i + 1] += count[i];
    m->fanout_start = count;
    m->fanout.resize(fanin_start[nodes]);
    std::vector<int> fill(count.begin(), count.end() - 1);
    for (int node = 0; node < nodes; node++)
        for (int k = fanin_start[node]; k < fanin_start[node + 1]; k++) m->fanout[fill[fanin[k]]++] = node;
    m->level.assign(nodes, 0);
    m->max_level = 0;
    for (int node = 0; node < nodes; node++) {
        for (int k = fanin_start[node]; k < fanin_start[node + 1]; k++)
            m->level[node] = std::max(m->level[node], m->level[fanin[k]] + 1);
        m->max_level = std::max(m->max_level, m->level[node]);
    }
    return m;
}

void model_free(void *handle) { delete static_cast<Model *>(handle); }

// Good values of every node for one block of 64 patterns.
void simulate_values(void *handle, int domain, const word *in_one, const word *in_zero, const word *st_one,
                     const word *st_zero, word *one, word *zero) {
    const Model &m = *static_cast<Model *>(handle);
    std::vector<Value> good(m.nodes);
    good_block(m, domain, in_one, in_zero, st_one, st_zero, good.data());
    for (int i = 0; i < m.nodes; i++) { one[i] = good[i].one; zero[i] = good[i].zero; }
}

// Capture patterns in blocks of 64. Mode 0: stuck-at, one frame. Mode 1:
// transition, launch on capture: frame one from the load, frame two from its
// capture, the fault held at its initial value in frame two where frame one
// set that value and frame two wants the other.
// detect[f] is -1 for a fault still to simulate, and gets base + 64 * block + lane
// of its first detection. Unload values and output values come back per block.
void simulate_capture(void *handle, int mode, int blocks, const int *domain, const word *lanes,
                      const word *in_one, const word *in_zero, const word *st_one, const word *st_zero,
                      int observe_outputs, int faults, const int *fault_node, const int *fault_value,
                      int *detect, int base, word *next_one, word *next_zero, word *out_one, word *out_zero,
                      int threads) {
    const Model &m = *static_cast<Model *>(handle);
    std::vector<Value> first(m.nodes), good(m.nodes);
    std::vector<Overlay *> overlays;
    for (int t = 0; t < threads; t++) overlays.push_back(new Overlay(m));
    std::vector<word> s1_one(m.states), s1_zero(m.states);
    for (int b = 0; b < blocks; b++) {
        const word *io = in_one + (size_t)b * m.inputs, *iz = in_zero + (size_t)b * m.inputs;
        const word *so = st_one + (size_t)b * m.states, *sz = st_zero + (size_t)b * m.states;
        if (mode == 1) {
            good_block(m, domain[b], io, iz, so, sz, first.data());
            for (int i = 0; i < m.states; i++) {
                s1_one[i] = first[m.next_node[i]].one;
                s1_zero[i] = first[m.next_node[i]].zero;
            }
            so = s1_one.data();
            sz = s1_zero.data();
        }
        good_block(m, domain[b], io, iz, so, sz, good.data());
        for (int i = 0; i < m.states; i++) {
            next_one[(size_t)b * m.states + i] = good[m.next_node[i]].one;
            next_zero[(size_t)b * m.states + i] = good[m.next_node[i]].zero;
        }
        for (int i = 0; i < m.outputs; i++) {
            out_one[(size_t)b * m.outputs + i] = good[m.output_node[i]].one;
            out_zero[(size_t)b * m.outputs + i] = good[m.output_node[i]].zero;
        }
        word valid = lanes[b];
        parallel(threads, faults, [&](int t, int f) {
            if (detect[f] >= 0) return;
            int site = fault_node[f];
            int value = fault_value[f];
            Value g = good[site];
            Value injected;
            word active;
            if (mode == 0) {
                active = (value ? g.zero : g.one) & valid;
                injected = value ? Value{ALL, 0} : Value{0, ALL};
            } else {
                Value before = first[site];
                active = (value ? before.zero & g.one : before.one & g.zero) & valid;
                injected = value ? Value{g.one & ~active, g.zero | active} : Value{g.one | active, g.zero & ~active};
            }
            if (!active) return;
            word hit = propagate(m, good.data(), domain[b], valid, site, injected, *overlays[t],
                                 mode == 0 && observe_outputs);
            if (hit) detect[f] = base + 64 * b + lowest(hit);
        });
    }
    for (auto *o : overlays) delete o;
}

// Shift-mode sequence, one faulty machine a lane (lane 0 is the good one).
// Per cycle: inputs (0, 1, 2 = X) in the low phase, the inputs that pulse in
// the high phase, outputs strobed in the low and in the high phase. Flops
// start at X except where a fault asks a start value (frozen clocks).
void simulate_sequence(void *handle, int cycles, const char *cycle_inputs, const char *pulse,
                       const char *strobe_low, const char *strobe_high, int clock_nodes_count,
                       const int *clock_nodes, const int *clock_pins, const int *flop_pins, int words,
                       const int *word_start, const int *word_full, const int *fault_node,
                       const int *fault_value, const int *fault_init, int cone_count, const int *cone_nodes,
                       int *detected, char *good_low, char *good_high, char *good_state, int threads) {
    const Model &m = *static_cast<Model *>(handle);
    std::vector<int> all(m.nodes);
    for (int i = 0; i < m.nodes; i++) all[i] = i;
    parallel(threads, words, [&](int, int w) {
        int first = word_start[w], last = word_start[w + 1];
        std::vector<Value> value(m.nodes, Value{0, 0});
        std::vector<Value> state(m.states, Value{0, 0});
        std::vector<int> injection(m.nodes, -1);
        std::vector<Value> force;
        for (int f = first; f < last; f++) {
            word bit = word(1) << (f - first + 1);
            int node = fault_node[f];
            if (injection[node] < 0) { injection[node] = force.size(); force.push_back({0, 0}); }
            if (fault_value[f]) force[injection[node]].one |= bit; else force[injection[node]].zero |= bit;
        }
        for (int f = first; f < last; f++) {
            if (fault_init[f] == 2) continue;
            word bit = word(1) << (f - first + 1);
            for (int i = 0; i < m.states; i++) {
                if (fault_init[f]) state[i].one |= bit; else state[i].zero |= bit;
            }
        }
        word hit = 0;
        const int *order = word_full[w] ? all.data() : cone_nodes;
        int order_count = word_full[w] ? m.nodes : cone_count;
        auto get = [&](int i) { return value[i]; };
        auto apply = [&](int node, Value v) {
            int k = injection[node];
            if (k >= 0) {
                word forced = force[k].one | force[k].zero;
                v.one = (v.one & ~forced) | force[k].one;
                v.zero = (v.zero & ~forced) | force[k].zero;
            }
            value[node] = v;
        };
        std::vector<int> first_cycle(64, -1);
        int cycle_now = 0;
        auto compare = [&](Value v) {
            word fresh = 0;
            if (v.one & 1) fresh |= v.zero;
            if (v.zero & 1) fresh |= v.one;
            fresh &= ~hit;
            hit |= fresh;
            while (fresh) {
                first_cycle[lowest(fresh)] = cycle_now;
                fresh &= fresh - 1;
            }
        };
        std::vector<Value> clock_low(m.states);
        word everyone = ((last - first) >= 63 ? ALL : ((word(1) << (last - first + 1)) - 1)) & ~word(1);
        for (int c = 0; c < cycles; c++) {
            // A word stops once each of its faults is detected; word 0 also gives the good machine.
            if (w > 0 && (hit & everyone) == everyone) break;
            cycle_now = c;
            const char *inputs = cycle_inputs + (size_t)c * m.inputs;
            for (int i = 0; i < m.inputs; i++) {
                char code = inputs[i];
                apply(m.input_node[i], code == 1 ? Value{ALL, 0} : code == 0 ? Value{0, ALL} : Value{0, 0});
            }
            for (int i = 0; i < m.states; i++) apply(m.state_node[i], state[i]);
            for (int k = 0; k < order_count; k++) {
                int node = order[k];
                int kind = m.kind[node];
                if (kind == INPUT || kind == STATE || kind == NEXT) continue;
                if (kind == XSOURCE) { apply(node, {0, 0}); continue; }
                apply(node, evaluate(m, node, -1, get));
            }

            // Asynchronous clear, then the low-phase strobes
            for (int i = 0; i < m.states; i++) state[i] = both(state[i], value[flop_pins[5 * i + 4]]);
            for (int i = 0; i < m.outputs; i++) {
                if (!strobe_low[(size_t)c * m.outputs + i]) continue;
                Value v = value[m.output_node[i]];
                compare(v);
                if (w == 0) good_low[(size_t)c * m.outputs + i] = (v.one & 1) ? 1 : (v.zero & 1) ? 0 : 2;
            }

            // High phase: clock nodes only
            bool any_pulse = false;
            for (int i = 0; i < m.inputs; i++) any_pulse |= pulse[(size_t)c * m.inputs + i] != 0;
            bool any_high = false;
            for (int i = 0; i < m.outputs; i++) any_high |= strobe_high[(size_t)c * m.outputs + i] != 0;
            if (!any_pulse && !any_high) continue;
            for (int i = 0; i < m.states; i++) clock_low[i] = value[clock_pins[i]];
            for (int i = 0; i < m.inputs; i++)
                if (pulse[(size_t)c * m.inputs + i]) apply(m.input_node[i], Value{ALL, 0});
            for (int k = 0; k < clock_nodes_count; k++) {
                int node = clock_nodes[k];
                int kind = m.kind[node];
                if (kind == INPUT) continue;
                apply(node, evaluate(m, node, -1, get));
            }
            for (int i = 0; i < m.outputs; i++) {
                if (!strobe_high[(size_t)c * m.outputs + i]) continue;
                Value v = value[m.output_node[i]];
                compare(v);
                if (w == 0) good_high[(size_t)c * m.outputs + i] = (v.one & 1) ? 1 : (v.zero & 1) ? 0 : 2;
            }
            for (int i = 0; i < m.states; i++) {
                Value low = clock_low[i], high = value[clock_pins[i]];
                word rise = low.zero & high.one;
                word maybe = ~low.one & ~high.zero;
                word hold = ~maybe;
                word unknown = maybe & ~rise;
                const int *pins = &flop_pins[5 * i];
                Value data = both(mux(value[pins[3]], value[pins[1]], value[pins[2]]), value[pins[4]]);
                Value old = state[i];
                state[i] = {(rise & data.one) | (hold & old.one) | (unknown & data.one & old.one),
                            (rise & data.zero) | (hold & old.zero) | (unknown & data.zero & old.zero)};
            }
        }
        for (int f = first; f < last; f++) detected[f] = first_cycle[f - first + 1];
        if (w == 0)
            for (int i = 0; i < m.states; i++)
                good_state[i] = (state[i].one & 1) ? 1 : (state[i].zero & 1) ? 0 : 2;
    });
}

}  // extern "C"
