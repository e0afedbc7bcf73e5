"""Full-scan test model of the chip: a levelized graph of primitive nodes."""

import re
from collections import defaultdict, deque

from . import liberty

# Node kinds, shared with faultsim.cpp
CONST0, CONST1, XSOURCE, INPUT, STATE, BUF, NOT, AND, OR, NAND, NOR, XOR, XNOR, MUX, NEXT = range(15)
KIND_NAMES = ['const0', 'const1', 'x', 'input', 'state', 'buf', 'not', 'and', 'or', 'nand', 'nor',
              'xor', 'xnor', 'mux', 'next']

FLOP_CELLS = ('sg13g2_sdfrbpq_1', 'sg13g2_sdfrbpq_2')
CLOCK_GATE_CELLS = ('sg13g2_slgcp_1',)
TIE_CELLS = {'sg13g2_tiehi': 1, 'sg13g2_tielo': 0}
ANTENNA_CELLS = ('sg13g2_antennanp',)
PAD_INPUT = 'sg13g2_IOPadIn'
# Revision 2.1 forwards rsp_clk through the 30 mA pad of the same footprint
PAD_OUTPUTS = ('sg13g2_IOPadOut16mA', 'sg13g2_IOPadOut30mA')
SUPPLY_PADS = ('sg13g2_IOPadVdd', 'sg13g2_IOPadVss', 'sg13g2_IOPadIOVdd', 'sg13g2_IOPadIOVss')
MACRO_PREFIX = 'RM_IHPSG13_'
SPARE_NAME = re.compile(r'spare_\d+_\d+$')

CLOCKS = ['clk', 'cmd_clk', 'spi_sclk']
HELD = {'test_mode': 1, 'mbist_en': 0, 'rst_n': 1}
# Pins held through the whole test, so the only ones that make a fault TI
WHOLE_TEST = ('test_mode', 'mbist_en')
# Pins that a UH test may free in capture
CONSTRAINED = ('test_mode', 'mbist_en', 'rst_n', 'scan_en')
SCAN_ENABLE = 'scan_en'
FORCED_INPUTS = ['cmd_data[%d]' % bit for bit in range(32)] + ['cmd_valid', 'cmd_first', 'spi_cs_n', 'spi_mosi']
STROBED_OUTPUTS = ['rsp_data[%d]' % bit for bit in range(16)] + ['rsp_valid', 'rsp_first', 'cmd_ready', 'spi_miso']
FORWARDED_CLOCK = 'rsp_clk'


class ModelError(Exception):
    pass


class Chain:
    def __init__(self, number, clock, scan_in, scan_out, length):
        self.number = number
        self.clock = clock
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.length = length
        self.flops = []


def read_chains(path):
    chains = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith('#'):
            continue
        fields = line.split()
        if fields[0] == 'chain':
            if len(fields) != 10 or fields[2::2] != ['clock', 'in', 'out', 'length']:
                raise ModelError('bad chain line: %s' % line)
            chains.append(Chain(int(fields[1]), fields[3], fields[5], fields[7], int(fields[9])))
        else:
            if not chains or len(fields) != 2 or int(fields[0]) != len(chains[-1].flops):
                raise ModelError('bad flop line: %s' % line)
            chains[-1].flops.append(fields[1].replace('\\', ''))
    for chain in chains:
        if len(chain.flops) != chain.length:
            raise ModelError('chain %d lists %d flops, length %d' % (chain.number, len(chain.flops), chain.length))
    if [chain.number for chain in chains] != list(range(len(chains))):
        raise ModelError('chains are not numbered 0 to %d' % (len(chains) - 1))
    return chains


class Model:
    """Nodes in topological order; fault sites are pins mapped to nodes."""

    def cone(self, roots, forward=False, through=None):
        """Nodes reachable from roots against (or with) the signal flow, the roots included;
        through(node) can stop the walk at a node."""
        edges = self.fanout if forward else self.fanin
        found = set(roots)
        stack = list(found)
        while stack:
            node = stack.pop()
            for other in edges[node]:
                if other not in found and (through is None or through(other)):
                    found.add(other)
                    stack.append(other)
        return found

    def __init__(self):
        self.kind = []
        self.fanin = []
        self.aux = []
        self.sites = {}
        self.site_cell = {}
        self.inputs = []
        self.outputs = []
        self.flops = []
        self.domains = list(CLOCKS)
        self.excluded = defaultdict(int)
        self.notes = []


def _compile_tree(tree, add, pin_node):
    kind = tree[0]
    if kind == 'var':
        return pin_node[tree[1]]
    if kind == 'const':
        return add(CONST1 if tree[1] else CONST0, [])
    if kind == 'not':
        inner = tree[1]
        if inner[0] in ('and', 'or', 'xor'):
            operands = [_compile_tree(argument, add, pin_node) for argument in inner[1:]]
            return add({'and': NAND, 'or': NOR, 'xor': XNOR}[inner[0]], operands)
        return add(NOT, [_compile_tree(inner, add, pin_node)])
    operands = [_compile_tree(argument, add, pin_node) for argument in tree[1:]]
    return add({'and': AND, 'or': OR, 'xor': XOR}[kind], operands)


def _is_mux(cell):
    return cell.inputs and sorted(cell.inputs) == ['A0', 'A1', 'S'] and cell.name.startswith('sg13g2_mux2')


def build(netlist, cells, chains):
    model = Model()
    instances = {instance.name: instance for instance in netlist.instances}
    for instance in netlist.instances:
        if instance.cell not in cells and instance.cell not in SUPPLY_PADS:
            raise ModelError('no model for cell %s (%s)' % (instance.cell, instance.name))

    # Net sinks and drivers
    drivers = {}
    sinks = defaultdict(list)
    for instance in netlist.instances:
        cell = cells.get(instance.cell)
        if cell is None:
            continue
        for pin, net in instance.pins.items():
            base = pin.split('[')[0]
            if base in cell.outputs:
                if net in drivers:
                    raise ModelError('net %s has two drivers' % net)
                drivers[net] = (instance, pin)
            elif base in cell.inputs:
                sinks[net].append((instance, pin))
            else:
                raise ModelError('pin %s of %s not in its Liberty cell' % (pin, instance.name))
    for left, right in netlist.assigns:
        raise ModelError('assign statements are not supported (%s = %s)' % (left, right))

    # Free spare cells: inputs all on tie nets, outputs driving nothing
    tie_nets = {net for net, (instance, _) in drivers.items() if instance.cell in TIE_CELLS}
    free = set()
    for instance in netlist.instances:
        cell = cells.get(instance.cell)
        if not SPARE_NAME.match(instance.name) or cell is None:
            continue
        loads = [net for pin, net in instance.pins.items() if pin in cell.outputs and sinks.get(net)]
        data = [net for pin, net in instance.pins.items() if pin in cell.inputs and pin != 'CLK']
        if not loads and all(net in tie_nets for net in data):
            free.add(instance.name)
            model.excluded['free spare cell'] += 1

    # The spare flop on the forwarded clock's leaf net is a fault site like any connected cell
    forwarded = dict((instance.pins.get('pad'), instance.pins.get('c2p')) for instance in netlist.instances
                     if instance.cell in PAD_OUTPUTS).get(FORWARDED_CLOCK)
    source = drivers.get(forwarded, (None, None))[0]
    leaf = next(iter(source.pins[pin] for pin in cells[source.cell].inputs if pin in source.pins), None) \
        if source is not None else None
    model.tap_flops = sorted(name for name in free if instances[name].cell in FLOP_CELLS
                             and instances[name].pins.get('CLK') == leaf)
    for name in model.tap_flops:
        free.discard(name)
        model.excluded['free spare cell'] -= 1
        model.notes.append('clock tap flop %s (on the leaf net of the forwarded clock) is in the fault list' % name)

    # Node construction with fanins as nets, resolved below
    kinds, fanins, auxes = [], [], []

    def add(kind, fanin, aux=-1):
        kinds.append(kind)
        fanins.append(list(fanin))
        auxes.append(aux)
        return len(kinds) - 1

    net_node = {}
    pin_refs = []
    const_nodes = {0: add(CONST0, []), 1: add(CONST1, [])}
    net_node["1'b0"] = const_nodes[0]
    net_node["1'b1"] = const_nodes[1]

    def pin_node(instance, pin):
        net = instance.pins.get(pin)
        if net is None:
            raise ModelError('pin %s of %s is not connected' % (pin, instance.name))
        node = add(BUF, [])
        pin_refs.append((node, net))
        model.sites[(instance.name, pin)] = node
        model.site_cell[(instance.name, pin)] = instance.cell
        return node

    # Pads
    port_of_p2c = {}
    for instance in netlist.instances:
        if instance.cell == PAD_INPUT:
            port = instance.pins['pad']
            node = add(INPUT, [], len(model.inputs))
            model.inputs.append(port)
            if 'p2c' in instance.pins:
                net_node[instance.pins['p2c']] = node
                port_of_p2c[instance.pins['p2c']] = port
            model.excluded['pad %s' % instance.cell] += 1
        elif instance.cell in PAD_OUTPUTS:
            model.outputs.append((instance.pins['pad'], instance.pins['c2p']))
            model.excluded['pad %s' % instance.cell] += 1
        elif instance.cell in SUPPLY_PADS:
            model.excluded['pad %s' % instance.cell] += 1
        elif 'Pad' in instance.cell:
            raise ModelError('pad cell %s has no model' % instance.cell)

    # Cells
    flop_index = {}
    gate_open = {}
    flop_pins = {}
    macro_inputs = set()
    mux_template = None
    for instance in netlist.instances:
        name, cell_name = instance.name, instance.cell
        if name in free or 'Pad' in cell_name:
            continue
        if cell_name in TIE_CELLS:
            for pin, net in instance.pins.items():
                net_node[net] = const_nodes[TIE_CELLS[cell_name]]
            model.excluded['tie cell'] += 1
            continue
        if cell_name in ANTENNA_CELLS:
            model.excluded['antenna cell'] += 1
            continue
        if cell_name.startswith(MACRO_PREFIX):
            cell = cells[cell_name]
            for pin, net in instance.pins.items():
                if pin.split('[')[0] in cell.outputs:
                    net_node[net] = add(XSOURCE, [])
                else:
                    macro_inputs.add(net)
                model.excluded['macro pin'] += 1
            continue
        cell = cells[cell_name]
        if name in model.tap_flops:
            for pin in ('CLK', 'D', 'SCD', 'SCE', 'RESET_B'):
                if pin in instance.pins:
                    pin_node(instance, pin)
            model.sites[(name, 'Q')] = add(BUF, [add(XSOURCE, [])])
            model.site_cell[(name, 'Q')] = cell_name
            continue
        if cell_name in FLOP_CELLS:
            pins = {pin: pin_node(instance, pin) for pin in ('CLK', 'D', 'SCD', 'SCE', 'RESET_B')}
            index = len(model.flops)
            flop_index[name] = index
            state = add(STATE, [], index)
            q = add(AND, [state, pins['RESET_B']])
            model.sites[(name, 'Q')] = q
            model.site_cell[(name, 'Q')] = cell_name
            if 'Q' in instance.pins:
                net_node[instance.pins['Q']] = q
            model.flops.append(name)
            flop_pins[name] = dict(pins, Q=q, state=state)
        elif cell_name in CLOCK_GATE_CELLS:
            pins = {pin: pin_node(instance, pin) for pin in ('CLK', 'GATE', 'SCE')}
            enable = add(OR, [pins['GATE'], pins['SCE']])
            gclk = add(AND, [pins['CLK'], enable])
            gate_open[name] = enable
            model.sites[(name, 'GCLK')] = gclk
            model.site_cell[(name, 'GCLK')] = cell_name
            if 'GCLK' in instance.pins:
                net_node[instance.pins['GCLK']] = gclk
        else:
            if len(cell.outputs) != 1 or cell.outputs[0] not in cell.functions:
                raise ModelError('cell %s has no single-output function' % cell_name)
            output = cell.outputs[0]
            tree = liberty.parse_function(cell.functions[output])
            pins = {pin: pin_node(instance, pin) for pin in cell.inputs}
            if _is_mux(cell):
                if mux_template is None:
                    _check_mux(tree)
                    mux_template = True
                out = add(MUX, [pins['S'], pins['A0'], pins['A1']])
            else:
                out = _compile_tree(tree, add, pins)
                if out in pins.values():
                    out = add(BUF, [out])
            model.sites[(name, output)] = out
            model.site_cell[(name, output)] = cell_name
            if output in instance.pins:
                net_node[instance.pins[output]] = out

    # Resolve pin nets to driver nodes
    undriven = set()
    for node, net in pin_refs:
        if net not in net_node:
            undriven.add(net)
            net_node[net] = add(XSOURCE, [])
        fanins[node] = [net_node[net]]
    if undriven:
        model.notes.append('%d undriven nets read as X: %s' % (len(undriven), ' '.join(sorted(undriven)[:5])))

    # Clock tracing: each flop's domain and clock gates
    def driver_of(net):
        return drivers.get(net, (None, None))

    flop_domain = {}
    flop_gates = {}
    clock_sites = set()
    for name in model.flops:
        instance = instances[name]
        net = instance.pins['CLK']
        inversions = 0
        gates = []
        clock_sites.add((name, 'CLK'))
        while True:
            source, pin = driver_of(net)
            if source is None:
                raise ModelError('clock of %s: net %s has no driver' % (name, net))
            if source.cell == PAD_INPUT:
                domain = source.pins['pad']
                break
            cell = cells[source.cell]
            clock_sites.add((source.name, pin))
            if source.cell in CLOCK_GATE_CELLS:
                gates.append(source.name)
                clock_sites.add((source.name, 'CLK'))
                net = source.pins['CLK']
                continue
            tree = liberty.parse_function(cell.functions.get(pin, '')) if pin in cell.functions else None
            if tree is not None and tree[0] == 'var':
                clock_sites.add((source.name, tree[1]))
                net = source.pins[tree[1]]
            elif tree is not None and tree[0] == 'not' and tree[1][0] == 'var':
                clock_sites.add((source.name, tree[1][1]))
                net = source.pins[tree[1][1]]
                inversions += 1
            else:
                raise ModelError('clock of %s passes %s (%s), not a buffer, inverter or clock gate'
                                 % (name, source.name, source.cell))
        if domain not in CLOCKS:
            raise ModelError('clock of %s comes from pad %s, not a clock' % (name, domain))
        if inversions % 2:
            raise ModelError('clock of %s passes an odd number of inverters' % name)
        flop_domain[name] = domain
        flop_gates[name] = gates

    # Cells on clock nets that feed no flop (the forwarded clock driver)
    clock_nets = {instances[name].pins['CLK'] for name in model.flops}
    for site in clock_sites:
        instance = instances[site[0]]
        clock_nets.add(instance.pins.get(site[1]))
    for port, net in model.outputs:
        if port == FORWARDED_CLOCK:
            source, pin = driver_of(net)
            while source is not None and source.cell not in CLOCK_GATE_CELLS and source.cell != PAD_INPUT:
                clock_sites.add((source.name, pin))
                cell = cells[source.cell]
                inner = [p for p in cell.inputs if p in source.pins]
                if len(inner) != 1:
                    break
                clock_sites.add((source.name, inner[0]))
                if source.pins[inner[0]] in clock_nets:
                    break
                source, pin = driver_of(source.pins[inner[0]])
    clock_sites.update((name, 'CLK') for name in model.tap_flops)
    model.clock_sites = clock_sites

    # Next-state nodes
    gate_node_of = {}
    model.flop_domain = []
    for name in model.flops:
        pins = flop_pins[name]
        gates = flop_gates[name]
        if not gates:
            open_node = const_nodes[1]
        elif len(gates) == 1:
            open_node = gate_open[gates[0]]
        else:
            key = tuple(gates)
            if key not in gate_node_of:
                gate_node_of[key] = add(AND, [gate_open[gate] for gate in gates])
            open_node = gate_node_of[key]
        domain = CLOCKS.index(flop_domain[name])
        model.flop_domain.append(domain)
        pins['next'] = add(NEXT, [pins['Q'], pins['D'], pins['SCD'], pins['SCE'], pins['RESET_B'], open_node],
                           domain)
    model.flop_gates = flop_gates

    # Outputs
    output_nodes = []
    for port, net in model.outputs:
        if net not in net_node:
            raise ModelError('output %s is undriven' % port)
        output_nodes.append(net_node[net])
    macro_nodes = sorted({net_node[net] for net in macro_inputs if net in net_node})

    # Topological order
    count = len(kinds)
    fanouts = [[] for _ in range(count)]
    pending = [len(fanin) for fanin in fanins]
    for node, fanin in enumerate(fanins):
        for source in fanin:
            fanouts[source].append(node)
    ready = deque(node for node in range(count) if pending[node] == 0)
    order = []
    while ready:
        node = ready.popleft()
        order.append(node)
        for target in fanouts[node]:
            pending[target] -= 1
            if pending[target] == 0:
                ready.append(target)
    if len(order) != count:
        stuck = [node for node in range(count) if pending[node] > 0][:5]
        raise ModelError('combinational loop through %d nodes, e.g. %s' % (count - len(order), stuck))
    rank = [0] * count
    for position, node in enumerate(order):
        rank[node] = position
    model.kind = [kinds[node] for node in order]
    model.fanin = [[rank[source] for source in fanins[node]] for node in order]
    model.aux = [auxes[node] for node in order]
    model.sites = {site: rank[node] for site, node in model.sites.items()}
    model.output_nodes = [rank[node] for node in output_nodes]
    model.macro_input_nodes = [rank[node] for node in macro_nodes]
    model.flop_nodes = {name: {pin: rank[node] for pin, node in pins.items()} for name, pins in flop_pins.items()}
    model.next_nodes = [model.flop_nodes[name]['next'] for name in model.flops]
    model.state_nodes = [model.flop_nodes[name]['state'] for name in model.flops]
    model.flop_index = flop_index
    model.fanout = [[] for _ in range(count)]
    for node, fanin in enumerate(model.fanin):
        for source in fanin:
            model.fanout[source].append(node)
    model.level = [0] * count
    for node, fanin in enumerate(model.fanin):
        if fanin:
            model.level[node] = 1 + max(model.level[source] for source in fanin)
    model.instances = instances
    model.drivers = drivers
    model.sinks = sinks
    model.free = free
    model.cells = cells
    _check_chains(model, chains, port_of_p2c)
    model.chains = chains
    return model


def _check_mux(tree):
    for s in (0, 1):
        for a0 in (0, 1):
            for a1 in (0, 1):
                if liberty.evaluate(tree, {'S': s, 'A0': a0, 'A1': a1}) != (a1 if s else a0):
                    raise ModelError('mux2 function is not a multiplexer')


def _trace_back(model, net):
    """Follow a net back through buffers, delay cells and inverters to its source."""
    inversions = 0
    while True:
        source, pin = model.drivers.get(net, (None, None))
        if source is None:
            return None, None, inversions
        cell = model.cells[source.cell]
        function = cell.functions.get(pin)
        tree = liberty.parse_function(function) if function else None
        if tree is not None and tree[0] == 'var' and source.cell not in FLOP_CELLS and source.cell != PAD_INPUT:
            net = source.pins[tree[1]]
        elif tree is not None and tree[0] == 'not' and tree[1][0] == 'var':
            net = source.pins[tree[1][1]]
            inversions += 1
        else:
            return source, pin, inversions


def _check_chains(model, chains, port_of_p2c):
    seen = set()
    for chain in chains:
        for position, name in enumerate(chain.flops):
            if name not in model.flop_index:
                raise ModelError('chain %d position %d: %s is not a scan flop' % (chain.number, position, name))
            if name in seen:
                raise ModelError('%s is in two chains' % name)
            seen.add(name)
            if model.domains[model.flop_domain[model.flop_index[name]]] != chain.clock:
                raise ModelError('chain %d: %s is not on clock %s' % (chain.number, name, chain.clock))
            source, pin, inversions = _trace_back(model, model.instances[name].pins['SCD'])
            if inversions % 2:
                raise ModelError('chain %d: odd inversions ahead of %s' % (chain.number, name))
            if position == 0:
                if source is None or source.cell != PAD_INPUT or source.pins['pad'] != chain.scan_in:
                    raise ModelError('chain %d: first flop %s is not fed from %s' % (chain.number, name,
                                                                                     chain.scan_in))
            elif source is None or source.name != chain.flops[position - 1] or pin != 'Q':
                raise ModelError('chain %d: SCD of %s does not come from %s' % (chain.number, name,
                                                                                chain.flops[position - 1]))
        out_net = dict(model.outputs).get(chain.scan_out)
        source, pin, inversions = _trace_back(model, out_net)
        if source is None or source.cell not in ('sg13g2_mux2_1', 'sg13g2_mux2_2'):
            raise ModelError('chain %d: scan output %s is not driven by a multiplexer' % (chain.number,
                                                                                        chain.scan_out))
        last, last_pin, more = _trace_back(model, source.pins['A1'])
        if last is None or last.name != chain.flops[-1] or (inversions + more) % 2:
            raise ModelError('chain %d: scan output does not come from %s' % (chain.number, chain.flops[-1]))
        chain.out_mux = source.name
    missing = [name for name in model.flops if name not in seen]
    if missing:
        raise ModelError('%d scan flops are in no chain, e.g. %s' % (len(missing), missing[0]))
