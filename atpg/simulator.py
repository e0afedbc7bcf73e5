"""Python side of the fault simulator in faultsim.cpp."""

import ctypes
import os

import numpy

from . import model as models

LIBRARY = os.environ.get('ATPG_FAULTSIM', os.path.join(os.path.dirname(__file__), '..', 'build', 'atpg',
                                                       'libfaultsim.so'))


def _ints(values):
    return numpy.ascontiguousarray(values, dtype=numpy.int32)


def _pointer(array):
    return array.ctypes.data_as(ctypes.c_void_p)


class Simulator:
    def __init__(self, model, threads, library=LIBRARY):
        self.library = ctypes.CDLL(os.path.abspath(library))
        self.library.model_create.restype = ctypes.c_void_p
        self.model = model
        self.threads = threads
        count = len(model.kind)
        starts = numpy.zeros(count + 1, dtype=numpy.int32)
        starts[1:] = numpy.cumsum([len(fanin) for fanin in model.fanin])
        flat = _ints([source for fanin in model.fanin for source in fanin])
        observe = numpy.zeros(count, dtype=numpy.int8)
        observe[model.next_nodes] = 1
        self.output_nodes = _ints(model.output_nodes)
        observe[self.output_nodes] = numpy.maximum(observe[self.output_nodes], 2)
        input_nodes = numpy.zeros(len(model.inputs), dtype=numpy.int32)
        for node, kind in enumerate(model.kind):
            if kind == models.INPUT:
                input_nodes[model.aux[node]] = node
        self._keep = [_ints(model.kind), _ints(model.aux), starts, flat, observe, input_nodes,
                      _ints(model.state_nodes), _ints(model.next_nodes), self.output_nodes]
        self.handle = ctypes.c_void_p(self.library.model_create(
            count, *[_pointer(array) for array in self._keep[:5]], len(model.inputs), _pointer(input_nodes),
            len(model.flops), _pointer(self._keep[6]), _pointer(self._keep[7]), len(model.output_nodes),
            _pointer(self.output_nodes)))
        self.input_nodes = input_nodes

    def values(self, domain, in_one, in_zero, st_one, st_zero):
        count = len(self.model.kind)
        one = numpy.zeros(count, dtype=numpy.uint64)
        zero = numpy.zeros(count, dtype=numpy.uint64)
        arrays = [numpy.ascontiguousarray(a, dtype=numpy.uint64) for a in (in_one, in_zero, st_one, st_zero)]
        self.library.simulate_values(self.handle, domain, *[_pointer(a) for a in arrays], _pointer(one),
                                     _pointer(zero))
        return one, zero

    def capture(self, mode, domains, lanes, in_one, in_zero, st_one, st_zero, observe_outputs, fault_nodes,
                fault_values, detect, base):
        """Blocks of 64 patterns; detect (int32, -1 = open) is updated in place."""
        blocks = len(domains)
        states, outputs = len(self.model.flops), len(self.model.output_nodes)
        next_one = numpy.zeros((blocks, states), dtype=numpy.uint64)
        next_zero = numpy.zeros((blocks, states), dtype=numpy.uint64)
        out_one = numpy.zeros((blocks, outputs), dtype=numpy.uint64)
        out_zero = numpy.zeros((blocks, outputs), dtype=numpy.uint64)
        arrays = [numpy.ascontiguousarray(a, dtype=numpy.uint64) for a in (lanes, in_one, in_zero, st_one,
                                                                           st_zero)]
        domains = _ints(domains)
        nodes, values = _ints(fault_nodes), _ints(fault_values)
        assert detect.dtype == numpy.int32 and detect.flags['C_CONTIGUOUS']
        self.library.simulate_capture(self.handle, mode, blocks, _pointer(domains), *[_pointer(a) for a in arrays],
                                      int(observe_outputs), len(nodes), _pointer(nodes), _pointer(values),
                                      _pointer(detect), base, _pointer(next_one), _pointer(next_zero),
                                      _pointer(out_one), _pointer(out_zero), self.threads)
        return next_one, next_zero, out_one, out_zero

    def sequence(self, cycle_inputs, pulse, strobe_low, strobe_high, clock_nodes, faults, cone_nodes):
        """faults: list of (node, value, start value 0/1/2, full evaluation). Returns the first detecting
        cycle of each (-1 for none),
        the good machine's low and high strobes and its final state."""
        model = self.model
        cycles = len(cycle_inputs)
        words = max(1, (len(faults) + 62) // 63)
        ordered = sorted(range(len(faults)), key=lambda index: not faults[index][3])
        starts, full = [0], []
        for word in range(words):
            chunk = ordered[word * 63:(word + 1) * 63]
            starts.append(starts[-1] + len(chunk))
            full.append(int(any(faults[index][3] for index in chunk)))
        nodes = _ints([faults[index][0] for index in ordered])
        values = _ints([faults[index][1] for index in ordered])
        inits = _ints([faults[index][2] for index in ordered])
        flop_pins = _ints([model.flop_nodes[name][pin] for name in model.flops
                           for pin in ('CLK', 'D', 'SCD', 'SCE', 'RESET_B')])
        clock_pins = _ints([model.flop_nodes[name]['CLK'] for name in model.flops])
        arrays = [numpy.ascontiguousarray(a, dtype=numpy.int8) for a in (cycle_inputs, pulse, strobe_low,
                                                                          strobe_high)]
        clock_nodes, cone_nodes = _ints(clock_nodes), _ints(cone_nodes)
        starts, full = _ints(starts), _ints(full)
        detected = numpy.full(max(1, len(faults)), -1, dtype=numpy.int32)
        outputs = len(model.output_nodes)
        good_low = numpy.full((cycles, outputs), 2, dtype=numpy.int8)
        good_high = numpy.full((cycles, outputs), 2, dtype=numpy.int8)
        good_state = numpy.zeros(len(model.flops), dtype=numpy.int8)
        self.library.simulate_sequence(self.handle, cycles, *[_pointer(a) for a in arrays], len(clock_nodes),
                                       _pointer(clock_nodes), _pointer(clock_pins), _pointer(flop_pins), words,
                                       _pointer(starts), _pointer(full), _pointer(nodes), _pointer(values),
                                       _pointer(inits), len(cone_nodes), _pointer(cone_nodes), _pointer(detected),
                                       _pointer(good_low), _pointer(good_high), _pointer(good_state),
                                       self.threads)
        result = numpy.full(len(faults), -1, dtype=numpy.int32)
        for position, index in enumerate(ordered):
            result[index] = detected[position]
        return result, good_low, good_high, good_state
