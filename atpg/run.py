"""ATPG driver: stuck-at and transition pattern sets for one revision of the chip."""

import argparse
import glob
import os
import sys
import time

import numpy

from . import faults as fault_lists
from . import liberty, model as models, netlist as netlists, patterns as pattern_sets, report, shift
from .simulator import Simulator

STUCK_MODE, TRANSITION_MODE = 0, 1


def add_kit_arguments(parser):
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--pad-liberty', required=True)
    parser.add_argument('--macro-liberty-dir', required=True)


def load_cells(netlist, liberty_path, extra_paths):
    used = {instance.cell for instance in netlist.instances}
    cells = liberty.read_liberty(liberty_path, used)
    for path in extra_paths:
        cells.update(liberty.read_liberty(path, used))
    for name, module in netlist.black_boxes.items():
        if not name.startswith(models.MACRO_PREFIX):
            raise models.ModelError('module %s without instances is not a macro' % name)
        cell = liberty.Cell(name)
        cell.inputs = sorted({pin.split('[')[0] for pin in module.inputs})
        cell.outputs = sorted({pin.split('[')[0] for pin in module.outputs})
        cells[name] = cell
    return cells


def macro_libraries(netlist, directory):
    names = {instance.cell for instance in netlist.instances if instance.cell.startswith(models.MACRO_PREFIX)
             and instance.cell not in netlist.black_boxes}
    paths = []
    for name in sorted(names):
        found = glob.glob(os.path.join(directory, name + '_typ_*.lib'))
        if len(found) != 1:
            raise models.ModelError('macro %s: expected one typical Liberty in %s, found %d'
                                    % (name, directory, len(found)))
        paths.append(found[0])
    return paths


def random_phase(simulator, inputs, faults, detect, mode, rng, patterns, kind, limit, observe_outputs,
                 domain_weights):
    """Blocks of random patterns per domain until a domain's blocks stop finding faults."""
    nodes = numpy.array([fault.node for fault in faults], dtype=numpy.int32)
    values = numpy.array([fault.value for fault in faults], dtype=numpy.int32)
    states = len(simulator.model.flops)
    active = {domain: 0 for domain, weight in enumerate(domain_weights) if weight}
    schedule = [domain for domain, weight in enumerate(domain_weights) for _ in range(weight)]
    tried = 0
    while active and tried < limit:
        for domain in schedule:
            if domain not in active or tried >= limit:
                continue
            block = [pattern_sets.Pattern(kind, domain, rng.integers(0, 2, len(models.FORCED_INPUTS),
                                                                     dtype=numpy.uint8),
                                          rng.integers(0, 2, states, dtype=numpy.uint8)) for _ in range(64)]
            before = int((detect >= 0).sum())
            pattern_sets.simulate(simulator, inputs, block, mode, nodes, values, detect, base=len(patterns),
                                  observe_outputs=observe_outputs)
            found = int((detect >= 0).sum()) - before
            tried += 64
            kept = sorted({int(code) - len(patterns) for code in detect[detect >= len(patterns)]})
            renumber = {old: len(patterns) + new for new, old in enumerate(kept)}
            for fault in numpy.nonzero(detect >= len(patterns))[0]:
                detect[fault] = renumber[int(detect[fault]) - len(patterns)]
            patterns.extend(block[old] for old in kept)
            active[domain] = active[domain] + 1 if found < 4 else 0
            if active[domain] >= 2:
                del active[domain]
    return tried


def compact(simulator, inputs, faults, patterns, mode, observe_outputs):
    """Reverse-order fault simulation: keep the patterns that detect a fault not yet detected."""
    nodes = numpy.array([fault.node for fault in faults], dtype=numpy.int32)
    values = numpy.array([fault.value for fault in faults], dtype=numpy.int32)
    order = sorted(range(len(patterns)), key=lambda index: (patterns[index].domain, -index))
    reverse = [patterns[index] for index in order]
    detect = numpy.full(len(faults), -1, dtype=numpy.int32)
    pattern_sets.simulate(simulator, inputs, reverse, mode, nodes, values, detect,
                          observe_outputs=observe_outputs)
    useful = sorted({int(code) for code in detect[detect >= 0]})
    kept = [reverse[index] for index in useful]
    kept.sort(key=lambda pattern: pattern.domain)
    return kept


def deterministic(args, model, simulator, inputs, remaining, mode, rng, summary, log):
    """SAT patterns for the faults that random patterns left, or only the structural classes."""
    from . import classify
    name = 'stuck-at' if mode == STUCK_MODE else 'transition'
    if args.sat != 'on':
        classify.structural(model, simulator, remaining, mode)
        return []
    phase = time.time()
    generated = classify.top_up(model, simulator, inputs, remaining, mode, rng, args, log)
    if classify.top_up.mismatches:
        summary.error('%d %s SAT tests not confirmed by fault simulation' % (classify.top_up.mismatches, name))
    log.write('deterministic %s: %d patterns (%.0f s)' % (name, len(generated), time.time() - phase))
    return generated


def final_simulation(simulator, inputs, faults, patterns, mode, observe_outputs, base):
    nodes = numpy.array([fault.node for fault in faults], dtype=numpy.int32)
    values = numpy.array([fault.value for fault in faults], dtype=numpy.int32)
    detect = numpy.full(len(faults), -1, dtype=numpy.int32)
    pattern_sets.simulate(simulator, inputs, patterns, mode, nodes, values, detect, base=base,
                          observe_outputs=observe_outputs)
    return detect


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True)
    add_kit_arguments(parser)
    parser.add_argument('--revision', required=True)
    parser.add_argument('--capture-period', type=float, default=10.0,
                        help='capture cycle of clk and cmd_clk in ns, the launch to capture time of a transition')
    parser.add_argument('--threads', type=int, required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--out', required=True)
    parser.add_argument('--random-limit', type=int, default=64 * 160)
    parser.add_argument('--transition-random-limit', type=int, default=64 * 640)
    parser.add_argument('--sat', choices=('on', 'off'), default='on')
    parser.add_argument('--conflicts', type=int, default=2000)
    parser.add_argument('--sat-batch', type=int, default=512, help='faults between fault simulations of SAT tests')
    parser.add_argument('--sat-faults', type=int, default=20000)
    parser.add_argument('--transition-sat-faults', type=int, default=48000)
    parser.add_argument('--models', default='stuck,transition')
    parser.add_argument('--library', default=None)
    args = parser.parse_args(argv)

    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    log = report.Log(os.path.join(args.out, 'atpg.log'))
    netlist = netlists.read_verilog(args.netlist)
    extra = [args.pad_liberty] + macro_libraries(netlist, args.macro_liberty_dir)
    cells = load_cells(netlist, args.liberty, extra)
    chains = models.read_chains(args.chains)
    model = models.build(netlist, cells, chains)
    log.write('model: %d nodes, %d flops, %d fault sites, %d levels'
              % (len(model.kind), len(model.flops), len(model.sites), max(model.level)))
    for note in model.notes:
        log.write('note: %s' % note)
    simulator = Simulator(model, args.threads, **({'library': args.library} if args.library else {}))
    inputs = pattern_sets.InputMap(model)
    ports = [port for port, _ in model.outputs]
    output_positions = [ports.index(name) if name in ports else None for name in models.STROBED_OUTPUTS]
    flop_counts = [model.flop_domain.count(domain) for domain in range(len(models.CLOCKS))]
    weights = [max(1, round(4 * count / max(flop_counts))) for count in flop_counts]
    summary = report.Summary(args, model, log)

    if 'stuck' in args.models:
        run_stuck(args, model, simulator, inputs, output_positions, weights, summary, log)
    if 'transition' in args.models:
        run_transition(args, model, simulator, inputs, weights, summary, log)
    summary.finish(time.time() - started)
    return 0 if summary.ok else 1


def run_stuck(args, model, simulator, inputs, output_positions, weights, summary, log):
    phase = time.time()
    faults, uncollapsed, _ = fault_lists.build_faults(model, 'stuck')
    log.write('stuck-at faults: %d, collapsed %d' % (uncollapsed, len(faults)))

    # Chain test and reset pattern
    chain_found, reset_found, chain_bits, ones, reset_unload, cycles, entries = shift.run(model, simulator, faults)
    log.write('shift mode: %d cycles, %d fault entries, chain test %d, reset pattern %d (%.0f s)'
              % (cycles, entries, len(chain_found), len(reset_found), time.time() - phase))
    special = []
    states = len(model.flops)
    for kind, bits, unload in (('chain', chain_bits, None), ('reset', ones, reset_unload)):
        pattern = pattern_sets.Pattern(kind, None, None, numpy.zeros(states, dtype=numpy.uint8))
        for chain in model.chains:
            for position, name in enumerate(chain.flops):
                pattern.state[model.flop_index[name]] = bits[chain.number][position]
        if unload is not None:
            pattern.unload = numpy.zeros(states, dtype=numpy.uint8)
            for chain in model.chains:
                for position, name in enumerate(chain.flops):
                    pattern.unload[model.flop_index[name]] = ord(unload[chain.number][position])
        special.append(pattern)
    for fault in faults:
        if fault.id in chain_found:
            fault.status, fault.pattern = 'DT', 0
        elif fault.id in reset_found:
            fault.status, fault.pattern = 'DT', 1

    # Random patterns
    phase = time.time()
    rng = numpy.random.default_rng(args.seed)
    open_faults = [fault for fault in faults if fault.status is None]
    detect = numpy.full(len(open_faults), -1, dtype=numpy.int32)
    random_patterns = []
    tried = random_phase(simulator, inputs, open_faults, detect, STUCK_MODE, rng, random_patterns, 'stuck',
                         args.random_limit, True, weights)
    log.write('random stuck-at: %d tried, %d kept, %d detected (%.0f s)'
              % (tried, len(random_patterns), int((detect >= 0).sum()), time.time() - phase))
    write_stuck(args, model, simulator, inputs, faults, special, random_patterns, output_positions, summary,
                log, 'patterns_random.jsonl')

    # Deterministic top-up and the proofs of the rest
    remaining = [fault for position, fault in enumerate(open_faults) if detect[position] < 0]
    generated = deterministic(args, model, simulator, inputs, remaining, STUCK_MODE, rng, summary, log)
    compacted = compact(simulator, inputs, [f for f in faults if f.status not in ('DT',) or f.pattern not in
                                            (0, 1)], random_patterns + generated, STUCK_MODE, True)
    write_stuck(args, model, simulator, inputs, faults, special, compacted, output_positions, summary, log,
                'patterns.jsonl')


def write_stuck(args, model, simulator, inputs, faults, special, capture, output_positions, summary, log,
                name):
    capture = [pattern for pattern in capture]
    open_faults = [fault for fault in faults if not (fault.status == 'DT' and fault.pattern in (0, 1))]
    detect = final_simulation(simulator, inputs, open_faults, capture, STUCK_MODE, True, base=2)
    for position, fault in enumerate(open_faults):
        if detect[position] >= 0:
            fault.status, fault.pattern = 'DT', int(detect[position])
            fault.domain = capture[fault.pattern - 2].domain
        elif fault.status == 'DT':
            fault.status, fault.pattern = None, None
    records = [pattern_sets.record(model, number, pattern, output_positions)
               for number, pattern in enumerate(special + capture)]
    head = pattern_sets.header(model, args.revision, 'stuck-at', args.netlist, args.capture_period)
    pattern_sets.write(os.path.join(args.out, name), head, records)
    summary.stuck(faults, special, capture, name)
    log.write('wrote %s: %d patterns' % (name, len(records)))


def run_transition(args, model, simulator, inputs, weights, summary, log):
    phase = time.time()
    faults, uncollapsed, excluded = fault_lists.build_faults(model, 'transition')
    log.write('transition faults: %d, collapsed %d, excluded %s' % (uncollapsed, len(faults), excluded))
    rng = numpy.random.default_rng(args.seed + 1)
    detect = numpy.full(len(faults), -1, dtype=numpy.int32)
    random_patterns = []
    tried = random_phase(simulator, inputs, faults, detect, TRANSITION_MODE, rng, random_patterns, 'transition',
                         args.transition_random_limit, False, weights)
    log.write('random transition: %d tried, %d kept, %d detected (%.0f s)'
              % (tried, len(random_patterns), int((detect >= 0).sum()), time.time() - phase))
    remaining = [fault for position, fault in enumerate(faults) if detect[position] < 0]
    generated = deterministic(args, model, simulator, inputs, remaining, TRANSITION_MODE, rng, summary, log)
    capture = compact(simulator, inputs, faults, random_patterns + generated, TRANSITION_MODE, False)
    detect = final_simulation(simulator, inputs, faults, capture, TRANSITION_MODE, False, base=0)
    for position, fault in enumerate(faults):
        if detect[position] >= 0:
            fault.status, fault.pattern = 'DT', int(detect[position])
            fault.domain = capture[fault.pattern].domain
        elif fault.status == 'DT':
            fault.status, fault.pattern = None, None
    records = [pattern_sets.record(model, number, pattern, None) for number, pattern in enumerate(capture)]
    head = pattern_sets.header(model, args.revision, 'transition', args.netlist, args.capture_period)
    pattern_sets.write(os.path.join(args.out, 'transition.jsonl'), head, records)
    summary.transition(faults, uncollapsed, excluded, capture)
    log.write('wrote transition.jsonl: %d patterns' % len(records))


if __name__ == '__main__':
    sys.exit(main())
