"""Classes of the faults that random patterns leave: structural checks and the SAT top-up."""

import numpy

from . import model as models

ALL = numpy.uint64(0xFFFFFFFFFFFFFFFF)


def constants(model, simulator, pins=(), clocks=False, scan_enable=False):
    """Known node values with the tie cells, the given held pins at their values and, as asked,
    the clocks at 0 and scan_en at 0 (its capture value); everything else X."""
    inputs = len(model.inputs)
    one = numpy.zeros(inputs, dtype=numpy.uint64)
    zero = numpy.zeros(inputs, dtype=numpy.uint64)
    for position, name in enumerate(model.inputs):
        if name in pins:
            if models.HELD[name]:
                one[position] = ALL
            else:
                zero[position] = ALL
        if (clocks and name in models.CLOCKS) or (scan_enable and name == models.SCAN_ENABLE):
            zero[position] = ALL
    states = numpy.zeros(len(model.flops), dtype=numpy.uint64)
    node_one, node_zero = simulator.values(-1, one, zero, states, states)
    return node_one != 0, node_zero != 0


def observable(model, mode):
    """Per node: 2 if it reaches a flop or a strobed output, 1 if only a macro input, 0 if nothing."""
    count = len(model.kind)
    reach = numpy.zeros(count, dtype=numpy.int8)
    targets = set(model.next_nodes)
    if mode == 0:
        strobed = {port for port in models.STROBED_OUTPUTS} | {models.FORWARDED_CLOCK}
        targets |= {node for (port, _), node in zip(model.outputs, model.output_nodes) if port in strobed}
    macro = set(model.macro_input_nodes)
    for node in range(count - 1, -1, -1):
        if node in targets:
            reach[node] = 2
            continue
        best = 1 if node in macro else 0
        for target in model.fanout[node]:
            if reach[target] > best:
                best = reach[target]
        reach[node] = best
    return reach


def domain_masks(model, known=None, macros=True):
    """Per node, bit d set in support if the node can change when domain d is pulsed, and in
    observed if its fanout reaches a flop of domain d. A flop of domain d changes at the launch,
    and so does every macro output, which is a new unknown in each frame. A node that the known
    values hold is in no mask, and a multiplexer with a known select passes only its selected side."""
    count = len(model.kind)
    every = (1 << len(model.domains)) - 1
    one, zero = known if known is not None else (numpy.zeros(count, bool), numpy.zeros(count, bool))
    fixed = one | zero
    support = [0] * count
    for node in range(count):
        kind = model.kind[node]
        fanin = model.fanin[node]
        if fixed[node]:
            continue
        if kind == models.STATE:
            support[node] = 1 << model.flop_domain[model.aux[node]]
        elif kind == models.XSOURCE:
            support[node] = every if macros else 0
        elif kind == models.MUX and fixed[fanin[0]]:
            support[node] = support[fanin[2] if one[fanin[0]] else fanin[1]]
        else:
            mask = 0
            for source in fanin:
                mask |= support[source]
            support[node] = mask

    observed = [0] * count
    for node in range(count - 1, -1, -1):
        if model.kind[node] == models.NEXT:
            observed[node] = 1 << model.aux[node]
            continue
        mask = 0
        for target in model.fanout[node]:
            if fixed[target]:
                continue
            fanin = model.fanin[target]
            kind = model.kind[target]
            if kind == models.MUX and fixed[fanin[0]]:
                if node != fanin[2 if one[fanin[0]] else 1]:
                    continue
            elif kind == models.NEXT:
                scan, gate = fanin[3], fanin[5]
                paths = [position for position, source in enumerate(fanin) if source == node]
                if one[gate]:
                    paths = [position for position in paths if position != 0]
                if zero[scan]:
                    paths = [position for position in paths if position != 2]
                if one[scan]:
                    paths = [position for position in paths if position != 1]
                if not paths:
                    continue
            mask |= observed[target]
        observed[node] = mask
    return support, observed


def structural(model, simulator, faults, mode):
    """Classes that need no search, in the order of their priority. TI: a tie cell or a pin held
    through the whole test holds the site at the faulty value. UM: every observation path ends
    at a macro input. RE: the clocks' off state alone holds the site at the faulty value, the
    site reaches nothing or, for transitions, nothing that can change at the launch (a flop of
    the pulsed domain or a macro output) reaches the site and a flop of that domain behind it,
    with only the tie cells and the clocks' off state known. A site that only the capture values
    of the constrained pins hold is left to the search, which tells UH from RE. Returns the faults
    left open."""
    tied = constants(model, simulator, pins=models.WHOLE_TEST)
    captured = constants(model, simulator, pins=tuple(models.HELD), clocks=True, scan_enable=True)
    free = constants(model, simulator, clocks=True)
    model.captured_known = captured
    model.free_known = free
    reach = observable(model, mode)
    if mode == 1:
        support, observed = domain_masks(model, free)
        model.free_domains = [a & b for a, b in zip(support, observed)]
        support, observed = domain_masks(model, captured)
        model.capture_domains = [a & b for a, b in zip(support, observed)]
        support, observed = domain_masks(model, captured, macros=False)
        model.flop_launch_domains = [a & b for a, b in zip(support, observed)]
    left = []
    for fault in faults:
        node = fault.node

        def stuck(values):
            known_one, known_zero = values
            if mode == 0:
                return known_one[node] if fault.value else known_zero[node]
            return known_one[node] or known_zero[node]
        if stuck(tied):
            fault.status = 'TI'
        elif reach[node] == 1:
            fault.status = 'UM'
        elif stuck(captured) and stuck(free):
            fault.status = 'RE'
        elif reach[node] == 0:
            fault.status = 'RE'
        elif mode == 1 and not model.free_domains[node]:
            fault.status = 'RE'
        else:
            left.append(fault)
    return left


# Deterministic top-up. Workers are forked with the model in this global.
_MODEL = None
TASK = 32
OPEN = 4
NEAREST = 48
LARGEST = 30000


def _domains(model, site, cone, mode, masks=None):
    """Domains whose flops the site's cone reaches, most first; for transitions only those
    that masks (per node) allows."""
    counts = [0] * len(model.domains)
    for node in cone:
        if model.kind[node] == models.NEXT:
            counts[model.aux[node]] += 1
    if mode == 0 and not model.observed_outputs.isdisjoint(cone):
        counts = [count + 1 for count in counts]
    if mode == 1:
        counts = [count if masks[site] >> domain & 1 else 0 for domain, count in enumerate(counts)]
    return [domain for domain in sorted(range(len(counts)), key=lambda d: -counts[d]) if counts[domain]]


def _instance(model, site, value, mode, domain, variant, observe_outputs, cone, **limits):
    from . import sat
    if mode == 1:
        known = model.free_known if variant == 'held free' else model.captured_known
        return sat.Folded(model, site, value, domain, known, model.free_known, observe_outputs, cone, **limits)
    return sat.Problem(model, site, value, mode, domain, variant, observe_outputs, cone, **limits)


def _target(task):
    """Tests for a few faults, each merged into the open pattern of its domain where the
    pattern's assignments allow it (dynamic compaction)."""
    from . import sat
    faults, mode, conflicts = task
    model = _MODEL
    observe_outputs = mode == 0
    open_patterns = {}
    patterns = []
    results = []
    for fault_id, site, value in faults:
        cone = sat.breadth_first(model, site)
        domains = _domains(model, site, cone, mode, getattr(model, 'capture_domains', None))
        outcome = None
        undecided = None
        unknown = False
        # no capture test with the held pins at their values: only the search with them free is left
        held = mode == 1 and not domains
        searched = []
        for domain in domains:
            problem = _instance(model, site, value, mode, domain, 'x', observe_outputs, cone, limit=NEAREST)
            if problem.empty:
                continue
            for current in reversed(open_patterns.get(domain, [])):
                if problem.solve(conflicts, patterns[current][1]):
                    patterns[current][1].update(problem.cube)
                    outcome = ('test', current)
                    break
            if outcome:
                problem.close()
                break
            answer = problem.solve(conflicts)
            if answer is False and problem.partial:
                problem.close()
                problem = _instance(model, site, value, mode, domain, 'x', observe_outputs, cone, largest=LARGEST)
                answer = None if problem.too_large else problem.solve(conflicts)
            if not problem.too_large:
                unknown |= problem.has_unknown
                held |= problem.has_held
            if answer:
                open_patterns[domain] = (open_patterns.get(domain, []) + [len(patterns)])[-OPEN:]
                patterns.append((domain, dict(problem.cube)))
                outcome = ('test', len(patterns) - 1)
                problem.close()
                break
            if answer is None:
                undecided = 'size' if problem.too_large else 'conflicts'
            searched.append(problem)
        if outcome is None:
            outcome = ('class', ('AB', undecided) if undecided else _prove(model, site, value, mode, cone, conflicts,
                                                                            observe_outputs, unknown, held, searched))
        for problem in searched:
            problem.close()
        results.append((fault_id, outcome))
    return patterns, results


def _prove(model, site, value, mode, cone, conflicts, observe_outputs, unknown, held, searched):
    """UX if a test exists with the macro outputs free, else UH if one exists with test_mode,
    mbist_en, rst_n and scan_en free too, else RE. Any search limit makes it AB. A search whose
    instances hold no macro output (or no held pin) would repeat the one that failed, so it is
    skipped. A transition instance of the first search is asked again with its macro outputs
    free instead of being built anew. Returns the class and, for AB, the limit that stopped it."""
    for variant, found, needed, masks in (('free', 'UX', unknown, getattr(model, 'capture_domains', None)),
                                          ('held free', 'UH', held, getattr(model, 'free_domains', None))):
        if not needed:
            continue
        undecided = None
        if mode == 1 and variant == 'free':
            answers = [problem.solve(conflicts, unknown=False) for problem in searched]
            if any(answers):
                return found, None
            undecided = 'conflicts' if None in answers else None
        else:
            for domain in _domains(model, site, cone, mode, masks):
                problem = _instance(model, site, value, mode, domain, variant, observe_outputs, cone,
                                    largest=LARGEST)
                if problem.empty:
                    continue
                answer = None if problem.too_large else problem.solve(conflicts, unknown=False) if mode == 1 \
                    else problem.solve(conflicts)
                problem.close()
                if answer:
                    return found, None
                if answer is None:
                    undecided = 'size' if problem.too_large else 'conflicts'
        if undecided:
            return 'AB', undecided
    return 'RE', None


def merge_cubes(model, cubes):
    """The tests of one batch, merged first-fit into an earlier cube of their domain that assigns
    no control the other way. Any fill of a cube keeps its detections, so a union keeps those of
    every cube in it."""
    states = len(model.flops)
    size = states + len(model.inputs)
    merged = []
    for domain, cube in cubes:
        care = numpy.zeros(size, dtype=bool)
        value = numpy.zeros(size, dtype=bool)
        for (group, index), bit in cube.items():
            position = index if group == 'state' else states + index
            care[position] = True
            value[position] = bit
        for entry in merged:
            if entry[0] == domain and not (entry[1] & care & (entry[2] ^ value)).any():
                entry[1] |= care
                entry[2] |= value
                entry[3].update(cube)
                break
        else:
            merged.append([domain, care, value, dict(cube)])
    return [(domain, cube) for domain, _, _, cube in merged]


def top_up(model, simulator, inputs, faults, mode, rng, args, log):
    """Classify what structure can, then SAT tests with dynamic compaction, fault-simulated
    in batches so that each batch's patterns drop the faults they detect by chance."""
    import multiprocessing
    from . import patterns as pattern_sets
    global _MODEL
    strobed = set(models.STROBED_OUTPUTS) | {models.FORWARDED_CLOCK}
    model.observed_outputs = {node for (port, _), node in zip(model.outputs, model.output_nodes) if port in strobed}
    left = structural(model, simulator, faults, mode)
    log.write('structural: %d of %d faults classified, %d for SAT' % (len(faults) - len(left), len(faults),
                                                                       len(left)))
    _MODEL = model
    context = multiprocessing.get_context('fork')
    generated = []
    pending = list(left)
    if mode == 1:
        # Neighbours in the list tend to need opposite values of the same flops, a table's read
        # multiplexer for instance, so each task takes faults from across the whole list instead,
        # which lets dynamic compaction put more of them into one pattern
        stride = max(1, -(-len(pending) // TASK))
        pending = [pending[position] for start in range(stride) for position in range(start, len(pending), stride)]
    mismatches = 0
    kind = 'stuck' if mode == 0 else 'transition'
    states = len(model.flops)
    with context.Pool(args.threads) as pool:
        # The budget counts faults, not seconds, so that a run repeats exactly on a loaded machine
        budget = args.sat_faults if mode == 0 else args.transition_sat_faults
        spent = 0
        while pending:
            if spent >= budget:
                for fault in pending:
                    fault.status, fault.abort = 'AB', 'budget'
                log.write('SAT budget of %d faults reached: %d faults left AB' % (budget, len(pending)))
                break
            batch, pending = pending[:args.sat_batch], pending[args.sat_batch:]
            spent += len(batch)
            tasks = [([(fault.id, fault.node, fault.value) for fault in batch[start:start + TASK]], mode,
                      args.conflicts) for start in range(0, len(batch), TASK)]
            by_id = {fault.id: fault for fault in batch}
            cubes = []
            targeted = []
            for chunk_patterns, results in pool.imap(_target, tasks, chunksize=1):
                cubes.extend(chunk_patterns)
                for fault_id, (what, detail) in results:
                    if what == 'class':
                        by_id[fault_id].status, by_id[fault_id].abort = detail
                    else:
                        targeted.append(by_id[fault_id])
            if mode == 1:
                cubes = merge_cubes(model, cubes)
            new = []
            for domain, cube in cubes:
                forced = rng.integers(0, 2, len(models.FORCED_INPUTS), dtype=numpy.uint8)
                state = rng.integers(0, 2, states, dtype=numpy.uint8)
                for (group, index), bit in cube.items():
                    if group == 'state':
                        state[index] = bit
                    else:
                        name = model.inputs[index]
                        forced[models.FORCED_INPUTS.index(name)] = bit
                new.append(pattern_sets.Pattern(kind, domain, forced, state))
            new.sort(key=lambda pattern: pattern.domain)
            check = targeted + [fault for fault in pending if fault.status is None]
            detect = numpy.full(len(check), -1, dtype=numpy.int32)
            nodes = numpy.array([fault.node for fault in check], dtype=numpy.int32)
            values = numpy.array([fault.value for fault in check], dtype=numpy.int32)
            pattern_sets.simulate(simulator, inputs, new, mode, nodes, values, detect, observe_outputs=mode == 0)
            for position, fault in enumerate(check):
                if detect[position] >= 0:
                    fault.status = 'DT'
                elif position < len(targeted):
                    fault.status, fault.abort = 'AB', 'unconfirmed'
                    mismatches += 1
            pending = [fault for fault in pending if fault.status is None]
            generated.extend(new)
            log.write('SAT batch: %d faults, %d patterns, %d tests not confirmed, %d open'
                      % (len(batch), len(new), mismatches, len(pending)))
    if mismatches:
        log.write('ERROR: %d SAT tests not confirmed by fault simulation' % mismatches)
    top_up.mismatches = mismatches
    return generated
