"""SAT instances of single faults in the dual-rail three-valued encoding of the simulator.

Each node has two variables, one (the node is 1) and zero (the node is 0);
neither set is X. The gate clauses are the simulator's formulas, so a test
found here gives the same detection in fault simulation.
"""

from pysat.solvers import Solver

from . import model as models

SOLVER = 'glucose4'
PROPAGATIONS = 20000000


def breadth_first(model, site):
    order = [site]
    seen = {site}
    for node in order:
        for target in model.fanout[node]:
            if target not in seen:
                seen.add(target)
                order.append(target)
    return order


class Encoder:
    """Clause writer with its own variable counter."""

    def __init__(self, first):
        self.next = first
        self.clauses = []

    def new(self):
        self.next += 1
        return self.next

    def equal(self, a, b):
        self.clauses += [[-a, b], [a, -b]]

    def conjunction(self, out, literals):
        for literal in literals:
            self.clauses.append([-out, literal])
        self.clauses.append([out] + [-literal for literal in literals])

    def disjunction(self, out, literals):
        for literal in literals:
            self.clauses.append([out, -literal])
        self.clauses.append([-out] + list(literals))

    def product(self, literals):
        out = self.new()
        self.conjunction(out, literals)
        return out

    def mux(self, out, select, low, high):
        """out pair from (one, zero) pairs, as the simulator's mux."""
        for rail in (0, 1):
            terms = [self.product([select[1], low[rail]]), self.product([select[0], high[rail]]),
                     self.product([low[rail], high[rail]])]
            self.disjunction(out[rail], terms)

    def gate(self, kind, out, ins, aux, domain):
        one, zero = out
        if kind == models.CONST0:
            self.clauses += [[-one], [zero]]
        elif kind == models.CONST1:
            self.clauses += [[one], [-zero]]
        elif kind == models.BUF:
            self.equal(one, ins[0][0])
            self.equal(zero, ins[0][1])
        elif kind == models.NOT:
            self.equal(one, ins[0][1])
            self.equal(zero, ins[0][0])
        elif kind in (models.AND, models.NAND):
            high, low = (one, zero) if kind == models.AND else (zero, one)
            self.conjunction(high, [pair[0] for pair in ins])
            self.disjunction(low, [pair[1] for pair in ins])
        elif kind in (models.OR, models.NOR):
            high, low = (one, zero) if kind == models.OR else (zero, one)
            self.disjunction(high, [pair[0] for pair in ins])
            self.conjunction(low, [pair[1] for pair in ins])
        elif kind in (models.XOR, models.XNOR):
            a, b = ins
            differ = [self.product([a[0], b[1]]), self.product([a[1], b[0]])]
            same = [self.product([a[0], b[0]]), self.product([a[1], b[1]])]
            high, low = (one, zero) if kind == models.XOR else (zero, one)
            self.disjunction(high, differ)
            self.disjunction(low, same)
        elif kind == models.MUX:
            self.mux(out, ins[0], ins[1], ins[2])
        elif kind == models.NEXT:
            q, d, scd, sce, reset, gate_open = ins
            if aux != domain:
                self.equal(one, q[0])
                self.equal(zero, q[1])
                return
            data = (self.new(), self.new())
            self.mux(data, sce, d, scd)
            held = (self.new(), self.new())
            self.mux(held, gate_open, q, data)
            self.conjunction(one, [held[0], reset[0]])
            self.disjunction(zero, [held[1], reset[1]])
        else:
            raise ValueError('no gate clauses for node kind %d' % kind)


class Frame:
    """Variables of one copy of the circuit, numbered as they are first used."""

    def __init__(self, encoder):
        self.encoder = encoder
        self.variables = {}

    def pair(self, node):
        pair = self.variables.get(node)
        if pair is None:
            pair = self.variables[node] = (self.encoder.new(), self.encoder.new())
        return pair


def controls_in(model, nodes):
    """The forced inputs and loaded flops among nodes."""
    controls = set()
    for node in nodes:
        if model.kind[node] == models.INPUT:
            controls.add(('input', model.aux[node]))
        elif model.kind[node] == models.STATE:
            controls.add(('state', model.aux[node]))
    return controls


def observation_points(model, cone, domain, observe_outputs):
    return [node for node in cone
            if (model.kind[node] == models.NEXT and model.aux[node] == domain)
            or (observe_outputs and node in model.observed_outputs)]


class Problem:
    """One fault, one domain and one set of constraints, as a SAT instance."""

    def __init__(self, model, site, value, mode, domain, variant, observe_outputs, cone, limit=None,
                 largest=None):
        """cone: the site's forward cone in breadth-first order. With limit, only that many of the
        nearest observation points are used (a partial instance: UNSAT then proves nothing).
        With largest, an instance whose good machine needs more nodes is not built (too_large)."""
        self.model = model
        observed = self._points(cone, domain, observe_outputs, limit)
        if self.empty:
            return
        cone = set(cone)
        frames = 2 if mode == 1 else 1
        encoder = Encoder(0)
        self.frames = [Frame(encoder) for _ in range(frames)]
        last = self.frames[-1]

        # Good machine of the last frame: the cone of the observed nodes and the site
        needed = model.cone(observed + [site])
        if largest is not None and len(needed) > largest:
            self.too_large = True
            return
        self.has_unknown = any(model.kind[node] == models.XSOURCE for node in needed)
        self.has_held = any(model.kind[node] == models.INPUT and model.inputs[model.aux[node]] in models.CONSTRAINED
                            for node in needed)
        self.controls = {}
        self._good(encoder, last, needed, domain, variant, frames == 2)

        # First frame of a transition: the launch state and the site's initial value
        if frames == 2:
            first = self.frames[0]
            states = [node for node in needed if model.kind[node] == models.STATE]
            roots = [model.next_nodes[model.aux[node]] for node in states] + [site]
            early = model.cone(roots)
            self.has_unknown |= any(model.kind[node] == models.XSOURCE for node in early)
            self.has_held |= any(model.kind[node] == models.INPUT and model.inputs[model.aux[node]] in models.CONSTRAINED
                                 for node in early)
            self._good(encoder, first, early, domain, variant, False)
            for node in states:
                source = first.pair(model.next_nodes[model.aux[node]])
                target = last.pair(node)
                encoder.equal(target[0], source[0])
                encoder.equal(target[1], source[1])
            for node in needed:
                if model.kind[node] in (models.INPUT,) and node in early:
                    encoder.equal(last.pair(node)[0], first.pair(node)[0])
                    encoder.equal(last.pair(node)[1], first.pair(node)[1])
            initial = first.pair(site)
            final = last.pair(site)
            encoder.clauses += [[initial[1] if value else initial[0]], [final[0] if value else final[1]]]
            stuck = 1 - value
        else:
            stuck = value

        # Faulty machine over the forward cone
        faulty = Frame(encoder)
        inside = {node for node in cone if node in needed}

        def pair(node):
            return faulty.pair(node) if node in inside else last.pair(node)

        ordered = sorted(inside)
        site_pair = pair(site)
        encoder.clauses += [[site_pair[0] if stuck else -site_pair[0]], [-site_pair[1] if stuck else site_pair[1]]]
        for node in ordered:
            if node == site:
                continue
            encoder.gate(model.kind[node], pair(node), [pair(source) for source in model.fanin[node]],
                         model.aux[node], domain)

        # Detection at an observed node
        self._detection(encoder, observed, last.pair, {node: pair(node) for node in observed if node in inside})
        self.site = site
        self.mode = mode
        self.clauses = encoder.clauses

    def _good(self, encoder, frame, needed, domain, variant, transition_last):
        model = self.model
        for node in sorted(needed):
            kind = model.kind[node]
            out = frame.pair(node)
            encoder.clauses.append([-out[0], -out[1]])
            if kind == models.INPUT:
                name = model.inputs[model.aux[node]]
                if name in models.CONSTRAINED and variant == 'held free':
                    encoder.clauses.append([out[0], out[1]])
                elif name in models.HELD:
                    encoder.clauses.append([out[0]] if models.HELD[name] else [out[1]])
                elif name in models.CLOCKS or name == models.SCAN_ENABLE:
                    encoder.clauses.append([out[1]])
                else:
                    encoder.clauses.append([out[0], out[1]])
                    self.controls[('input', model.aux[node])] = out[0]
            elif kind == models.STATE:
                if not transition_last:
                    encoder.clauses.append([out[0], out[1]])
                    self.controls[('state', model.aux[node])] = out[0]
            elif kind == models.XSOURCE:
                if variant == 'x':
                    encoder.clauses.append([-out[0]])
                    encoder.clauses.append([-out[1]])
                else:
                    encoder.clauses.append([out[0], out[1]])
            else:
                encoder.gate(kind, out, [frame.pair(source) for source in model.fanin[node]], model.aux[node],
                             domain)

    def _points(self, cone, domain, observe_outputs, limit):
        """The observation points of the instance, the nearest first."""
        observed = observation_points(self.model, cone, domain, observe_outputs)
        self.empty = not observed
        self.partial = limit is not None and len(observed) > limit
        self.too_large = False
        return observed[:limit] if self.partial else observed

    def _detection(self, encoder, observed, good, bad):
        """A clause that some observed node differs between the good and the faulty machine."""
        terms = []
        self.detectors = []
        for node in observed:
            if node not in bad:
                continue
            good_pair, bad_pair = good(node), bad[node]
            for term in (encoder.product([good_pair[0], bad_pair[1]]), encoder.product([good_pair[1], bad_pair[0]])):
                terms.append(term)
                self.detectors.append((term, node))
        encoder.clauses.append(terms)

    def solve(self, conflicts, assumptions=None):
        """True (test), False (none) or None (limit). A test leaves self.cube: {control: bit}."""
        with Solver(name=SOLVER, bootstrap_with=self.clauses) as solver:
            return self._run(solver, conflicts, assumptions, [])

    def close(self):
        pass

    def _run(self, solver, conflicts, assumptions, literals):
        solver.conf_budget(conflicts)
        solver.prop_budget(PROPAGATIONS)
        if assumptions:
            for control, bit in assumptions.items():
                variable = self.controls.get(control)
                if variable is not None:
                    literals.append(variable if bit else -variable)
        result = solver.solve_limited(assumptions=literals)
        if result:
            values = set(literal for literal in solver.get_model() if literal > 0)
            kept = self._kept(values, next(node for term, node in self.detectors if term in values))
            self.cube = {control: int(variable in values) for control, variable in self.controls.items()
                         if control in kept}
        return result

    def _kept(self, values, observed):
        return self._support(observed)

    def _support(self, observed):
        """Controls that decide the good and faulty values at one detecting node: any fill of
        the others keeps the detection, so only these go into the pattern's cube."""
        model = self.model
        last = model.cone([observed, self.site])
        controls = set()
        roots = [self.site]
        for node in last:
            kind = model.kind[node]
            if kind == models.INPUT:
                controls.add(('input', model.aux[node]))
            elif kind == models.STATE:
                if self.mode == 1:
                    roots.append(model.next_nodes[model.aux[node]])
                else:
                    controls.add(('state', model.aux[node]))
        if self.mode == 1:
            controls |= controls_in(model, model.cone(roots))
        return controls


class Folded(Problem):
    """A transition fault in one domain on the circuit that the known node values reduce: a
    known node is a constant, buffers, inverters and multiplexers with a known select share
    their input's variables, and a flop of another domain keeps its Q. The macro outputs are
    unknown while the literal self.unknown is assumed and free otherwise, so one instance
    serves the search and the proof of UX. One solver serves every call."""

    def __init__(self, model, site, value, domain, known, relaxed, observe_outputs, cone, limit=None, largest=None):
        """known: (one, zero) per node, the values fixed in this search; relaxed: the same with the
        held pins free, to tell whether a held pin was needed."""
        self.model = model
        self.known = known
        self.domain = domain
        self.mode = 1
        self.site = site
        self.solver = None
        observed = self._points(cone, domain, observe_outputs, limit)
        if self.empty:
            return
        if known[0][site] or known[1][site]:
            raise ValueError('site %d is held at a known value' % site)
        encoder = Encoder(0)
        self.true = encoder.new()
        self.unknown = encoder.new()
        encoder.clauses.append([self.true])
        self.controls = {}
        self.inputs = {}

        # Last frame, then the launch frame that loads its flops
        needed = self._reach(observed + [site])
        if largest is not None and len(needed) > largest:
            self.too_large = True
            return
        states = [node for node in needed if model.kind[node] == models.STATE]
        early = self._reach([model.next_nodes[model.aux[node]] for node in states] + [site])
        first = self.first = {}
        self._frame(encoder, first, early, None)
        last = self.last = {}
        self._frame(encoder, last, needed, first)
        both = needed + early
        self.has_unknown = any(model.kind[node] == models.XSOURCE for node in both)
        self.has_held = any((known[0][node] or known[1][node]) and not (relaxed[0][node] or relaxed[1][node])
                            for node in both)
        encoder.clauses += [[first[site][1] if value else first[site][0]], [last[site][0] if value else last[site][1]]]

        # Faulty machine: a known node keeps its value, since the site is not known
        chosen = set(needed)
        inside = sorted(node for node in cone if node in chosen and (node == site or not self._fixed(node)))
        faulty = self.faulty = {}

        def pair(node):
            return faulty[node] if node in faulty else last[node]

        bad = (encoder.new(), encoder.new())
        encoder.clauses += [[bad[0] if value == 0 else -bad[0]], [-bad[1] if value == 0 else bad[1]]]
        faulty[site] = bad
        for node in inside:
            if node != site:
                faulty[node] = self._node(encoder, node, pair, None)

        self._detection(encoder, observed, last.__getitem__, faulty)
        self.clauses = encoder.clauses

    def _fixed(self, node):
        return self.known[0][node] or self.known[1][node]

    def _reads(self, node):
        """Fanins that the reduced encoding of a node uses."""
        model = self.model
        fanin = model.fanin[node]
        kind = model.kind[node]
        if kind == models.MUX and self._fixed(fanin[0]):
            return [fanin[2] if self.known[0][fanin[0]] else fanin[1]]
        if kind == models.NEXT:
            q, d, scd, scan, reset, gate = fanin
            if model.aux[node] != self.domain:
                return [q]
            reads = [scan, reset, gate]
            if not self.known[0][gate]:
                reads.append(q)
            if not self.known[0][scan]:
                reads.append(d)
            if not self.known[1][scan]:
                reads.append(scd)
            return reads
        return fanin

    def _reach(self, roots):
        found = set()
        stack = list(roots)
        while stack:
            node = stack.pop()
            if node in found:
                continue
            found.add(node)
            if not self._fixed(node):
                stack.extend(self._reads(node))
        return sorted(found)

    def _frame(self, encoder, pairs, nodes, launch):
        """Good values of one frame; launch is the first frame's pairs when this is the second."""
        model = self.model
        for node in nodes:
            kind = model.kind[node]
            if kind == models.STATE and launch is not None and not self._fixed(node):
                pairs[node] = launch[model.next_nodes[model.aux[node]]]
            else:
                pairs[node] = self._node(encoder, node, pairs.__getitem__, launch)

    @staticmethod
    def _pair(encoder):
        """A node's two variables; never both 1, which the gate clauses imply but the solver finds
        sooner when it is stated."""
        out = (encoder.new(), encoder.new())
        encoder.clauses.append([-out[0], -out[1]])
        return out

    def _source(self, encoder, consistent=True):
        out = self._pair(encoder)
        if consistent:
            encoder.clauses.append([out[0], out[1]])
        return out

    def _node(self, encoder, node, pair, launch):
        model = self.model
        kind = model.kind[node]
        fanin = model.fanin[node]
        one, zero = self.known
        if one[node] or zero[node]:
            return (self.true, -self.true) if one[node] else (-self.true, self.true)
        if kind == models.INPUT:
            # inputs hold still across the launch, so both frames share them
            if node not in self.inputs:
                out = self._source(encoder)
                if model.inputs[model.aux[node]] not in models.CONSTRAINED:
                    self.controls[('input', model.aux[node])] = out[0]
                self.inputs[node] = out
            return self.inputs[node]
        if kind == models.STATE:
            out = self._source(encoder)
            self.controls[('state', model.aux[node])] = out[0]
            return out
        if kind == models.XSOURCE:
            out = self._source(encoder, consistent=False)
            encoder.clauses += [[-self.unknown, -out[0]], [-self.unknown, -out[1]], [self.unknown, out[0], out[1]]]
            return out
        if kind == models.BUF:
            return pair(fanin[0])
        if kind == models.NOT:
            inner = pair(fanin[0])
            return (inner[1], inner[0])
        if kind == models.MUX and self._fixed(fanin[0]):
            return pair(self._reads(node)[0])
        if kind == models.NEXT:
            q, d, scd, scan, reset, gate = fanin
            if model.aux[node] != self.domain:
                return pair(q)
            data = pair(d) if zero[scan] else pair(scd) if one[scan] else self._mux(encoder, scan, d, scd, pair)
            held = data if one[gate] else pair(q) if zero[gate] else self._mux(encoder, gate, q, None, pair, data)
            if one[reset]:
                return held
            out = self._pair(encoder)
            encoder.conjunction(out[0], [held[0], pair(reset)[0]])
            encoder.disjunction(out[1], [held[1], pair(reset)[1]])
            return out
        if kind in (models.AND, models.NAND, models.OR, models.NOR):
            # a known input of an unknown gate does not control it
            inputs = [pair(source) for source in fanin if not self._fixed(source)]
            if len(inputs) == 1:
                return inputs[0] if kind in (models.AND, models.OR) else (inputs[0][1], inputs[0][0])
            out = self._pair(encoder)
            encoder.gate(kind, out, inputs, -1, self.domain)
            return out
        if kind in (models.XOR, models.XNOR):
            fixed = [source for source in fanin if self._fixed(source)]
            if fixed:
                other = pair(next(source for source in fanin if source != fixed[0]))
                invert = bool(one[fixed[0]]) != (kind == models.XNOR)
                return (other[1], other[0]) if invert else other
        out = self._pair(encoder)
        encoder.gate(kind, out, [pair(source) for source in fanin], model.aux[node], self.domain)
        return out

    def _mux(self, encoder, select, low, high, pair, high_pair=None):
        out = self._pair(encoder)
        encoder.mux(out, pair(select), pair(low), high_pair if high_pair is not None else pair(high))
        return out

    def solve(self, conflicts, assumptions=None, unknown=True):
        if self.solver is None:
            self.solver = Solver(name=SOLVER, bootstrap_with=self.clauses)
            self.clauses = None
        return self._run(self.solver, conflicts, assumptions, [self.unknown if unknown else -self.unknown])

    def close(self):
        if self.solver is not None:
            self.solver.delete()
            self.solver = None

    def _kept(self, values, observed):
        """Controls that the test's values at the detecting node and the site rest on, traced back
        from those values: a gate at its controlling value needs one input that has it, a
        multiplexer its select and selected side, anything else all of its inputs. Any fill of the
        other controls keeps every traced value in three-valued simulation, so the cube stays a
        test while leaving the flops that the solver happened to set free for other faults."""
        model = self.model
        frames = {'first': self.first, 'last': self.last, 'faulty': self.faulty}

        def truth(literal):
            return (literal in values) if literal > 0 else (-literal not in values)

        def value(frame, node):
            pair = frames[frame][node] if frame != 'faulty' or node in self.faulty else self.last[node]
            return 1 if truth(pair[0]) else 0 if truth(pair[1]) else None

        def where(frame, node):
            return 'last' if frame == 'faulty' and node not in self.faulty else frame

        controls = set()
        seen = set()
        stack = [('last', observed), ('faulty', observed), ('first', self.site), ('last', self.site)]
        while stack:
            frame, node = stack.pop()
            frame = where(frame, node)
            if (frame, node) in seen or self._fixed(node) or (frame == 'faulty' and node == self.site):
                continue
            seen.add((frame, node))
            bit = value(frame, node)
            if bit is None:
                continue
            kind = model.kind[node]
            if kind == models.INPUT:
                if model.inputs[model.aux[node]] not in models.CONSTRAINED:
                    controls.add(('input', model.aux[node]))
                continue
            if kind == models.STATE:
                if frame == 'first':
                    controls.add(('state', model.aux[node]))
                else:
                    stack.append(('first', model.next_nodes[model.aux[node]]))
                continue
            stack.extend((frame, source) for source in self._needs(frame, node, bit, value))
        return controls

    def _needs(self, frame, node, bit, value):
        """Inputs of a node that fix its value bit in one frame."""
        model = self.model
        kind = model.kind[node]
        fanin = model.fanin[node]
        free = [source for source in fanin if not self._fixed(source)]
        if kind in (models.AND, models.NAND, models.OR, models.NOR):
            controlling = 0 if kind in (models.AND, models.NAND) else 1
            output = controlling ^ (kind in (models.NAND, models.NOR))
            if bit == output:
                return [next(source for source in free if value(frame, source) == controlling)]
            return free
        if kind == models.MUX:
            return self._select(frame, fanin[0], fanin[1], fanin[2], value)
        if kind == models.NEXT:
            q, d, scd, scan, reset, gate = fanin
            if model.aux[node] != self.domain:
                return [q]
            if not self._fixed(reset) and bit == 0 and value(frame, reset) == 0:
                return [reset]
            needs = [] if self._fixed(reset) else [reset]
            data = self._select(frame, scan, d, scd, value)
            if self._fixed(gate):
                return needs + (data if self.known[0][gate] else [q])
            opened = value(frame, gate)
            if opened is None:
                return needs + [q] + data
            return needs + [gate] + (data if opened else [q])
        return free

    def _select(self, frame, select, low, high, value):
        """Inputs that fix a multiplexer's output: the select and its side, or both sides."""
        if self._fixed(select):
            return [high if self.known[0][select] else low]
        chosen = value(frame, select)
        if chosen is None:
            return [low, high]
        return [select, high if chosen else low]
