"""Stuck-at patterns checked against a direct evaluation of the Liberty functions, cell by
cell on the netlist, without the simulator's node graph."""

import argparse
import json
import sys

from . import liberty, model as models, netlist as netlists
from .liberty import X, evaluate
from .run import add_kit_arguments, load_cells, macro_libraries

class Evaluator:
    def __init__(self, netlist, cells, model):
        self.netlist = netlist
        self.cells = cells
        self.model = model
        self.trees = {}
        self.position = {name: (chain.number, index) for chain in model.chains
                         for index, name in enumerate(chain.flops)}
        skip = models.FLOP_CELLS + tuple(models.TIE_CELLS) + models.ANTENNA_CELLS
        self.logic = [instance for instance in netlist.instances
                      if instance.name not in model.free and instance.cell not in skip
                      and not instance.cell.startswith(models.MACRO_PREFIX) and 'Pad' not in instance.cell]

    def nets(self, inputs, load):
        values = {"1'b0": 0, "1'b1": 1}
        for instance in self.netlist.instances:
            cell = instance.cell
            if cell == models.PAD_INPUT:
                port = instance.pins['pad']
                value = inputs.get(port, models.HELD.get(port, 0))
                values[instance.pins['p2c']] = value
            elif cell in models.TIE_CELLS:
                for net in instance.pins.values():
                    values[net] = models.TIE_CELLS[cell]
            elif cell.startswith(models.MACRO_PREFIX):
                for pin, net in instance.pins.items():
                    if pin.split('[')[0] in self.cells[cell].outputs:
                        values[net] = X
            elif cell in models.FLOP_CELLS and instance.name in self.position and 'Q' in instance.pins:
                chain, index = self.position[instance.name]
                values[instance.pins['Q']] = int(load[chain][index])
        pending = self.logic
        while pending:
            waiting = []
            for instance in pending:
                cell = self.cells[instance.cell]
                if any(instance.pins[pin] not in values for pin in cell.inputs):
                    waiting.append(instance)
                    continue
                pins = {pin: values[instance.pins[pin]] for pin in cell.inputs}
                if instance.cell in models.CLOCK_GATE_CELLS:
                    if 'GCLK' in instance.pins:
                        values[instance.pins['GCLK']] = evaluate(
                            ('and', ('var', 'CLK'), ('or', ('var', 'GATE'), ('var', 'SCE'))), pins)
                    continue
                output = cell.outputs[0]
                if instance.cell not in self.trees:
                    self.trees[instance.cell] = liberty.parse_function(cell.functions[output])
                if output in instance.pins:
                    values[instance.pins[output]] = evaluate(self.trees[instance.cell], pins)
            if len(waiting) == len(pending):
                raise models.ModelError('combinational loop among %d cells' % len(waiting))
            pending = waiting
        return values

    def check(self, pattern, inputs_order, outputs_order):
        inputs = {name: int(bit) for name, bit in zip(inputs_order, pattern['pi'])}
        for name, value in models.HELD.items():
            inputs[name] = value
        values = self.nets(inputs, pattern['load'])
        compared = mismatches = 0
        messages = []
        for name, (chain, index) in self.position.items():
            instance = self.model.instances[name]
            loaded = int(pattern['load'][chain][index])
            reset = values[instance.pins['RESET_B']]
            flop = self.model.flop_index[name]
            if models.CLOCKS[self.model.flop_domain[flop]] == pattern['domain']:
                enable = 1
                for gate in self.model.flop_gates[name]:
                    pins = self.model.instances[gate].pins
                    open_value = evaluate(('or', ('var', 'GATE'), ('var', 'SCE')),
                                          {'GATE': values[pins['GATE']], 'SCE': values[pins['SCE']]})
                    enable = 0 if 0 in (enable, open_value) else X if X in (enable, open_value) else 1
                data = values[instance.pins['D']]
                captured = data if enable == 1 else loaded if enable == 0 else (loaded if data == loaded else X)
            else:
                captured = loaded
            if reset == 0:
                captured = 0
            elif reset == X and captured != 0:
                captured = X
            expected = pattern['unload'][chain][index]
            if expected == 'X':
                continue
            compared += 1
            if captured == X or str(captured) != expected:
                mismatches += 1
                messages.append('pattern %d chain %d position %d (%s): expected %s, evaluated %s'
                                % (pattern['pattern'], chain, index, name, expected, 'X' if captured == X
                                   else captured))
        ports = dict(self.model.outputs)
        for name, expected in zip(outputs_order, pattern['po']):
            if expected == 'X':
                continue
            compared += 1
            value = values.get(ports.get(name), X)
            if value == X or str(value) != expected:
                mismatches += 1
                messages.append('pattern %d output %s: expected %s, evaluated %s'
                                % (pattern['pattern'], name, expected, 'X' if value == X else value))
        return compared, mismatches, messages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--patterns', required=True)
    parser.add_argument('--chains', required=True)
    add_kit_arguments(parser)
    parser.add_argument('--count', type=int, default=8, help='stuck-at patterns to check, spread over the file, besides the first and last of each domain')
    args = parser.parse_args()

    lines = open(args.patterns).read().splitlines()
    head = json.loads(lines[0])
    netlist = netlists.read_verilog(head['netlist'])
    cells = load_cells(netlist, args.liberty, [args.pad_liberty] + macro_libraries(netlist, args.macro_liberty_dir))
    model = models.build(netlist, cells, models.read_chains(args.chains))
    evaluator = Evaluator(netlist, cells, model)
    capture = [index for index in range(1, len(lines)) if json.loads(lines[index])['kind'] == 'stuck']
    if not capture:
        print('PATTERN CHECK FAIL: no stuck-at pattern in %s' % args.patterns)
        return 1
    step = max(1, len(capture) // args.count)
    chosen = capture[::step][:args.count]
    domains = {}
    for index in capture:
        domains.setdefault(json.loads(lines[index])['domain'], []).append(index)
    for indices in domains.values():
        chosen += [indices[0], indices[-1]]
    compared = mismatches = 0
    for index in sorted(set(chosen)):
        pattern = json.loads(lines[index])
        seen, wrong, messages = evaluator.check(pattern, head['inputs'], head['outputs'])
        compared += seen
        mismatches += wrong
        for message in messages[:5]:
            print(message)
        print('pattern %d (%s): %d bits compared, %d mismatches' % (pattern['pattern'], pattern['domain'], seen,
                                                                   wrong))
    verdict = 'PASS' if mismatches == 0 and compared else 'FAIL'
    print('PATTERN CHECK %s: %d patterns, %d bits compared, %d mismatches' % (verdict, len(set(chosen)), compared,
                                                                            mismatches))
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
