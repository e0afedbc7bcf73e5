#!/usr/bin/env python3
"""Functional ECO patch from a new netlist onto the spare cells of a routed layout.

Registers of the new netlist are compared with the layout's by next-state
function over random values of every register and input. The fan-in cone of
each changed or new register is cut where a net of the new netlist computes
the same function as a net of the layout, the rest is mapped onto the spare
cells' functions, and each mapped cell takes the nearest free spare cell of
its master. The result is an edit list for the ECO stage.
"""

import argparse
import hashlib
import math
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import numpy

from eco_splice import section

WIDTH = 2048
MASK = (1 << WIDTH) - 1
HELD_LOW = ("scan_en",)
NAME = r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?"


def random_value(name):
    digest = hashlib.shake_256(name.encode()).digest(WIDTH // 8)
    return int.from_bytes(digest, "little")


def fail(message):
    sys.exit(f"eco_patch: {message}")


# Liberty

def group_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    fail("unbalanced braces in a Liberty file")


def child_groups(text, kind):
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^\"\)]*)\"?\s*\)\s*\{{", text):
        end = group_end(text, match.end() - 1)
        yield match.group(1), text[match.end():end]


def attribute(text, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", text)
    return match.group(1).strip() if match else None


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.next_state = None
        self.clear = None
        self.clock = None
        self.sequential = False
        self.state_names = ()


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in child_groups(text, "cell"):
            cell = Cell(name)
            pin_bodies = []
            for kind in ("pin", "bus"):
                for pin, pin_body in child_groups(body, kind):
                    pin_bodies.append((pin, pin_body, kind))
            for pin, pin_body, kind in pin_bodies:
                direction = attribute(pin_body, "direction")
                if kind == "bus":
                    continue
                if direction == "input":
                    cell.inputs.append(pin)
                elif direction == "output":
                    cell.outputs[pin] = attribute(pin_body, "function")
            for state, state_body in child_groups(body, "ff"):
                cell.sequential = True
                cell.state_names = tuple(part.strip().strip('"') for part in state.split(","))
                cell.next_state = attribute(state_body, "next_state")
                cell.clear = attribute(state_body, "clear")
                cell.clock = attribute(state_body, "clocked_on")
            if re.search(r"\b(latch|statetable)\s*\(", body):
                cell.sequential = True
            cells[name] = cell
    return cells


def compile_function(expression):
    """Liberty boolean syntax to a Python expression over the dict v."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"(M ^ {primary()})"
        elif token == "(":
            result = disjunction()
            take()
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def conjunction():
        result = primary()
        while peek() not in (None, "+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = f"({result} ^ {conjunction()})"
        return result

    def disjunction():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    code = disjunction()
    return eval(f"lambda v, M: {code}")


# Netlist

class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def connection_nets(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        parts = re.findall(rf"{NAME}|\d+'[bh][0-9a-fA-F]+", expression[1:-1])
        return [plain(part) for part in parts]
    return [plain(expression)]


def read_netlist(path):
    text = Path(path).read_text()
    start = text.index(";", text.index("module")) + 1
    body = text[start:text.rindex("endmodule")]
    instances = {}
    ports = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            for name in re.findall(NAME, re.sub(r"\[\d+:\d+\]", "", statement.split(None, 1)[1])):
                ports[plain(name)] = keyword
            continue
        if keyword in ("wire", "supply0", "supply1"):
            continue
        if keyword == "assign":
            fail(f"assign statements are not read: {statement[:80]}")
        match = re.match(rf"(\S+)\s+({NAME})\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"unread statement in {path}: {statement[:80]}")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
            nets = connection_nets(expression)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
        instances[plain(match.group(2))] = Instance(plain(match.group(2)), match.group(1), pins)
    return instances, ports


def is_constant(net):
    return bool(re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net))


class Design:
    """A flat netlist with a signature for every net and register."""

    def __init__(self, path, cells, held_low):
        self.instances, self.ports = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for instance in self.instances.values():
            cell = cells.get(instance.master)
            for pin, net in instance.pins.items():
                if is_constant(net):
                    continue
                output = cell is None and self.unknown_output(instance, pin)
                if (cell and pin in cell.outputs) or output:
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads[net].append((instance.name, pin))
        self.held = set()
        for port in held_low:
            for name, pin in self.loads.get(port, []):
                for other_pin, net in self.instances[name].pins.items():
                    if other_pin != pin and self.driver.get(net) == (name, other_pin):
                        self.held.add(net)
        self.values = {}
        self.functions = {}
        self.variable = random_value

    def assume(self, variable):
        """Evaluate from now on with another value for every free variable."""
        self.variable = variable
        self.values = {}

    @staticmethod
    def unknown_output(instance, pin):
        base = pin.split("[")[0]
        return base in ("p2c", "A_DOUT", "B_DOUT", "A_BIST_DOUT", "B_BIST_DOUT", "Q")

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.cells[master]
            expression = cell.outputs[pin]
            if cell.sequential and (expression is None or expression in cell.state_names):
                self.functions[key] = None
            else:
                self.functions[key] = compile_function(expression)
        return self.functions[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if is_constant(current):
                self.values[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            if current in self.held:
                self.values[current] = 0
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.values[current] = self.variable(current)
                stack.pop()
                continue
            name, pin = source
            instance = self.instances[name]
            cell = self.cells.get(instance.master)
            function = cell and self.function(instance.master, pin)
            if function is None:
                self.values[current] = self.variable(f"{name}/{pin}" if cell is None or not cell.sequential else name)
                stack.pop()
                continue
            missing = [instance.pins[input] for input in cell.inputs
                       if input in instance.pins and instance.pins[input] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {input: self.values[instance.pins[input]] if input in instance.pins else 0
                      for input in cell.inputs}
            self.values[current] = function(inputs, MASK)
            stack.pop()
        return self.values[net]

    def registers(self):
        for instance in self.instances.values():
            cell = self.cells.get(instance.master)
            if cell and cell.sequential:
                yield instance, cell

    def pin_values(self, instance, cell):
        return {pin: self.value(instance.pins[pin]) if pin in instance.pins else 0 for pin in cell.inputs}

    def next_state(self, instance, cell):
        """Next state and clear of a flip-flop, or the data inputs of a latch or clock gate."""
        values = self.pin_values(instance, cell)
        if cell.next_state:
            clear = compile_function(cell.clear)(values, MASK) if cell.clear else 0
            return compile_function(cell.next_state)(values, MASK), clear
        clock_pins = {"CLK", "GATE_N"}
        return tuple(values[pin] for pin in sorted(values) if pin not in clock_pins), 0


# Layout

def read_positions(def_path):
    positions = {}
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    with open(def_path) as lines:
        for _, line in section(lines, "COMPONENTS"):
            match = pattern.match(line)
            if match:
                positions[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000.0,
                                                               int(match.group(4)) / 1000.0)
    return positions


def read_high_nets(def_path, layers):
    """Nets with wires or vias on the layers that a metal-only change must keep."""
    high = set()
    pattern = re.compile("|".join(layers), re.I)
    name = None
    with open(def_path) as lines:
        for _, line in section(lines, "NETS"):
            match = re.match(r"\s*- (\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
            if name and pattern.search(line.split(")")[-1] if match else line):
                high.add(name)
    return high


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def free_spares(layout, positions):
    """Cells whose every input but the clock is on a tie cell and whose outputs drive nothing."""
    tie_nets = {net for net, (name, _) in layout.driver.items()
                if layout.instances[name].master in ("sg13g2_tielo", "sg13g2_tiehi")}
    spares = defaultdict(list)
    for instance in layout.instances.values():
        cell = layout.cells.get(instance.master)
        if cell is None or not cell.outputs or instance.master.startswith("sg13g2_tie"):
            continue
        data_inputs = [pin for pin in cell.inputs if pin != cell.clock]
        if not data_inputs or any(instance.pins.get(pin) not in tie_nets for pin in data_inputs):
            continue
        if any(layout.loads.get(instance.pins.get(pin), []) for pin in cell.outputs):
            continue
        if cell.clock:
            clock_net = instance.pins.get(cell.clock)
            clock_loads = layout.loads.get(clock_net, [])
            if not clock_loads or any(pin != layout.cells[layout.instances[name].master].clock
                                      for name, pin in clock_loads):
                continue
        spares[instance.master].append(instance.name)
    for master in spares:
        spares[master].sort(key=lambda name: positions[name])
    return spares


class Reach:
    """Reach of the spare sets for each master: the farthest core point from the nearest set that
    still holds a free cell of it. A set is where its cells are, taken or not: the cells that the
    tie cells of one spare set hold, as the spare check counts them."""

    def __init__(self, def_path, lef_path, spares, groups, positions, limit_um, step_um):
        sizes = dict((name, (float(width), float(height))) for name, width, height in re.findall(
            r"^MACRO (\S+).*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", Path(lef_path).read_text(), re.M | re.S))
        self.limit = limit_um
        self.master = {name: master for master, names in spares.items() for name in names}
        centres = {}
        for name, master in self.master.items():
            width, height = sizes[master]
            centres[name] = (positions[name][0] + width / 2, positions[name][1] + height / 2)

        # Sets
        names = sorted(set(groups.values()))
        self.set_of = {name: names.index(groups[name]) for name in centres}
        sets = [[name for name in centres if self.set_of[name] == number] for number in range(len(names))]
        self.members = sets

        # The L-shaped core from the rows, on a grid with its edges
        rows = [(int(x) / 1000.0, int(y) / 1000.0, int(x) / 1000.0 + int(count) * int(step) / 1000.0)
                for x, y, count, step in re.findall(r"^ROW \S+ CoreSite (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0",
                                                    open(def_path).read(), re.M)]
        heights = sorted({y for _, y, _ in rows})
        row_height = min(b - a for a, b in zip(heights, heights[1:]))
        x0, y0 = min(x for x, _, _ in rows), min(y for _, y, _ in rows)
        x1, y1 = max(x for _, _, x in rows), max(y for _, y, _ in rows) + row_height
        notch_x = max(right for _, y, right in rows if abs(y + row_height - y1) < 1e-6)
        notch_y = max(y + row_height for _, y, right in rows if abs(right - x1) < 1e-6)
        xs = numpy.unique(numpy.append(numpy.arange(x0, x1, step_um), x1))
        ys = numpy.unique(numpy.append(numpy.arange(y0, y1, step_um), y1))
        grid_x, grid_y = numpy.meshgrid(xs, ys)
        keep = ~((grid_x > notch_x) & (grid_y > notch_y))
        grid_x, grid_y = grid_x[keep], grid_y[keep]
        self.distance = []
        for members in sets:
            nearest_cell = numpy.full(grid_x.shape, numpy.inf)
            for name in members:
                nearest_cell = numpy.minimum(nearest_cell, numpy.hypot(grid_x - centres[name][0], grid_y - centres[name][1]))
            self.distance.append(nearest_cell)
        self.cache = {}

    def reach(self, master, taken):
        holders = tuple(sorted({self.set_of[name] for name, cell_master in self.master.items()
                                if cell_master == master and name not in taken}))
        if holders not in self.cache:
            nearest_set = numpy.min(numpy.stack([self.distance[number] for number in holders]), axis=0) \
                if holders else numpy.array([numpy.inf])
            self.cache[holders] = float(numpy.max(nearest_set))
        return self.cache[holders]

    def keeps(self, spare, taken):
        """Whether taking the spare keeps its master's reach within the limit."""
        return self.reach(self.master[spare], taken | {spare}) <= self.limit


# Patch

def signature_index(design, nets):
    index = {}
    for net in nets:
        value = design.value(net)
        if value in (0, MASK):
            continue
        index.setdefault(value, []).append(net)
    return index


def layout_nets(layout, held, max_fanout):
    """Nets that a patch may read: driven by a logic cell, not constant, with room for one more
    load, and with no wire on a layer that must stay as it is."""
    usable = []
    for net, (name, pin) in layout.driver.items():
        if net in held or len(layout.loads[net]) >= max_fanout:
            continue
        master = layout.instances[name].master
        if master.startswith(("sg13g2_tie", "sg13g2_IOPad", "RM_IHPSG13")):
            continue
        usable.append(net)
    return usable


def cut_cone(new, index, start_nets, new_registers):
    """Gates of the new netlist above the cut, and the cut's inputs."""
    gates = {}
    inputs = {}
    stack = list(start_nets)
    while stack:
        net = stack.pop()
        if net in inputs or is_constant(net) or any(net == gate_output for gate_output, _ in gates.values()):
            continue
        value = new.value(net)
        if value in (0, MASK):
            inputs[net] = ("constant", value)
            continue
        source = new.driver.get(net)
        if source and source[0] in new_registers:
            inputs[net] = ("register", source[0])
            continue
        if value in index:
            inputs[net] = ("layout", index[value])
            continue
        if (MASK ^ value) in index:
            inputs[net] = ("inverted", index[MASK ^ value])
            continue
        if source is None:
            fail(f"net {net} of the new netlist has no driver and no counterpart in the layout")
        name, pin = source
        instance = new.instances[name]
        cell = new.cells[instance.master]
        if cell.sequential:
            fail(f"register {name} of the new netlist has no counterpart in the layout")
        gates[name] = (net, instance)
        stack.extend(instance.pins[input] for input in cell.inputs if input in instance.pins)
    return gates, inputs


def verilog_expression(expression, pins):
    def replace(match):
        token = match.group(0)
        if token in ("0", "1"):
            return "1'b" + token
        return pins[token]
    text = re.sub(r"[A-Za-z_][A-Za-z0-9_\[\]]*|\b[01]\b", replace, expression)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"(\w+|\))\s+(?=[\w(~])", r"\1 & ", text)
    return text


# Rectification of a changed register: new D = old D | h, or old D & !h

def walk_variable(seeds, salt):
    """Variables for patterns near the seed patterns: each keeps a seed's value and is flipped
    with a chance of one in eight."""
    lanes = [sum(1 << bit for bit in range(lane, WIDTH, len(seeds))) for lane in range(len(seeds))]

    def variable(name):
        base = random_value(name)
        value = 0
        for lane, seed in zip(lanes, seeds):
            if base >> seed & 1:
                value |= lane
        flips = random_value(name + salt) & random_value(name + salt + "a") & random_value(name + salt + "b")
        return value ^ flips
    return variable


def ones(value, count=8):
    found = []
    while value and len(found) < count:
        bit = (value & -value).bit_length() - 1
        found.append(bit)
        value &= value - 1
    return found


def rectify(layout, new, register, pool, outputs, positions):
    """Literals whose conjunction h repairs the old D into the new, on random patterns and on
    patterns walked out from those where the two differ. The outputs of new registers may take
    part."""
    new_d = new.instances[register].pins["D"]
    old_d = layout.instances[register].pins["D"]
    wide = (1 << 2 * WIDTH) - 1
    values = {}
    for round_number, variable in enumerate([random_value, None]):
        if variable is None:
            first_new, first_old = values["f"], values["g"]
            seeds = ones((first_new ^ first_old) & MASK, 4)
            if not seeds:
                fail(f"{register} reads as changed but no pattern shows it")
            variable = walk_variable(seeds, register)
        new.assume(variable)
        layout.assume(variable)
        shift = round_number * WIDTH
        values["f"] = values.get("f", 0) | new.value(new_d) << shift
        values["g"] = values.get("g", 0) | layout.value(old_d) << shift
        for net in pool:
            values[net] = values.get(net, 0) | layout.value(net) << shift
        for net in outputs:
            values[net] = values.get(net, 0) | new.value(net) << shift
    new.assume(random_value)
    layout.assume(random_value)
    f, g = values["f"], values["g"]
    rising, falling = f & ~g & wide, g & ~f & wide
    if rising and falling:
        fail(f"{register} needs both a set and a clear term, which this script does not build")
    mode = "or" if rising else "and_not"
    need, forbidden = (rising, ~f & wide) if rising else (falling, f & wide)
    literals = []
    for net in pool + outputs:
        value = values[net]
        if value & need == need:
            literals.append((net, False, value))
        elif ~value & need == need:
            literals.append((net, True, ~value & wide))
    place = positions.get(register)
    chosen = []
    remaining = forbidden
    while remaining:
        best = max(literals, key=lambda item: ((remaining & ~item[2]).bit_count(),
                                              -distance(place, positions.get(layout.driver.get(item[0], ("",))[0], place))))
        if not remaining & ~best[2]:
            fail(f"{register}: no literal narrows the repair term further")
        chosen.append(best)
        remaining &= best[2]
        if len(chosen) > 6:
            fail(f"{register}: the repair term needs more than six literals")
    patterns = f"{need.bit_count()} patterns where the register changes, {forbidden.bit_count()} where the term must be 0"
    # Every net of the pool with the chosen literal's values may stand in for it
    terms = [(tuple(sorted(net for net in pool + outputs if values[net] == values[chosen_net])), inverted)
             for chosen_net, inverted, _ in chosen]
    return mode, old_d, terms, patterns


# Patch netlist, its mapping onto the spare cells' masters and its check

def write_patch(path, rectified, cone_gates, cone_inputs, outputs, register_outputs, cells):
    """One module: inputs are layout nets (in_N) and new registers' outputs, outputs out_N."""
    inputs = {}

    def port(net):
        if net not in inputs:
            inputs[net] = f"in_{len(inputs)}"
        return inputs[net]

    lines = []
    names = {}
    for net, kind in cone_inputs.items():
        if kind[0] == "constant":
            names[net] = "1'b1" if kind[1] else "1'b0"
        elif kind[0] == "register":
            names[net] = port(net)
        elif kind[0] == "layout":
            names[net] = port(("layout", tuple(kind[1])))
        else:
            names[net] = f"(~{port(('layout', tuple(kind[1])))})"
    for net, instance in cone_gates.values():
        names[net] = f"n_{len(names)}"
        lines.append(f"  wire {names[net]};")
    for net, instance in cone_gates.values():
        cell = cells[instance.master]
        pins = {pin: names.get(instance.pins.get(pin), "1'b0") for pin in cell.inputs}
        output_pin = [pin for pin, pin_net in instance.pins.items() if pin_net == net][0]
        lines.append(f"  assign {names[net]} = {verilog_expression(cell.outputs[output_pin], pins)};")
    expressions = []
    for target in outputs:
        if target in rectified:
            mode, old_d, literals = rectified[target][:3]
            term = " & ".join(("~" if inverted else "") + port(nets[0] if nets[0] in register_outputs else ("layout", nets))
                              for nets, inverted in literals)
            operator = "|" if mode == "or" else "& ~"
            expressions.append(f"{port(('layout', (old_d,)))} {operator} ({term})")
        else:
            expressions.append(names[target])
    header = ["module patch ("]
    header.append(",\n".join([f"  input {name}" for name in inputs.values()] +
                             [f"  output out_{index}" for index in range(len(outputs))]))
    header.append(");")
    body = [f"  assign out_{index} = {expression};" for index, expression in enumerate(expressions)]
    Path(path).write_text("\n".join(header + lines + body + ["endmodule"]) + "\n")
    return {name: key for key, name in inputs.items()}


def map_patch(work, liberty, allowed, all_cells):
    dont_use = " ".join(f"-dont_use {name}" for name in sorted(all_cells) if name not in allowed)
    script = (f"read_verilog {work}/patch.v; synth -top patch -flatten; "
              f"abc -liberty {liberty} {dont_use}; opt_clean -purge; "
              f"write_verilog -noattr -noexpr {work}/mapped.v")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            env={"PATH": "/usr/local/bin:/usr/bin:/bin", "TMPDIR": "/tmp", "TERM": "xterm"})
    if result.returncode:
        fail("mapping the patch failed:\n" + result.stderr[-2000:])
    text = Path(f"{work}/mapped.v").read_text()
    aliases = {plain(left): plain(right)
               for left, right in re.findall(rf"assign\s+({NAME})\s*=\s*({NAME}|1'b[01])\s*;", text)}
    Path(f"{work}/mapped_cells.v").write_text(re.sub(r"assign[^;]*;", "", text))
    instances, _ = read_netlist(f"{work}/mapped_cells.v")
    return instances, aliases


def evaluate_mapped(instances, aliases, cells, inputs):
    """Values of the mapped patch's nets, from values of its inputs."""
    values = dict(inputs)
    values["1'b0"], values["1'b1"] = 0, MASK
    pending = list(instances.values())
    while pending:
        waiting = []
        for instance in pending:
            cell = cells[instance.master]
            pins = {pin: instance.pins[pin] for pin in cell.inputs}
            if any(net not in values for net in pins.values()):
                waiting.append(instance)
                continue
            for pin, function in cell.outputs.items():
                values[instance.pins[pin]] = compile_function(function)(
                    {name: values[net] for name, net in pins.items()}, MASK)
        if len(waiting) == len(pending):
            fail("the mapped patch has a loop or an unread input")
        pending = waiting
    for left, right in aliases.items():
        values[left] = values[right]
    return values


# Spare cells for the mapped cells, and the edit list

def mean(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def nearest(candidates, taken, positions, anchors, extra=None, reach=None):
    """The free candidate with the least wire to the anchors, each counted as a straight line,
    among those whose taking keeps the sets' reach; extra adds a distance to some of them."""
    free = [name for name in candidates if name not in taken]
    if reach is not None:
        free = [name for name in free if reach.keeps(name, taken)]
    if not free:
        return None
    extra = extra or {}
    return min(free, key=lambda name: (sum(distance(positions[name], anchor) for anchor in anchors)
                                       + extra.get(name, 0.0), name))


def read_chains(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if line.startswith("chain "):
            current = chains[int(fields[1])] = {"clock": fields[3], "flops": []}
        elif current is not None and fields and fields[0].isdigit():
            current["flops"].append(fields[1].replace("\\", ""))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout-netlist", required=True)
    parser.add_argument("--layout-def", required=True)
    parser.add_argument("--new-netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty first, then pads")
    parser.add_argument("--scan-chains", required=True)
    parser.add_argument("--scan-clock", default="clk")
    parser.add_argument("--net-prefix", default="eco_")
    parser.add_argument("--max-fanout", type=int, default=8, help="the cell library's fanout limit")
    parser.add_argument("--cell-lef", required=True, help="the cells' LEF, for their sizes")
    parser.add_argument("--reach-um", type=float, default=250.0, help="the specification's reach of the spare sets")
    parser.add_argument("--stand-in-um", type=float, default=80.0,
                        help="distance added to a cell that stands in for another master")
    parser.add_argument("--held-layers", nargs="+", default=["Metal5", "TopMetal", "Via4", "TopVia", "via5_", "via6_"],
                        help="layer and via names that mark a net whose wires must not change")
    parser.add_argument("--work", required=True)
    parser.add_argument("--edits", required=True)
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    cells = read_liberty(arguments.liberty)
    layout = Design(arguments.layout_netlist, cells, HELD_LOW)
    new = Design(arguments.new_netlist, cells, HELD_LOW)
    positions = read_positions(arguments.layout_def)
    held = read_high_nets(arguments.layout_def, arguments.held_layers)
    print(f"eco_patch: layout {len(layout.instances)} instances, new netlist {len(new.instances)}, "
          f"{len(held)} nets with wires on the held layers")

    # Registers: changed, new and in the layout alone
    old_registers = {instance.name: (instance, cell) for instance, cell in layout.registers()}
    spares = free_spares(layout, positions)
    spare_names = {name for names in spares.values() for name in names}
    print("eco_patch: free spare cells " + ", ".join(f"{len(names)} {master}" for master, names in sorted(spares.items())))
    changed, added = [], []
    for instance, cell in new.registers():
        if instance.name not in old_registers:
            added.append(instance.name)
            continue
        old_instance, old_cell = old_registers[instance.name]
        if new.next_state(instance, cell) != layout.next_state(old_instance, old_cell):
            changed.append(instance.name)
    new_names = {instance.name for instance, _ in new.registers()}
    gone = [name for name in old_registers if name not in new_names and name not in spare_names]
    print(f"eco_patch: {len(new_names) - len(added)} registers compared, {len(changed)} changed, "
          f"{len(added)} new, {len(gone)} in the layout alone")
    for name in gone:
        print(f"eco_patch: in the layout alone and not a free spare: {name}")
    if not changed and not added:
        fail("the new netlist changes no register")

    # Changed registers: the old D repaired by one term
    pool = layout_nets(layout, held, arguments.max_fanout)
    register_outputs = [new.instances[name].pins[pin] for name in added
                        for pin, function in cells[new.instances[name].master].outputs.items()
                        if pin in new.instances[name].pins]
    rectified = {}
    for name in changed:
        instance, cell = new.instances[name], cells[new.instances[name].master]
        old_instance = layout.instances[name]
        for pin in cell.inputs:
            if pin not in (cell.clock, "D") and new.value(instance.pins[pin]) != layout.value(old_instance.pins[pin]):
                fail(f"{name}/{pin} changed: only a changed D is repaired")
        rectified[name] = rectify(layout, new, name, pool, register_outputs, positions)
        mode, old_d, literals, patterns = rectified[name]
        if old_d in held:
            fail(f"{name}: its D net {old_d} has wires on a held layer")
        term = " & ".join(("!" if inverted else "") + nets[0] for nets, inverted in literals)
        print(f"eco_patch: changed {name}: D = {old_d} {'|' if mode == 'or' else '& !'} ({term}) "
              f"on {patterns}")

    # New registers: their input cones cut where the layout has the same function
    index = signature_index(layout, pool)
    cone_targets = []
    for name in added:
        instance, cell = new.instances[name], cells[new.instances[name].master]
        if cell.next_state is None:
            fail(f"new register {name} is no flip-flop")
        for pin in cell.inputs:
            if pin != cell.clock and pin in instance.pins:
                cone_targets.append((name, pin, instance.pins[pin]))
    cone_gates, cone_inputs = cut_cone(new, index, [net for _, _, net in cone_targets], set(added))
    print(f"eco_patch: new registers: {len(cone_gates)} gates above the cut, {len(cone_inputs)} cut inputs")

    # One patch for every target, mapped onto the spare gates' masters
    outputs = changed + [net for _, _, net in cone_targets]
    ports = write_patch(work / "patch.v", rectified, cone_gates, cone_inputs, outputs, register_outputs, cells)
    gate_masters = {master for master in spares if not cells[master].sequential}
    mapped, aliases = map_patch(work, arguments.liberty[0], gate_masters, cells)
    usage = defaultdict(int)
    for instance in mapped.values():
        usage[instance.master] += 1
    print(f"eco_patch: patch of {len(mapped)} cells: " + ", ".join(f"{count} {master}" for master, count in sorted(usage.items())))

    # The mapped patch against the new netlist on random patterns
    port_values = {}
    for port, key in ports.items():
        if isinstance(key, tuple):
            port_values[port] = layout.value(key[1][0])
        else:
            port_values[port] = new.value(key)
    values = evaluate_mapped(mapped, aliases, cells, port_values)
    for index_number, target in enumerate(outputs):
        expected = new.value(new.instances[target].pins["D"]) if target in rectified else new.value(target)
        if values.get(f"out_{index_number}") != expected:
            fail(f"the mapped patch differs from the new netlist at {target}")
    print(f"eco_patch: mapped patch equals the new netlist at its {len(outputs)} outputs on {WIDTH} random patterns")

    # Layout nets behind each patch input, and what each patch net joins
    def input_nets(port):
        key = ports[port]
        return list(key[1]) if isinstance(key, tuple) else [key]

    loads = defaultdict(list)
    drivers = {}
    for instance in mapped.values():
        for pin, net in instance.pins.items():
            if pin in cells[instance.master].outputs:
                drivers[net] = instance.name
            else:
                loads[net].append((instance.name, pin))
    register_output_names = {}
    for name in added:
        for pin in cells[new.instances[name].master].outputs:
            if pin in new.instances[name].pins:
                register_output_names[new.instances[name].pins[pin]] = (name, pin)

    # Spare cells are taken only where every master keeps its reach. A cell's set is that of the tie
    # cell that holds its inputs (spare_03_gates_tie_1 is in spare_03).
    groups = {name: re.sub(r"_(flops|gates)_tie_\d+$", "", layout.driver[layout.instances[name].pins[
                  [pin for pin in cells[master].inputs if pin != cells[master].clock][0]]][0])
              for master, names in spares.items() for name in names}
    reach = Reach(arguments.layout_def, arguments.cell_lef, spares, groups, positions, arguments.reach_um, 5.0)
    print(f"eco_patch: {len(reach.members)} spare sets; before the patch the farthest core point from a "
          f"free cell of each master is " + ", ".join(f"{master} {reach.reach(master, set()):.1f} um"
                                                     for master in sorted(spares)))

    # New registers take the nearest free spare flop of their master to what they join
    place = {}
    taken = set()
    flop_of = {}
    for name in added:
        master = new.instances[name].master
        candidates = [spare for spare_master, names in spares.items() for spare in names
                      if cells[spare_master].next_state and set(cells[master].inputs) <= set(cells[spare_master].inputs)]
        joined = [positions.get(target) for target in rectified] + \
                 [positions.get(layout.driver[net][0]) for port in ports if not port.startswith("out")
                  for net in input_nets(port)[:1] if net in layout.driver]
        anchor = mean(joined)
        spare = nearest(candidates, taken, positions, [anchor], reach=reach)
        if spare is None:
            fail(f"no free spare flop for {name}")
        taken.add(spare)
        flop_of[name] = spare
        place[spare] = positions[spare]
        print(f"eco_patch: {name} takes {spare} at {positions[spare][0]:.2f}, {positions[spare][1]:.2f} um, "
              f"{distance(positions[spare], anchor):.1f} um from the logic it joins")

    # Endpoints of each patch net with a place: layout nets, registers, and cells already placed
    def endpoints(net):
        points = []
        if net in ports and not net.startswith("out"):
            for layout_net in input_nets(net)[:1]:
                if layout_net in register_output_names:
                    points.append(place[flop_of[register_output_names[layout_net][0]]])
                elif layout_net in layout.driver:
                    points.append(positions.get(layout.driver[layout_net][0]))
        if net.startswith("out_"):
            target = outputs[int(net[4:])]
            register = target if target in rectified else \
                [name for name, _, cone_net in cone_targets if cone_net == target][0]
            points.append(positions.get(register) if register in rectified else place[flop_of[register]])
        for name, _ in loads.get(net, []):
            points.append(place.get(name))
        if net in drivers:
            points.append(place.get(drivers[net]))
        return [point for point in points if point is not None]

    # Cells that may serve a mapped master, with the mapped pin on each of their inputs: the
    # master itself, an inverter from a two-input NAND or NOR or an AND-OR-invert with every input
    # on the one net, and a NOR from an AND-OR-invert with both AND inputs on one net
    alternatives = {
        "sg13g2_inv_2": [("sg13g2_inv_2", {"A": "A"}), ("sg13g2_nand2_1", {"A": "A", "B": "A"}),
                         ("sg13g2_nor2_1", {"A": "A", "B": "A"}), ("sg13g2_a21oi_1", {"A1": "A", "A2": "A", "B1": "A"})],
        "sg13g2_nor2_1": [("sg13g2_nor2_1", {"A": "A", "B": "B"}), ("sg13g2_a21oi_1", {"A1": "A", "A2": "A", "B1": "B"})],
    }
    order = sorted(mapped.values(), key=lambda instance: (len(alternatives.get(instance.master, [None])), -len(endpoints(
        instance.pins[[pin for pin in instance.pins if pin in cells[instance.master].outputs][0]]))))
    # A stand-in cell counts as farther by a fixed distance, so that the sets keep the scarce
    # masters where a cell of the mapped master is nearly as near. After the first choice of
    # every cell, each is chosen again against the places of all the others, until none moves.
    cell_of = {}
    pins_of = {}

    def choose(instance):
        place.pop(instance.name, None)
        nets = list(instance.pins.values())
        anchors = [point for net in nets for point in endpoints(net)] or [mean(list(place.values()))]
        choices = alternatives.get(instance.master, [(instance.master, {pin: pin for pin in cells[instance.master].inputs})])
        candidates = [spare for master, _ in choices for spare in spares.get(master, [])]
        extra = {spare: arguments.stand_in_um for master, _ in choices if master != instance.master
                 for spare in spares.get(master, [])}
        spare = nearest(candidates, taken, positions, anchors, extra, reach)
        if spare is None:
            fail(f"no free spare cell for {instance.master} keeps the sets' reach within {arguments.reach_um} um")
        taken.add(spare)
        moved = cell_of.get(instance.name) != spare
        cell_of[instance.name] = spare
        pins_of[instance.name] = dict(choices)[layout.instances[spare].master]
        place[instance.name] = positions[spare]
        return moved

    for instance in order:
        choose(instance)
    for round_number in range(10):
        moves = 0
        for instance in order:
            taken.discard(cell_of[instance.name])
            moves += choose(instance)
        if not moves:
            break
    print(f"eco_patch: cells chosen again in {round_number + 1} rounds, until none moved")
    print("eco_patch: after the patch the farthest core point from a free cell of each master is "
          + ", ".join(f"{master} {reach.reach(master, taken):.1f} um" for master in sorted(spares)))

    # Edit list
    def net_name(net):
        if net.startswith("out_"):
            target = outputs[int(net[4:])]
            if target not in rectified:
                target = [name for name, _, cone_net in cone_targets if cone_net == target][0]
            output = re.sub(r"\[(\d+)\]", r"_\1", new.instances[target].pins["Q"])
            return f"{arguments.net_prefix}{output}_next"
        return f"{arguments.net_prefix}patch{net}"

    added_loads = defaultdict(int)

    def take_load(layout_net):
        """One more load on a layout net, within the library's fanout limit."""
        if len(layout.loads[layout_net]) + added_loads[layout_net] >= arguments.max_fanout:
            return False
        added_loads[layout_net] += 1
        return True

    def source_net(net, near):
        """The layout net that a patch net stands for at a pin placed at near: the nearest of
        its equals that can take one more load."""
        net = aliases.get(net, net)
        if net.startswith("in_"):
            choices = input_nets(net)
            if choices[0] in register_output_names:
                return choices[0]
            for layout_net in sorted(choices, key=lambda layout_net: (
                    distance(positions.get(layout.driver[layout_net][0], near), near), layout_net)):
                if take_load(layout_net):
                    return layout_net
            fail(f"every net that {net} stands for has {arguments.max_fanout} loads: {' '.join(choices[:4])}")
        return net_name(net)

    lines = []
    created = set()
    pin_edits = []

    def connect(instance, pin, net):
        pin_edits.append(f"disconnect {instance} {pin}")
        pin_edits.append(f"connect {instance} {pin} {net}")
        if (net.startswith(arguments.net_prefix) or net in register_output_names) and net not in created:
            created.add(net)

    for instance in order:
        spare = cell_of[instance.name]
        spare_master = layout.instances[spare].master
        output_pin = [pin for pin in instance.pins if pin in cells[instance.master].outputs][0]
        output_net = instance.pins[output_pin]
        inputs = [(pin, instance.pins[mapped_pin]) for pin, mapped_pin in pins_of[instance.name].items()]
        lines.append(f"# {spare} {spare_master} at {positions[spare][0]:.2f} {positions[spare][1]:.2f} takes "
                     f"{instance.master} {' '.join(f'{pin}={net}' for pin, net in instance.pins.items())}")
        for pin, net in inputs:
            connect(spare, pin, source_net(net, positions[spare]))
        connect(spare, list(cells[spare_master].outputs)[0], net_name(output_net))
    for index_number, target in enumerate(outputs):
        if target in rectified:
            instance, pin, near = target, "D", positions[target]
        else:
            register, pin = [(name, pin) for name, pin, cone_net in cone_targets if cone_net == target][0]
            instance = flop_of[register]
            near = positions[instance]
        connect(instance, pin, source_net(f"out_{index_number}", near))
    for name, spare in flop_of.items():
        for pin in cells[new.instances[name].master].outputs:
            if pin in new.instances[name].pins:
                connect(spare, pin, new.instances[name].pins[pin])

    # New flops join the scan chain of their clock where they add the least wire
    # A chain shorter than the clock's longest takes the flop if it can, so that the shift stays
    # as long as it was
    chains = read_chains(arguments.scan_chains)
    for name, spare in flop_of.items():
        best = None
        longest = max(len(chain["flops"]) for chain in chains.values() if chain["clock"] == arguments.scan_clock)
        for number, chain in chains.items():
            if chain["clock"] != arguments.scan_clock or len(chain["flops"]) >= longest:
                continue
            flops = chain["flops"]
            for before, after in zip(flops, flops[1:]):
                enable = layout.instances[after].pins["SCE"]
                if {layout.instances[after].pins["SCD"], enable} & held or \
                        len(layout.loads[enable]) + added_loads[enable] >= arguments.max_fanout:
                    continue
                added_wire = (distance(positions[before], positions[spare]) + distance(positions[spare], positions[after])
                              - distance(positions[before], positions[after]))
                if best is None or added_wire < best[0]:
                    best = (added_wire, number, before, after)
        if best is None:
            fail(f"no scan chain on {arguments.scan_clock} for {spare}")
        _, number, before, after = best
        scan_in = layout.instances[after].pins["SCD"]
        connect(spare, "SCD", scan_in)
        take_load(layout.instances[after].pins["SCE"])
        connect(spare, "SCE", layout.instances[after].pins["SCE"])
        connect(after, "SCD", new.instances[name].pins["Q"])
        lines.append(f"chain {number} insert {spare} after {before}")
        print(f"eco_patch: {spare} joins scan chain {number} between {before} and {after}, "
              f"{best[0]:.1f} um of added wire")

    edits = [f"# Edit list of a metal-only ECO, written by scripts/eco_patch.py from {arguments.new_netlist}",
             f"# against {arguments.layout_netlist}. Lines: net NAME creates a net; disconnect INSTANCE PIN;",
             "# connect INSTANCE PIN NET; chain N insert FLOP after FLOP. Comments name what each spare takes."]
    for name in changed:
        mode, old_d, literals, patterns = rectified[name]
        term = " & ".join(("!" if inverted else "") + nets[0] for nets, inverted in literals)
        edits.append(f"# {name}: D = {old_d} {'|' if mode == 'or' else '& !'} ({term})")
    for name, spare in flop_of.items():
        edits.append(f"# {name}: {spare} {layout.instances[spare].master}")
    edits += [f"net {net}" for net in sorted(created)]
    edits += lines
    edits += pin_edits
    Path(arguments.edits).write_text("\n".join(edits) + "\n")
    print(f"eco_patch: {len(taken)} spare cells taken, {len(created)} nets created, "
          f"{len(pin_edits) // 2} pins reconnected, edit list in {arguments.edits}")


if __name__ == "__main__":
    main()
