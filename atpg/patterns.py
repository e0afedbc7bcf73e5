"""Pattern sets: packing into 64-lane blocks, good-machine values and the JSON Lines file."""

import hashlib
import json

import numpy

from . import model as models

ALL = numpy.uint64(0xFFFFFFFFFFFFFFFF)


class Pattern:
    __slots__ = ('kind', 'domain', 'inputs', 'state', 'outputs', 'unload')

    def __init__(self, kind, domain, inputs, state):
        self.kind = kind
        self.domain = domain
        self.inputs = inputs
        self.state = state
        self.outputs = None
        self.unload = None


def pack(bits):
    """Rows of 0/1 bits (patterns x signals, at most 64 rows) to one word per signal."""
    rows = numpy.zeros((64, bits.shape[1]), dtype=numpy.uint8)
    rows[:bits.shape[0]] = bits
    return numpy.ascontiguousarray(numpy.packbits(rows.T, axis=1, bitorder='little')).view(numpy.uint64)[:, 0]


def unpack(one, zero, count):
    """Words per signal to characters per pattern: 0, 1 or X."""
    ones = numpy.unpackbits(numpy.ascontiguousarray(one).view(numpy.uint8).reshape(-1, 8), axis=1,
                            bitorder='little').T[:count]
    zeros = numpy.unpackbits(numpy.ascontiguousarray(zero).view(numpy.uint8).reshape(-1, 8), axis=1,
                             bitorder='little').T[:count]
    chars = numpy.full(ones.shape, ord('X'), dtype=numpy.uint8)
    chars[ones == 1] = ord('1')
    chars[zeros == 1] = ord('0')
    return chars


class InputMap:
    """Values of every input pad in capture: the forced inputs, held pins, scan_en 0, clocks 0."""

    def __init__(self, model):
        self.index = {name: position for position, name in enumerate(model.inputs)}
        if models.SCAN_ENABLE not in self.index:
            raise models.ModelError('no %s input pad' % models.SCAN_ENABLE)
        self.forced = [self.index.get(name) for name in models.FORCED_INPUTS]
        self.count = len(model.inputs)

    def capture_words(self, forced_bits):
        """forced_bits: patterns x 36. Returns (one, zero) per input pad."""
        one = numpy.zeros(self.count, dtype=numpy.uint64)
        zero = numpy.full(self.count, ALL, dtype=numpy.uint64)
        packed = pack(forced_bits)
        for position, pad in enumerate(self.forced):
            if pad is None:
                continue
            one[pad] = packed[position]
            zero[pad] = ~packed[position]
        for name, value in models.HELD.items():
            if value and name in self.index:
                one[self.index[name]], zero[self.index[name]] = ALL, 0
        return one, zero


def blocks_of(patterns):
    """Runs of at most 64 consecutive patterns of one domain: (first index, count)."""
    runs = []
    start = 0
    while start < len(patterns):
        end = start
        while end < len(patterns) and end - start < 64 and patterns[end].domain == patterns[start].domain:
            end += 1
        runs.append((start, end - start))
        start = end
    return runs


def simulate(simulator, inputs, patterns, mode, faults_nodes, faults_values, detect, base=0,
             observe_outputs=True, batch=64):
    """Fault-simulate patterns in application order; fills their expected values."""
    runs = blocks_of(patterns)
    states = len(simulator.model.flops)
    for first_run in range(0, len(runs), batch):
        group = runs[first_run:first_run + batch]
        domains, lanes, in_one, in_zero, st_one, st_zero, bases = [], [], [], [], [], [], []
        for start, count in group:
            chunk = patterns[start:start + count]
            one, zero = inputs.capture_words(numpy.array([p.inputs for p in chunk], dtype=numpy.uint8))
            state = pack(numpy.array([p.state for p in chunk], dtype=numpy.uint8))
            mask = pack(numpy.ones((count, 1), dtype=numpy.uint8))[0]
            domains.append(chunk[0].domain)
            lanes.append(mask)
            in_one.append(one)
            in_zero.append(zero)
            st_one.append(state)
            st_zero.append(~state)
        block_detect = numpy.full(len(detect), -1, dtype=numpy.int32)
        open_faults = detect < 0
        block_detect[~open_faults] = 0
        next_one, next_zero, out_one, out_zero = simulator.capture(
            mode, domains, numpy.array(lanes, dtype=numpy.uint64), numpy.array(in_one), numpy.array(in_zero),
            numpy.array(st_one), numpy.array(st_zero), observe_outputs, faults_nodes, faults_values,
            block_detect, 0)
        hit = open_faults & (block_detect >= 0)
        for fault in numpy.nonzero(hit)[0]:
            code = int(block_detect[fault])
            start, count = group[code // 64]
            detect[fault] = base + start + code % 64
        for position, (start, count) in enumerate(group):
            unload = unpack(next_one[position], next_zero[position], count)
            outputs = unpack(out_one[position], out_zero[position], count)
            for lane in range(count):
                patterns[start + lane].unload = unload[lane]
                patterns[start + lane].outputs = outputs[lane]
    return detect


def sha256(path):
    with open(path, 'rb') as handle:
        return hashlib.file_digest(handle, 'sha256').hexdigest()


def header(model, revision, kind, netlist_path, capture_period):
    return {'format': 'amasya-patterns 1', 'revision': revision, 'model': kind, 'netlist': netlist_path,
            'netlist_sha256': sha256(netlist_path),
            'chains': [{'number': chain.number, 'clock': chain.clock, 'in': chain.scan_in, 'out': chain.scan_out,
                        'length': chain.length} for chain in model.chains],
            'inputs': models.FORCED_INPUTS, 'outputs': models.STROBED_OUTPUTS, 'held': dict(models.HELD),
            'clocks': models.CLOCKS, 'capture_period_ns': capture_period}


def write(path, head, records):
    with open(path, 'w') as handle:
        handle.write(json.dumps(head) + '\n')
        for record in records:
            handle.write(json.dumps(record) + '\n')


def record(model, number, pattern, output_positions):
    chains = []
    unload = []
    for chain in model.chains:
        positions = [model.flop_index[name] for name in chain.flops]
        chains.append(''.join('1' if pattern.state[p] else '0' for p in positions))
        if pattern.unload is not None:
            unload.append(''.join(chr(pattern.unload[p]) for p in positions))
    entry = {'pattern': number, 'kind': pattern.kind,
             'domain': None if pattern.domain is None else models.CLOCKS[pattern.domain], 'load': chains,
             'pi': None, 'po': None, 'unload': unload if pattern.unload is not None else chains}
    if pattern.kind in ('stuck', 'transition'):
        entry['pi'] = ''.join('1' if bit else '0' for bit in pattern.inputs)
    if pattern.kind == 'stuck':
        entry['po'] = ''.join('X' if p is None else chr(pattern.outputs[p]) for p in output_positions)
    return entry
