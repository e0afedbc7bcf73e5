"""Chain test and reset pattern, simulated cycle by cycle in shift mode."""

import numpy

from . import model as models

FLUSH = '0011'


def chain_load(model, chain):
    return [int(FLUSH[position % len(FLUSH)]) for position in range(chain.length)]


def _cones(model):
    """Nodes that shift mode reads, and the clock network's nodes, each in topological order."""
    roots = []
    for name in model.flops:
        pins = model.flop_nodes[name]
        roots.extend(pins[pin] for pin in ('CLK', 'SCD', 'SCE', 'RESET_B'))
    for site, node in model.sites.items():
        if model.instances[site[0]].cell in models.CLOCK_GATE_CELLS and site[1] in ('CLK', 'SCE', 'GCLK'):
            roots.append(node)
    roots.extend(model.output_nodes)
    cone = model.cone(roots)
    clock_inputs = [node for node, kind in enumerate(model.kind)
                    if kind == models.INPUT and model.inputs[model.aux[node]] in models.CLOCKS]
    clock = model.cone(clock_inputs, forward=True, through=lambda node: model.kind[node] != models.NEXT)
    cone |= clock
    return sorted(cone), sorted(clock)


def _reaches_scan_enable(model):
    targets = [model.flop_nodes[name]['SCE'] for name in model.flops]
    targets += [node for site, node in model.sites.items() if site[1] == 'SCE']
    return model.cone(targets)


def build_sequence(model, load_bits, unload_expected):
    """Cycles of the chain test and the reset pattern. Returns the per-cycle arrays and
    the cycle numbers where each pattern's unload starts."""
    index = {name: position for position, name in enumerate(model.inputs)}
    outputs = [port for port, _ in model.outputs]
    length = max(chain.length for chain in model.chains)
    cycles = []

    def cycle(scan_enable, reset, scan_in, pulse, strobe):
        inputs = numpy.full(len(model.inputs), 2, dtype=numpy.int8)
        for name, value in list(models.HELD.items()) + [('rst_n', reset), (models.SCAN_ENABLE, scan_enable)] + \
                [(clock, 0) for clock in models.CLOCKS]:
            if name in index:
                inputs[index[name]] = value
        for chain in model.chains:
            inputs[index[chain.scan_in]] = scan_in.get(chain.number, 2)
        pulses = numpy.zeros(len(model.inputs), dtype=numpy.int8)
        high = numpy.zeros(len(outputs), dtype=numpy.int8)
        if pulse:
            for clock in models.CLOCKS:
                if clock in index:
                    pulses[index[clock]] = 1
            if models.FORWARDED_CLOCK in outputs:
                high[outputs.index(models.FORWARDED_CLOCK)] = 1
        low = numpy.zeros(len(outputs), dtype=numpy.int8)
        for number in strobe:
            low[outputs.index(model.chains[number].scan_out)] = 1
        cycles.append((inputs, pulses, low, high))

    def shift(load, unload):
        for step in range(length):
            scan_in = {}
            for chain in model.chains:
                position = length - 1 - step
                if load is None:
                    scan_in[chain.number] = 2
                else:
                    scan_in[chain.number] = load[chain.number][position] if position < chain.length else 0
            strobe = [chain.number for chain in model.chains if unload and step < chain.length]
            cycle(1, 1, scan_in, True, strobe)

    starts = []
    shift(load_bits[0], False)
    starts.append(len(cycles))
    shift(load_bits[1], True)
    cycle(0, 0, {}, False, [])
    cycle(0, 1, {}, False, [])
    starts.append(len(cycles))
    shift(None, True)
    arrays = [numpy.array([c[k] for c in cycles]) for k in range(4)]
    return arrays, starts, length


def run(model, simulator, faults):
    """Simulate the chain test and the reset pattern on the faults that shift mode can see.
    Returns (chain detected, reset detected) fault id sets and both patterns' unload strings."""
    cone, clock = _cones(model)
    cone_set = set(cone)
    scan_enable = _reaches_scan_enable(model)
    clock_nodes = {model.sites[site] for site in model.clock_sites if site in model.sites}
    chain_bits = {chain.number: chain_load(model, chain) for chain in model.chains}
    ones = {chain.number: [1] * chain.length for chain in model.chains}
    (inputs, pulse, low, high), starts, length = build_sequence(model, [chain_bits, ones], None)

    # A fault that holds a scan-enable node at its shift value changes nothing in shift mode
    index = {name: position for position, name in enumerate(model.inputs)}
    one = numpy.zeros(len(model.inputs), dtype=numpy.uint64)
    zero = numpy.zeros(len(model.inputs), dtype=numpy.uint64)
    for name, value in list(models.HELD.items()) + [(models.SCAN_ENABLE, 1)] + [(c, 0) for c in models.CLOCKS]:
        if name in index:
            (one if value else zero)[index[name]] = numpy.uint64(1)
    blank = numpy.zeros(len(model.flops), dtype=numpy.uint64)
    shift_one, shift_zero = simulator.values(-1, one, zero, blank, blank)

    entries = []
    owners = []
    for fault in faults:
        if fault.node not in cone_set:
            continue
        full = fault.node in scan_enable
        if full and (shift_one if fault.value else shift_zero)[fault.node] & 1:
            continue
        if fault.node in clock_nodes or full:
            entries.append((fault.node, fault.value, 0, full))
            entries.append((fault.node, fault.value, 1, full))
            owners.extend([fault, fault])
        else:
            entries.append((fault.node, fault.value, 2, full))
            owners.append(fault)

    chain_cycles = starts[1]
    first_cycle, good_low, good_high, _ = simulator.sequence(inputs, pulse, low, high, clock, entries, cone)

    # Good machine against the flush sequence
    outputs = [port for port, _ in model.outputs]
    for chain in model.chains:
        column = outputs.index(chain.scan_out)
        for step in range(chain.length):
            expected = chain_bits[chain.number][chain.length - 1 - step]
            seen = good_low[starts[0] + step, column]
            if seen != expected:
                raise models.ModelError('chain %d: good machine unloads %s at shift %d, flush bit %d'
                                        % (chain.number, seen, step, expected))
    clock_column = outputs.index(models.FORWARDED_CLOCK) if models.FORWARDED_CLOCK in outputs else None
    if clock_column is not None and not all(good_high[c, clock_column] == 1 for c in range(chain_cycles)
                                            if high[c, clock_column]):
        raise models.ModelError('forwarded clock is not high in every shift cycle of the good machine')
    reset_unload = {}
    for chain in model.chains:
        column = outputs.index(chain.scan_out)
        bits = [int(good_low[starts[1] + step, column]) for step in range(chain.length)]
        reset_unload[chain.number] = ''.join('X' if b == 2 else str(b) for b in reversed(bits))

    chain_hits, reset_hits = {}, {}
    for position, fault in enumerate(owners):
        cycle = first_cycle[position]
        chain_hits.setdefault(fault.id, []).append(0 <= cycle < chain_cycles)
        reset_hits.setdefault(fault.id, []).append(cycle >= 0)
    chain_found = {fault_id for fault_id, hits in chain_hits.items() if all(hits)}
    reset_found = {fault_id for fault_id, hits in reset_hits.items() if all(hits)} - chain_found
    return chain_found, reset_found, chain_bits, ones, reset_unload, len(inputs), len(owners)
