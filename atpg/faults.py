"""Fault list, equivalence collapsing and the structural groups of fault sites."""

import itertools
from collections import defaultdict

from . import liberty, model as models

STUCK = ('sa0', 'sa1')
TRANSITION = ('str', 'stf')


class Fault:
    __slots__ = ('id', 'model', 'instance', 'pin', 'value', 'node', 'cell', 'members', 'status', 'pattern',
                 'domain', 'equivalent', 'abort')

    def __init__(self, model, instance, pin, value, node, cell):
        self.model = model
        self.instance = instance
        self.pin = pin
        self.value = value
        self.node = node
        self.cell = cell
        self.members = 1
        self.equivalent = []
        self.status = None
        self.pattern = None
        self.domain = None
        self.abort = None


class UnionFind:
    def __init__(self, count):
        self.parent = list(range(count))

    def find(self, item):
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)


def _cell_tables(cell):
    """Faulty output tables of each pin fault of a combinational cell, or None."""
    name = cell.name
    if name in models.CLOCK_GATE_CELLS:
        inputs = ['CLK', 'GATE', 'SCE']

        def outputs(values):
            enable = values['GATE'] | values['SCE']
            return (values['CLK'] & enable, enable)
        output_pins = ['GCLK']
    elif name in models.FLOP_CELLS or len(cell.outputs) != 1:
        return None
    else:
        inputs = list(cell.inputs)
        tree = liberty.parse_function(cell.functions[cell.outputs[0]])

        def outputs(values):
            return (liberty.evaluate(tree, values),)
        output_pins = list(cell.outputs)
    tables = {}
    for pin in inputs:
        for value in (0, 1):
            rows = []
            for bits in itertools.product((0, 1), repeat=len(inputs)):
                values = dict(zip(inputs, bits))
                values[pin] = value
                rows.append(outputs(values))
            tables[(pin, value)] = tuple(rows)
    for index, pin in enumerate(output_pins):
        for value in (0, 1):
            rows = []
            for bits in itertools.product((0, 1), repeat=len(inputs)):
                row = list(outputs(dict(zip(inputs, bits))))
                row[index] = value
                rows.append(tuple(row))
            tables[(pin, value)] = tuple(rows)
    return tables


def _single_sink_pairs(model):
    """(driver site, sink site) for nets with one modelled sink pin and nothing else on them."""
    pairs = []
    for net, sinks in model.sinks.items():
        if len(sinks) != 1:
            continue
        driver = model.drivers.get(net)
        if driver is None:
            continue
        source = (driver[0].name, driver[1])
        sink = (sinks[0][0].name, sinks[0][1])
        if source in model.sites and sink in model.sites and driver[0].cell not in models.FLOP_CELLS:
            pairs.append((source, sink))
    return pairs


def site_groups(model):
    """Sites of the clock tree, the reset tree, the scan path and the scan-enable tree."""
    output_sinks = defaultdict(list)
    for net, sinks in model.sinks.items():
        driver = model.drivers.get(net)
        if driver is None:
            continue
        source = (driver[0].name, driver[1])
        output_sinks[source].extend((instance.name, pin) for instance, pin in sinks)
    cell_inputs = defaultdict(list)
    cell_output = {}
    for site in model.sites:
        instance = model.instances[site[0]]
        cell = model.cells[instance.cell]
        if site[1] in cell.inputs:
            cell_inputs[site[0]].append(site)
        else:
            cell_output[site[0]] = site

    def closure(roots):
        found = set(roots)
        changed = True
        while changed:
            changed = False
            for name, output in cell_output.items():
                if output in found:
                    continue
                sinks = output_sinks.get(output)
                if sinks and all(sink in found for sink in sinks):
                    found.add(output)
                    if model.instances[name].cell not in models.FLOP_CELLS:
                        found.update(cell_inputs[name])
                    changed = True
        return found

    reset = closure([(name, 'RESET_B') for name in model.flops])
    scan_enable = closure([(name, 'SCE') for name in model.flops] +
                          [site for site in model.sites if site[1] == 'SCE'])
    scan_roots = [(name, 'SCD') for name in model.flops]
    for chain in model.chains:
        scan_roots.append((chain.out_mux, 'A1'))
    scan_path = closure(scan_roots)
    return {'clock': set(model.clock_sites) & set(model.sites), 'reset': reset, 'scan path': scan_path,
            'scan enable': scan_enable}


def build_faults(model, kind):
    """Collapsed faults of a model ('stuck' or 'transition') and the counts before collapsing."""
    sites = sorted(model.sites, key=lambda site: (model.sites[site], site))
    excluded = defaultdict(int)
    if kind == 'transition':
        groups = site_groups(model)
        keep = []
        for site in sites:
            reason = next((name for name, members in groups.items() if site in members), None)
            if reason:
                excluded['%s site' % reason] += 2
            else:
                keep.append(site)
        sites = keep
    names = STUCK if kind == 'stuck' else TRANSITION
    faults = []
    index = {}
    for site in sites:
        for value in (0, 1):
            # transition value is the final value: str ends at 1, stf at 0
            label = names[value] if kind == 'stuck' else ('str' if value == 1 else 'stf')
            fault = Fault(label, site[0], site[1], value, model.sites[site], model.site_cell[site])
            index[(site, value)] = len(faults)
            faults.append(fault)
    union = UnionFind(len(faults))

    # Local rule
    tables_of = {}
    by_instance = defaultdict(list)
    for site in sites:
        by_instance[site[0]].append(site)
    for name, pins in by_instance.items():
        cell_name = model.instances[name].cell
        if cell_name not in tables_of:
            tables_of[cell_name] = _cell_tables(model.cells[cell_name])
        tables = tables_of[cell_name]
        if tables is None:
            continue
        if kind == 'transition':
            cell = model.cells[cell_name]
            if len(cell.inputs) != 1:
                continue
            tree = liberty.parse_function(cell.functions[cell.outputs[0]])
            inverted = tree[0] == 'not'
            source, target = (name, cell.inputs[0]), (name, cell.outputs[0])
            for value in (0, 1):
                if (source, value) in index and (target, value ^ inverted) in index:
                    union.union(index[(source, value)], index[(target, value ^ inverted)])
            continue
        seen = {}
        for pin_site in pins:
            for value in (0, 1):
                table = tables.get((pin_site[1], value))
                if table is None or (pin_site, value) not in index:
                    continue
                if table in seen:
                    union.union(seen[table], index[(pin_site, value)])
                else:
                    seen[table] = index[(pin_site, value)]

    # Fanout-free nets
    for source, sink in _single_sink_pairs(model):
        for value in (0, 1):
            if (source, value) in index and (sink, value) in index:
                union.union(index[(source, value)], index[(sink, value)])

    collapsed = []
    representative = {}
    for position, fault in enumerate(faults):
        root = union.find(position)
        if root == position:
            representative[root] = fault
            fault.id = len(collapsed)
            collapsed.append(fault)
        else:
            representative[root].members += 1
            representative[root].equivalent.append((fault.instance, fault.pin, fault.model))
    return collapsed, len(faults), dict(excluded)
