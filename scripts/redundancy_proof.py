#!/usr/bin/env python3
"""Equivalence proofs, in Yosys and ABC, of the faults that the ATPG classes redundant."""

import argparse
import concurrent.futures
import fcntl
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

HELD = {"test_mode": "1'b1", "mbist_en": "1'b0"}
CAPTURE = {"scan_en": "1'b0", "rst_n": "1'b1"}
CLOCKS = ("clk", "cmd_clk", "spi_sclk")
FLOPS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")
CLOCK_GATE = "sg13g2_slgcp_1"
FLOP_NEXT_STATE = "(SCE*SCD)+(SCE'*D)"
FLOP_CLEAR = "RESET_B'"
STUCK_VALUE = {"sa0": 0, "sa1": 1, "str": 0, "stf": 1}

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+)"
                   r"|(\d+)|([()\[\]{}.,;:=#])", re.S)


# Netlist reading

def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"netlist: unreadable text at offset {position}: {text[position:position + 40]!r}")
        if match.lastindex:
            tokens.append((match.group(match.lastindex), match.start(), match.end()))
        position = match.end()
    return tokens


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, text):
        self.text = text
        self.instances = {}
        self.cell_spans = {}
        self.inputs = []
        self.outputs = []
        self.header_end = None
        self.end = None
        self._parse(tokenize(self.text))

    def _parse(self, tokens):
        index = 0

        def take(expected=None):
            nonlocal index
            token = tokens[index]
            if expected is not None and token[0] != expected:
                raise ValueError(f"netlist: expected {expected!r} at offset {token[1]}, found {token[0]!r}")
            index += 1
            return token

        def expression():
            # A net, a bit of a bus, a constant or a concatenation: returns its net names and span
            start = tokens[index][1]
            if tokens[index][0] == "{":
                take("{")
                nets = []
                while True:
                    nets += expression()[0]
                    if take()[0] == "}":
                        break
                return nets, (start, tokens[index - 1][2])
            name = take()[0]
            if index < len(tokens) and tokens[index][0] == "[":
                take("[")
                bit = take()[0]
                take("]")
                name = f"{net_name(name)}[{bit}]"
            return [net_name(name)], (start, tokens[index - 1][2])

        take("module")
        take()
        while take()[0] != ";":
            pass
        self.header_end = tokens[index - 1][2]
        widths = {}
        while tokens[index][0] != "endmodule":
            keyword = tokens[index][0]
            if keyword in ("input", "output", "inout", "wire"):
                take()
                width = None
                if tokens[index][0] == "[":
                    take("[")
                    high = int(take()[0])
                    take(":")
                    low = int(take()[0])
                    take("]")
                    width = (high, low)
                while True:
                    name = net_name(take()[0])
                    widths[name] = width
                    if keyword == "input":
                        self.inputs.append(name)
                    elif keyword == "output":
                        self.outputs.append(name)
                    if take()[0] == ";":
                        break
            elif keyword == "assign":
                raise ValueError(f"netlist: assign statement at offset {tokens[index][1]} is not supported")
            else:
                cell, cell_start, cell_end = take()
                name = net_name(take()[0])
                self.cell_spans[name] = (cell_start, cell_end)
                take("(")
                pins = {}
                while tokens[index][0] != ")":
                    take(".")
                    pin = take()[0]
                    take("(")
                    if tokens[index][0] == ")":
                        pins[pin] = ([], None)
                    else:
                        pins[pin] = expression()
                    take(")")
                    if tokens[index][0] == ",":
                        take(",")
                take(")")
                take(";")
                if name in self.instances:
                    raise ValueError(f"netlist: instance {name} given twice")
                self.instances[name] = (cell, pins)
        self.end = tokens[index][1]
        self.widths = widths
        if index + 1 < len(tokens):
            raise ValueError("netlist: text after the first module, which must be the only one")


# Cell library

def liberty_groups(path):
    """Cell name to its pins' directions and its ff group, from a Liberty file."""
    text = pathlib.Path(path).read_text()
    cells = {}
    stack = []
    cell = None
    for match in re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*"?([^";]*)"?\s*;', text):
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip().strip('"')
            stack.append((kind, name))
            if kind == "cell" and len(stack) == 2:
                cell = cells.setdefault(name, {"pins": {}, "ff": {}})
        elif match.group(0) == "}":
            stack.pop()
        elif cell is not None and len(stack) >= 3 and stack[1][0] == "cell":
            inner = [kind for kind, _ in stack[2:]]
            if inner == ["pin"] and match.group(3) == "direction":
                cell["pins"][stack[2][1]] = match.group(4).strip()
            elif inner == ["ff"]:
                cell["ff"][match.group(3)] = match.group(4).strip()
    return cells


def sram_ports(path):
    """Port declarations of a macro from the kit's Verilog model."""
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)\s*;",
                             pathlib.Path(path).read_text(), re.M):
        width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
        ports.append((match.group(1), match.group(5), width))
    return ports


# Proof model

def frame_cells(macros, sram_dir):
    """Capture-frame models of the cells that the Liberty functions do not give."""
    lines = ["// Capture-frame models written by scripts/redundancy_proof.py", ""]
    for flop in FLOPS:
        lines += [
            f"module {flop} (Q, CLK, D, RESET_B, SCD, SCE);",
            "  output Q;",
            "  input CLK, D, RESET_B, SCD, SCE;",
            "  wire proof_load;",
            "  (* keep *) wire proof_next;",
            "  assign Q = RESET_B & proof_load;",
            "  assign proof_next = RESET_B & (CLK ? (SCE ? SCD : D) : proof_load);",
            "endmodule", ""]
    # A flop outside the chains can be neither loaded nor unloaded, so only its output is kept
    lines += [
        "module proof_unscanned_flop (Q, CLK, D, RESET_B, SCD, SCE);",
        "  output Q;",
        "  input CLK, D, RESET_B, SCD, SCE;",
        "  wire proof_load;",
        "  assign Q = RESET_B & proof_load;",
        "endmodule", "",
        "module proof_clock_inverter (Y, A);",
        "  output Y;",
        "  input A;",
        "  assign Y = A;",
        "endmodule", "",
        f"module {CLOCK_GATE} (GCLK, GATE, CLK, SCE);",
        "  output GCLK;",
        "  input GATE, CLK, SCE;",
        "  assign GCLK = CLK & (GATE | SCE);",
        "endmodule", ""]
    for macro in sorted(macros):
        ports = sram_ports(sram_dir / f"{macro}.v")
        if not ports:
            raise ValueError(f"no port list for macro {macro} in {sram_dir}")
        declarations = [f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};"
                        for direction, name, width in ports]
        loads = []
        for direction, name, width in ports:
            if direction == "output":
                loads += [f"  wire [{width - 1}:0] proof_load_{name};", f"  assign {name} = proof_load_{name};"]
        lines += [f"module {macro} ({', '.join(name for _, name, _ in ports)});"] + declarations + loads
        lines += ["endmodule", ""]
    return "\n".join(lines)


def frame_top(netlist, transition=False):
    """The chip in one frame: held pins tied, every clock at its edge, scan_en and rst_n left free. For the
    two-frame transition proof scan_en and rst_n are tied at their capture values and the clocks are left as
    inputs, since each domain pulses alone."""
    tied = dict(HELD, **CAPTURE) if transition else HELD
    ports, connections = [], []
    for name in netlist.inputs + netlist.outputs:
        width = netlist.widths.get(name)
        if name in tied:
            connections.append(f".{name}({tied[name]})")
            continue
        if name in CLOCKS and not transition:
            connections.append(f".{name}(1'b1)")
            continue
        direction = "input" if name in netlist.inputs else "output"
        ports.append(f"  {direction} {f'[{width[0]}:{width[1]}] ' if width else ''}{name}")
        connections.append(f".{name}({name})")
    missing = [name for name in list(HELD) + list(CAPTURE) + list(CLOCKS) if name not in netlist.inputs]
    if missing:
        raise ValueError(f"netlist has no input {', '.join(missing)}")
    return ("module proof_frame (\n" + ",\n".join(ports) + ");\n"
            "  amasya_chip chip (" + ", ".join(connections) + ");\nendmodule\n")


def clock_nets(netlist, liberty):
    """Nets that carry a clock edge, traced from the clock pads, and the inverters among them."""
    sinks = {}
    for name, (cell, pins) in netlist.instances.items():
        directions = liberty.get(cell, {}).get("pins", {})
        for pin, (nets, _) in pins.items():
            if directions.get(pin) != "output":
                for net in nets:
                    sinks.setdefault(net, []).append((name, pin))
    pads = [name for name, (cell, pins) in netlist.instances.items()
            if cell == "sg13g2_IOPadIn" and pins.get("pad", ([None], None))[0][0] in CLOCKS]
    if len(pads) != len(CLOCKS):
        raise ValueError(f"found {len(pads)} clock pads, expected {len(CLOCKS)}")
    pending = [(netlist.instances[pad][1]["p2c"][0][0], 0) for pad in pads]
    parity = {}
    inverters = set()
    while pending:
        net, inverted = pending.pop()
        if net in parity:
            if parity[net] != inverted:
                raise ValueError(f"clock net {net} is reached both inverted and not")
            continue
        parity[net] = inverted
        for name, pin in sinks.get(net, []):
            cell, pins = netlist.instances[name]
            if cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")) and pin == "A":
                pending += [(out, inverted) for out in pins.get("X", ([], None))[0]]
            elif cell.startswith("sg13g2_inv_") and pin == "A":
                inverters.add(name)
                pending += [(out, 1 - inverted) for out in pins.get("Y", ([], None))[0]]
            elif cell.startswith("RM_IHPSG13_"):
                continue
            elif (cell == CLOCK_GATE and pin == "CLK") or (cell in FLOPS and pin == "CLK") or \
                    cell in ("sg13g2_IOPadOut16mA", "sg13g2_IOPadOut30mA"):
                # The frame takes every edge as rising, so a falling one here would be mistaken
                if inverted:
                    raise ValueError(f"{cell} {name} pin {pin} is clocked through an odd number of inverters")
                if cell == CLOCK_GATE:
                    pending += [(out, 0) for out in pins["GCLK"][0]]
            else:
                # A clock into logic would need its value before and after the edge
                raise ValueError(f"clock net {net} reaches {cell} {name} pin {pin}, which the frame cannot model")
    return set(parity), inverters


def retype(netlist, types):
    """Netlist text with the given instances changed to other cell types."""
    text = netlist.text
    pieces = []
    position = 0
    for (start, end), cell in sorted((netlist.cell_spans[name], cell) for name, cell in types.items()):
        pieces += [text[position:start], cell]
        position = end
    return "".join(pieces) + text[position:]


def read_chains(path, netlist):
    """Flops of the chain list, checked against the netlist."""
    flops = set()
    chain = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            if chain and chain[1] != chain[2]:
                raise ValueError(f"{path}: chain {chain[0]} lists {chain[2]} flops, not {chain[1]}")
            chain = [fields[1], int(fields[fields.index("length") + 1]), 0]
            continue
        if chain is None or len(fields) != 2 or int(fields[0]) != chain[2]:
            raise ValueError(f"{path}:{number}: unreadable chain line")
        name = fields[1].replace("\\[", "[").replace("\\]", "]")
        if netlist.instances.get(name, ("",))[0] not in FLOPS or name in flops:
            raise ValueError(f"{path}:{number}: {name} is no scan flop of the netlist, or is listed twice")
        flops.add(name)
        chain[2] += 1
    if chain is None or chain[1] != chain[2]:
        raise ValueError(f"{path}: no chains, or the last one is short")
    return flops


def site_pin(netlist, liberty, instance, pin):
    """Net, text span and direction of a fault site."""
    cell, pins = netlist.instances[instance]
    if pin not in pins:
        raise ValueError(f"{instance} ({cell}) has no connected pin {pin}")
    nets, span = pins[pin]
    if len(nets) != 1 or span is None:
        raise ValueError(f"{instance} pin {pin} is not a single net")
    direction = liberty.get(cell, {}).get("pins", {}).get(pin)
    if direction not in ("input", "output"):
        raise ValueError(f"{cell} pin {pin} has no direction in the Liberty")
    return nets[0], span, direction


def plant(netlist, liberty, instance, pin, value, clocks):
    """Netlist text with one pin tied to its stuck value."""
    net, span, direction = site_pin(netlist, liberty, instance, pin)

    # A clock pin held at either value gives no edge, so both stuck values plant a 0
    note = ""
    if net in clocks:
        value = 0
        note = "clock net, planted as no edge"
    constant = f"1'b{value}"
    text = netlist.text
    original = text[span[0]:span[1]]
    if direction == "input":
        planted = text[:span[0]] + constant + text[span[1]:]
        return planted, note
    body = text[:span[0]] + "proof_cut" + text[span[1]:netlist.end]
    planted = (text[:netlist.header_end] + "\n wire proof_cut;" + body[netlist.header_end:]
               + f" assign {original} = {constant};\n" + text[netlist.end:])
    return planted, note


def plant_site(netlist, liberty, instance, pin, clocks):
    """Netlist text with one pin cut: the value that the site should have leaves on proof_site_out, and the
    site takes proof_site_in, which the two-frame model ties to the good value or to the stuck one."""
    net, span, direction = site_pin(netlist, liberty, instance, pin)
    if net in clocks:
        raise ValueError(f"{instance} pin {pin} is on the clock net {net}, which is no transition site")
    text = netlist.text
    original = text[span[0]:span[1]]
    driven, driver = ("proof_site_in", original) if direction == "input" else ("proof_site_out", "proof_site_in")
    body = text[:span[0]] + driven + text[span[1]:netlist.end]
    target = "proof_site_out" if direction == "input" else original
    return (text[:netlist.header_end] + "\n wire proof_site_in;\n (* keep *) wire proof_site_out;"
            + body[netlist.header_end:] + f" assign {target} = {driver} ;\n" + text[netlist.end:])


YOSYS_READ = """read_verilog -sv {cells}
read_liberty -ignore_redef -ignore_miss_func {liberty}
read_liberty -ignore_redef -ignore_miss_func {io_liberty}
read_verilog {netlist}
read_verilog {top}
hierarchy -check -top proof_frame
flatten
"""

YOSYS_MODEL = YOSYS_READ + """expose -input w:*.proof_load w:*.proof_load_*
expose w:*.proof_next
setundef -undriven -expose
opt_clean -purge
check -assert
"""

YOSYS_GOOD = YOSYS_MODEL + """rename proof_frame gold
write_rtlil {out}
"""

YOSYS_MITER = YOSYS_MODEL + """rename proof_frame gate
read_rtlil {good}
miter -equiv -flatten -make_outcmp gold gate miter
hierarchy -top miter
techmap
aigmap
opt_clean
write_aiger -map {folder}/frames.map {folder}/frames.aig
write_aiger -ascii {folder}/frames.aag
{capture}write_aiger -map {folder}/capture.map {folder}/capture.aig
write_aiger -ascii {folder}/capture.aag
"""


YOSYS_SITE = YOSYS_READ + """expose -input w:*.proof_load w:*.proof_load_* w:*.proof_site_in
expose w:*.proof_next w:*.proof_site_out
setundef -undriven -expose
opt_clean -purge
check -assert
techmap
aigmap
opt_clean
write_aiger -ascii -map {folder}/site.map {folder}/site.aag
"""


def check_ports(rtlil, netlist, macro_outputs):
    """Counts of the good model's pseudo inputs and observation points, against the netlist."""
    ports = {"input": 0, "output": 0}
    loads = nexts = 0
    for match in re.finditer(r"^\s*wire (?:width (\d+) )?(input|output) \d+ (\S+)$", rtlil, re.M):
        width = int(match.group(1) or 1)
        ports[match.group(2)] += width
        loads += width * (match.group(2) == "input" and ".proof_load" in match.group(3))
        nexts += width * (match.group(2) == "output" and match.group(3).endswith(".proof_next"))
    flops = sum(cell in FLOPS for cell, _ in netlist.instances.values())
    unscanned = sum(cell == "proof_unscanned_flop" for cell, _ in netlist.instances.values())
    expected = flops + unscanned + sum(macro_outputs[cell] for cell, _ in netlist.instances.values()
                                       if cell in macro_outputs)
    if nexts != flops or loads != expected:
        raise ValueError(f"good model has {nexts} next states for {flops} flops in chains and {loads} loaded bits "
                         f"for {expected}")
    return ports, flops, unscanned, loads


def run_logged(command, log, timeout):
    env = dict(os.environ, TMPDIR="/tmp", YOSYS_MAX_THREADS="1")
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, env=env)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
    return code, time.monotonic() - start


def read_map(map_path):
    names = {"input": {}, "output": {}}
    for line in pathlib.Path(map_path).read_text().splitlines():
        kind, index, bit, name = line.split()
        if kind in names:
            names[kind][int(index)] = f"{name}[{bit}]" if bit != "0" else name
    return names


def differences(folder, name):
    """Observation points that differ under ABC's counterexample, by simulation of the miter, and the
    values that it gives the capture pins."""
    assignment = read_cex(folder / "cex.txt")
    lines = (folder / f"{name}.aag").read_text().splitlines()
    _, _, inputs, latches, outputs, ands = lines[0].split()
    inputs, latches, outputs, ands = int(inputs), int(latches), int(outputs), int(ands)
    if latches:
        raise ValueError("the miter has latches")
    value = {0: 0}
    for index in range(inputs):
        value[int(lines[1 + index]) // 2] = assignment.get(index, 0)
    output_literals = [int(line) for line in lines[1 + inputs:1 + inputs + outputs]]
    for line in lines[1 + inputs + outputs:1 + inputs + outputs + ands]:
        left, first, second = map(int, line.split())
        value[left // 2] = (value[first // 2] ^ (first & 1)) & (value[second // 2] ^ (second & 1))
    names = read_map(folder / f"{name}.map")

    # The map leaves out outputs that Yosys reduced to a constant
    results = {names["output"].get(index, f"cmp_output {index}"): value[literal // 2] ^ (literal & 1)
               for index, literal in enumerate(output_literals)}
    if results.get("trigger") != 1:
        raise ValueError("the counterexample does not raise the miter's trigger")
    points = sorted(name[len("cmp_"):] for name, equal in results.items() if name.startswith("cmp_") and not equal)
    pins = {names["input"][index][len("in_"):]: assignment.get(index, 0) for index in names["input"]
            if names["input"][index][len("in_"):] in CAPTURE}
    return points, pins


def abc_proof(folder, name, timeout, confirm=True):
    """ABC on one miter: proved, different (with the points and pins, if confirm asks for them) or undecided
    (with the reason). A miter that iprove leaves undecided goes to dsat, which has no conflict limit."""
    start = time.monotonic()
    for engine in ("iprove", "dsat"):
        log = folder / f"abc_{name}_{engine}.log"
        (folder / "cex.txt").unlink(missing_ok=True)
        abc = (f"read_aiger {folder / (name + '.aig')}; cone -O 0 -R 1 -a; strash; {engine}; "
               f"write_cex -n {folder / 'cex.txt'}")
        remaining = max(1, int(timeout - (time.monotonic() - start)))
        code, _ = run_logged(["yosys-abc", "-c", abc], log, remaining)
        seconds = time.monotonic() - start
        text = log.read_text() if log.exists() else ""
        if code is None:
            return "undecided", f"time limit of {timeout} s in {engine}", seconds
        if code != 0:
            return "undecided", f"{engine} exit {code}", seconds
        if re.search(r"^UNSATISFIABLE", text, re.M):
            return "proved", None, seconds
        if re.search(r"^SATISFIABLE", text, re.M):
            if not confirm:
                return "different", None, seconds
            try:
                return "different", differences(folder, name), seconds
            except (OSError, ValueError, KeyError) as error:
                return "undecided", f"counterexample not confirmed: {error}", seconds
        if not re.search(r"^UNDECIDED", text, re.M):
            return "undecided", f"no verdict in the {engine} log", seconds
    return "undecided", "both engines undecided", time.monotonic() - start


# Two-frame transition proof

class Aig:
    """An ASCII AIGER file from Yosys with its port map."""

    def __init__(self, path, map_path):
        lines = pathlib.Path(path).read_text().splitlines()
        header = lines[0].split()
        if header[0] != "aag" or header[3] != "0":
            raise ValueError(f"{path}: not a combinational ASCII AIGER file")
        inputs, outputs, ands = int(header[2]), int(header[4]), int(header[5])
        self.inputs = [int(line) >> 1 for line in lines[1:1 + inputs]]
        self.outputs = [int(line) for line in lines[1 + inputs:1 + inputs + outputs]]
        self.ands = {}
        for line in lines[1 + inputs + outputs:1 + inputs + outputs + ands]:
            left, first, second = map(int, line.split())
            self.ands[left >> 1] = (first, second)
        names = read_map(map_path)
        self.input_names = [names["input"].get(index, f"input {index}") for index in range(inputs)]
        self.output_names = [names["output"].get(index, f"output {index}") for index in range(outputs)]

    def fanout_closure(self, variable):
        """AND variables that depend on the given variable."""
        fanout = {}
        for left, pair in self.ands.items():
            for literal in pair:
                fanout.setdefault(literal >> 1, []).append(left)
        reached = set()
        pending = [variable]
        while pending:
            for left in fanout.get(pending.pop(), []):
                if left not in reached:
                    reached.add(left)
                    pending.append(left)
        return reached

    def support(self, literals):
        """Input variables in the cone of the given literals."""
        seen = set()
        found = set()
        pending = [literal >> 1 for literal in literals]
        while pending:
            variable = pending.pop()
            if variable in seen or variable == 0:
                continue
            seen.add(variable)
            if variable in self.ands:
                pending += [literal >> 1 for literal in self.ands[variable]]
            else:
                found.add(variable)
        return found


class Builder:
    """A new AIG with constant folding and structural hashing. Node 0 is false, and every node is made after
    its fanins, so creation order is a topological order."""

    def __init__(self):
        self.nodes = [None]
        self.names = {}
        self.table = {}

    def input(self, name):
        self.nodes.append(None)
        self.names[len(self.nodes) - 1] = name
        return 2 * (len(self.nodes) - 1)

    def conjunction(self, first, second):
        first, second = min(first, second), max(first, second)
        if first == 0 or first == second ^ 1:
            return 0
        if first == 1 or first == second:
            return second
        key = (first, second)
        if key not in self.table:
            self.nodes.append(key)
            self.table[key] = 2 * (len(self.nodes) - 1)
        return self.table[key]

    def disjunction(self, first, second):
        return self.conjunction(first ^ 1, second ^ 1) ^ 1

    def difference(self, first, second):
        return self.disjunction(self.conjunction(first, second ^ 1), self.conjunction(first ^ 1, second))

    def copy(self, aig, memo, roots, keep=None):
        """Builder literals of the AIG literals in roots. memo maps AIG variables to builder literals and
        holds every input needed. keep, if given, answers for AIG variables outside its set."""
        pending = [literal >> 1 for literal in roots]
        while pending:
            variable = pending[-1]
            if variable in memo or variable == 0:
                pending.pop()
                continue
            if keep is not None and variable not in keep[0]:
                memo[variable] = keep[1][variable]
                pending.pop()
                continue
            if variable not in aig.ands:
                raise ValueError(f"AIG input {variable} has no value in this frame")
            first, second = aig.ands[variable]
            missing = [literal >> 1 for literal in (first, second) if literal >> 1 not in memo and literal > 1]
            if missing:
                pending += missing
                continue
            pending.pop()
            memo[variable] = self.conjunction(self.literal(memo, first), self.literal(memo, second))
        return [self.literal(memo, literal) for literal in roots]

    @staticmethod
    def literal(memo, literal):
        return literal & 1 if literal < 2 else memo[literal >> 1] ^ (literal & 1)

    def evaluate(self, values):
        """Node values from input values (0, 1 or None for unknown), three-valued."""
        result = [0]
        for index, node in enumerate(self.nodes[1:], 1):
            if node is None:
                result.append(values.get(self.names[index]))
                continue
            first, second = (None if result[literal >> 1] is None else result[literal >> 1] ^ (literal & 1)
                             for literal in node)
            result.append(0 if 0 in (first, second) else None if None in (first, second) else 1)
        return result

    def write(self, path, output):
        """Binary AIGER with one output: inputs first, then the ANDs in creation order."""
        inputs = sorted(self.names)
        gates = [index for index, node in enumerate(self.nodes) if node is not None]
        number = {0: 0}
        for index in inputs + gates:
            number[index] = len(number)

        def renamed(literal):
            return 2 * number[literal >> 1] + (literal & 1)

        body = bytearray()
        for index in gates:
            left = 2 * number[index]
            first, second = sorted((renamed(literal) for literal in self.nodes[index]), reverse=True)
            for delta in (left - first, first - second):
                while delta >= 0x80:
                    body.append(delta & 0x7F | 0x80)
                    delta >>= 7
                body.append(delta)
        header = f"aig {len(number) - 1} {len(inputs)} 0 1 {len(gates)}\n{renamed(output)}\n"
        pathlib.Path(path).write_bytes(header.encode() + bytes(body))
        return [self.names[index] for index in inputs]


def site_model(aig, chained, ports):
    """Roles of the site model's ports: the chip's inputs (constant across both frames), the scan flops' loads
    and next states, the inputs that are free in every frame (macro outputs, flops outside the chains,
    undriven nets) and the site's cut."""
    roles = {"pins": {}, "loads": {}, "free": [], "nexts": {}}
    for index, name in enumerate(aig.input_names):
        variable = aig.inputs[index]
        base = name.split("[")[0]
        if name.endswith(".proof_site_in"):
            roles["site_in"] = variable
        elif name.endswith(".proof_load") and name[len("chip."):-len(".proof_load")] in chained:
            roles["loads"][name[len("chip."):-len(".proof_load")]] = variable
        elif "." in base or base not in ports:
            roles["free"].append((name, variable))
        else:
            roles["pins"][name] = variable
    for index, name in enumerate(aig.output_names):
        if name.endswith(".proof_site_out"):
            roles["site_out"] = aig.outputs[index]
        elif name.endswith(".proof_next"):
            roles["nexts"][name[len("chip."):-len(".proof_next")]] = aig.outputs[index]
    if "site_in" not in roles or "site_out" not in roles:
        raise ValueError("the site model has no proof_site_in or proof_site_out")
    if set(roles["loads"]) != set(chained) or set(roles["nexts"]) != set(chained):
        raise ValueError(f"the site model has {len(roles['loads'])} loads and {len(roles['nexts'])} next states "
                         f"for {len(chained)} flops in chains")
    return roles


def two_frames(aig, roles, domain, value):
    """The miter of one domain: launch and capture edges of its clock, the other clocks still. Returns the
    builder, the trigger literal, the compared flops with their good and faulty literals, and the literal of
    the launch condition."""
    builder = Builder()
    pins = {}
    for name, variable in roles["pins"].items():
        if name in CLOCKS:
            pins[variable] = int(name == domain)
        else:
            pins[variable] = builder.input(("pin", name))

    # Capture: the next states that the site can reach, and the site itself
    affected = aig.fanout_closure(roles["site_in"])
    compared = {flop: literal for flop, literal in roles["nexts"].items() if literal >> 1 in affected}
    roots = list(compared.values()) + [roles["site_out"]]
    loads = {variable: flop for flop, variable in roles["loads"].items()}
    launched = [loads[variable] for variable in aig.support(roots) if variable in loads]

    # Launch: the loaded state and the first set of free inputs
    first = dict(pins)
    for flop, variable in roles["loads"].items():
        first[variable] = builder.input(("load", flop))
    for name, variable in roles["free"]:
        first[variable] = builder.input(("free 1", name))
    site_1, = builder.copy(aig, first, [roles["site_out"]])
    first[roles["site_in"]] = site_1
    states = dict(zip(launched, builder.copy(aig, first, [roles["nexts"][flop] for flop in launched])))

    # Capture, good and with the site stuck at its initial value
    second = dict(pins)
    for flop, variable in roles["loads"].items():
        if flop in states:
            second[variable] = states[flop]
    for name, variable in roles["free"]:
        second[variable] = builder.input(("free 2", name))
    site_2, = builder.copy(aig, second, [roles["site_out"]])
    second[roles["site_in"]] = site_2
    good = builder.copy(aig, second, list(compared.values()))
    faulty_memo = {roles["site_in"]: value}
    faulty = builder.copy(aig, faulty_memo, list(compared.values()), keep=(affected, second))

    points = {}
    seen = 0
    for flop, good_literal, faulty_literal in zip(compared, good, faulty):
        term = builder.difference(good_literal, faulty_literal)
        if term:
            points[flop] = (good_literal, faulty_literal)
            seen = builder.disjunction(seen, term)
    launch = builder.conjunction(site_1 ^ (1 - value), site_2 ^ value)
    return builder, builder.conjunction(launch, seen), points, launch


def transition_proof(folder, aig, roles, value, timeout):
    """Each domain in turn: proved, different (with the domain, the differing flops and whether the test holds
    with the free inputs unknown) or undecided. A fault is redundant only if no domain detects it."""
    start = time.monotonic()
    notes = []
    for domain in CLOCKS:
        builder, trigger, points, launch = two_frames(aig, roles, domain, value)
        if trigger == 0:
            notes.append(f"site fixed across the {domain} edges" if launch == 0 else
                         f"no difference at a {domain} flop")
            continue
        name = f"transition_{domain}"
        inputs = builder.write(folder / f"{name}.aig", trigger)
        remaining = max(1, int(timeout - (time.monotonic() - start)))
        verdict, reason, _ = abc_proof(folder, name, remaining, confirm=False)
        if verdict == "proved":
            notes.append(f"{domain} proved")
            continue
        if verdict != "different":
            return "undecided", f"{domain}: {reason}", None, time.monotonic() - start
        assignment = read_cex(folder / "cex.txt")
        values = {node: assignment.get(index, 0) for index, node in enumerate(inputs)}
        result = builder.evaluate(values)
        if result[trigger >> 1] ^ (trigger & 1) != 1:
            return "undecided", f"{domain}: counterexample not confirmed", None, time.monotonic() - start
        differing = sorted(flop for flop, (good, bad) in points.items()
                           if result[good >> 1] ^ (good & 1) != result[bad >> 1] ^ (bad & 1))
        unknown = builder.evaluate({node: bit for node, bit in values.items() if node[0] == "pin"
                                    or node[0] == "load"})
        robust = unknown[trigger >> 1] is not None and unknown[trigger >> 1] ^ (trigger & 1) == 1
        shown = ", ".join(differing[:3]) + (f" and {len(differing) - 3} more" if len(differing) > 3 else "")
        detail = (f"difference after the {domain} launch and capture at {shown}, "
                  + ("a test with the macro outputs unknown" if robust else "only with the macro outputs free"))
        return "different", detail, domain if robust else f"{domain}+macros", time.monotonic() - start
    return "proved", "; ".join(notes), None, time.monotonic() - start


def read_cex(path):
    assignment = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.fullmatch(r"pi(\d+)@0=([01])", line.strip())
        if match:
            assignment[int(match.group(1))] = int(match.group(2))
    return assignment


def build(script, folder, args, start, record):
    """Yosys on one fault's script; False, with the record made undecided, if it fails."""
    (folder / "model.ys").write_text(script)
    code, record["model_seconds"] = run_logged(["yosys", "-q", "-s", str(folder / "model.ys")],
                                               folder / "yosys.log", args.timeout)
    if code == 0:
        (folder / "planted.v").unlink()
        return True
    reason = "time limit" if code is None else f"yosys exit {code}"
    record.update(verdict="undecided", detail=f"model not built ({reason}), see {folder / 'yosys.log'}",
                  seconds=time.monotonic() - start)
    return False


def prove(fault, args, netlist, liberty, clocks, good, work, cells, chained):
    """One fault: plant it, build its model and run ABC on it. Returns a result record."""
    record = dict(fault, note="", detail="", seconds=0.0, model_seconds=0.0, proof_seconds=0.0)
    if cells.get(fault["instance"]) != fault["cell"]:
        record.update(verdict="undecided", detail=f"the netlist has {cells.get(fault['instance'], 'no instance')} "
                                                  f"for {fault['instance']}, the fault list {fault['cell']}")
        return record
    folder = work / f"{fault['model']}_{fault['id']}"
    folder.mkdir()
    start = time.monotonic()
    if fault["model"] in ("str", "stf"):
        prove_transition(fault, args, netlist, liberty, clocks, work, chained, folder, start, record)
    else:
        prove_stuck(fault, args, netlist, liberty, clocks, good, work, folder, start, record)
    record["seconds"] = time.monotonic() - start
    if record["verdict"] == "proved":
        for path in folder.glob("*.a[ai]g"):
            path.unlink()
    return record


def prove_transition(fault, args, netlist, liberty, clocks, work, chained, folder, start, record):
    try:
        planted = plant_site(netlist, liberty, fault["instance"], fault["pin"], clocks)
    except ValueError as error:
        record.update(verdict="undecided", detail=str(error))
        return
    (folder / "planted.v").write_text(planted)
    script = YOSYS_SITE.format(cells=work / "frame_cells.v", liberty=args.liberty, io_liberty=args.io_liberty,
                               netlist=folder / "planted.v", top=work / "transition_top.v", folder=folder)
    if not build(script, folder, args, start, record):
        return
    try:
        aig = Aig(folder / "site.aag", folder / "site.map")
        roles = site_model(aig, chained, set(netlist.inputs))
    except (OSError, ValueError) as error:
        record.update(verdict="undecided", detail=f"site model: {error}")
        return
    remaining = max(1, int(args.timeout - (time.monotonic() - start)))
    verdict, detail, frame, record["proof_seconds"] = transition_proof(folder, aig, roles,
                                                                       STUCK_VALUE[fault["model"]], remaining)
    record.update(verdict=verdict, detail=detail)
    if frame:
        record["frame"] = frame
    if verdict == "proved":
        (folder / "site.aag").unlink()


def prove_stuck(fault, args, netlist, liberty, clocks, good, work, folder, start, record):
    try:
        planted, record["note"] = plant(netlist, liberty, fault["instance"], fault["pin"],
                                        STUCK_VALUE[fault["model"]], clocks)
    except ValueError as error:
        record.update(verdict="undecided", detail=str(error))
        return
    (folder / "planted.v").write_text(planted)
    capture = "".join(f"delete -port miter/in_{pin}\nconnect -set in_{pin} {value}\n"
                      for pin, value in CAPTURE.items())
    script = YOSYS_MITER.format(cells=work / "frame_cells.v", liberty=args.liberty, io_liberty=args.io_liberty,
                                netlist=folder / "planted.v", top=work / "frame_top.v", good=good,
                                folder=folder, capture=capture)
    if not build(script, folder, args, start, record):
        return

    # The capture frame first, then the same with scan_en and rst_n free, which adds the shift and reset frames
    # of the chain test and the reset pattern
    for name in ("capture", "frames"):
        remaining = max(1, int(args.timeout - (time.monotonic() - start)))
        verdict, detail, seconds = abc_proof(folder, name, remaining)
        record["proof_seconds"] += seconds
        record["verdict"] = verdict
        if verdict == "different":
            points, pins = detail
            shown = ", ".join(points[:3]) + (f" and {len(points) - 3} more" if len(points) > 3 else "")
            frame = "capture" if name == "capture" else "scan_en " + str(pins.get("scan_en")) + \
                ", rst_n " + str(pins.get("rst_n"))
            record["frame"] = name
            record["detail"] = f"difference in the {frame} frame at {shown}"
        elif verdict == "undecided":
            record["detail"] = f"{'capture frame' if name == 'capture' else 'shift and reset frames'}: {detail}"
        if verdict != "proved":
            break


# Faults

def read_faults(path):
    """Faults of an ATPG list, each with the count of the equivalent faults that it stands for."""
    faults = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        if fields[0] == "=":
            if len(fields) != 5 or fields[1] not in faults or fields[2] not in STUCK_VALUE:
                raise ValueError(f"{path}:{number}: unreadable equivalent fault")
            faults[fields[1]]["members"] += 1
            continue
        if len(fields) != 8:
            raise ValueError(f"{path}:{number}: expected 8 fields, found {len(fields)}")
        if fields[1] not in STUCK_VALUE or fields[0] in faults:
            raise ValueError(f"{path}:{number}: unknown fault model {fields[1]}, or id {fields[0]} given twice")
        faults[fields[0]] = dict(zip(("id", "model", "instance", "pin", "class", "pattern", "domain", "cell"),
                                     fields), members=0)
    return list(faults.values())


def main():
    try:
        return run()
    except (OSError, ValueError, KeyError) as error:
        print(f"{type(error).__name__}: {error}")
        print("REDUNDANCY PROOF FAIL: no proof run")
        return 2


def hold_folder(out):
    """The output folder's lock, held until the process ends, or None where another proof holds it."""
    lock = open(out / "redundancy.lock", "a+")
    try:
        fcntl.flock(lock, fcntl.LOCK_EX | fcntl.LOCK_NB)
    except BlockingIOError:
        lock.seek(0)
        holder = lock.read().strip() or "unknown"
        print(f"{out} is held by a running proof (process {holder}), so this one does not start")
        print("REDUNDANCY PROOF FAIL: folder in use")
        return None
    lock.truncate(0)
    lock.write(f"{os.getpid()}\n")
    lock.flush()
    return lock


def run():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list")
    parser.add_argument("--liberty", required=True, help="standard cells")
    parser.add_argument("--io-liberty", required=True, help="pad cells")
    parser.add_argument("--sram-verilog", required=True, help="folder of the kit's SRAM models")
    parser.add_argument("--faults", required=True, nargs="+", help="fault lists of the ATPG")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sample", type=int, default=20, help="redundant faults of each model kind")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each fault")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect", help="verdict and frame of each fault, for a test case")
    args = parser.parse_args()

    out = pathlib.Path(args.out).absolute()
    out.mkdir(parents=True, exist_ok=True)
    lock = hold_folder(out)
    if lock is None:
        return 2
    (out / "redundancy_changes.txt").unlink(missing_ok=True)
    work = out / "redundancy"
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    started = time.monotonic()

    liberty = liberty_groups(args.liberty)
    liberty.update(liberty_groups(args.io_liberty))
    netlist = Netlist(pathlib.Path(args.netlist).read_text())
    cell_types = {cell for cell, _ in netlist.instances.values()}
    macros = {cell for cell in cell_types if cell.startswith("RM_IHPSG13_")}
    unknown = sorted(cell_types - set(liberty) - macros)
    if unknown:
        raise ValueError(f"cells with no Liberty: {', '.join(unknown)}")
    for flop in FLOPS:
        ff = liberty[flop]["ff"]
        if ff.get("next_state") != FLOP_NEXT_STATE or ff.get("clear") != FLOP_CLEAR:
            raise ValueError(f"{flop}: the Liberty's ff group differs from the frame model: {ff}")
    clocks, inverters = clock_nets(netlist, liberty)
    chained = read_chains(args.chains, netlist)
    cells = {name: cell for name, (cell, _) in netlist.instances.items()}
    unscanned = {name for name, (cell, _) in netlist.instances.items() if cell in FLOPS and name not in chained}
    types = {name: "proof_clock_inverter" for name in inverters}
    types.update({name: "proof_unscanned_flop" for name in unscanned})
    netlist = Netlist(retype(netlist, types))
    liberty["proof_clock_inverter"] = {"pins": {"A": "input", "Y": "output"}, "ff": {}}
    liberty["proof_unscanned_flop"] = liberty[FLOPS[0]]

    # Sample of each model kind, drawn by the seed
    faults = [fault for path in args.faults for fault in read_faults(path)]
    redundant = [fault for fault in faults if fault["class"] == "RE"]
    sample = []
    for kinds in (("sa0", "sa1"), ("str", "stf")):
        pool = sorted((fault for fault in redundant if fault["model"] in kinds), key=lambda fault: fault["id"])
        sample += random.Random(args.seed).sample(pool, min(args.sample, len(pool)))

    sram_dir = pathlib.Path(args.sram_verilog)
    (work / "frame_cells.v").write_text(frame_cells(macros, sram_dir))
    (work / "frame_top.v").write_text(frame_top(netlist))
    (work / "transition_top.v").write_text(frame_top(netlist, transition=True))
    good = work / "good.il"
    (work / "frame_netlist.v").write_text(netlist.text)
    script = YOSYS_GOOD.format(cells=work / "frame_cells.v", liberty=args.liberty, io_liberty=args.io_liberty,
                               netlist=work / "frame_netlist.v", top=work / "frame_top.v", out=good)
    (work / "good.ys").write_text(script)
    code, good_seconds = run_logged(["yosys", "-q", "-s", str(work / "good.ys")], work / "good.log", args.timeout)
    if code != 0:
        print(f"good model not built (exit {code}), see {work / 'good.log'}")
        print("REDUNDANCY PROOF FAIL: no model")
        return 2
    macro_outputs = {macro: sum(width for direction, _, width in sram_ports(sram_dir / f"{macro}.v")
                                if direction == "output") for macro in macros}
    ports, flops, unscanned, loads = check_ports(good.read_text(), netlist, macro_outputs)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        futures = [pool.submit(prove, fault, args, netlist, liberty, clocks, good, work, cells, chained)
                   for fault in sample]
        results = []
        for future in concurrent.futures.as_completed(futures):
            results.append(future.result())
            print(f"{len(results)} of {len(sample)}: fault {results[-1]['id']} {results[-1]['model']} "
                  f"{results[-1]['verdict']}", flush=True)
    results.sort(key=lambda record: (record["model"] in ("str", "stf"), int(record["id"]) if record["id"].isdigit()
                                     else 0, record["id"]))

    # Report and class changes
    lines = [f"Redundancy proofs of {', '.join(args.faults)}",
             f"netlist {args.netlist}, seed {args.seed}, {args.threads} threads, time limit {args.timeout} s a fault",
             f"{len(redundant)} faults of class RE, standing for {sum(fault['members'] for fault in redundant)} "
             f"equivalent ones more, {len(sample)} sampled", ""]
    changes = []
    for record in results:
        seconds = record["seconds"]
        lines.append(f"{record['id']} {record['model']} {record['instance']} {record['pin']} {record['cell']}: "
                     f"{record['verdict']} in {seconds:.1f} s "
                     f"(model {record['model_seconds']:.1f} s, proof {record['proof_seconds']:.1f} s)"
                     + (f", {record['detail']}" if record.get("detail") else "")
                     + (f", {record['note']}" if record.get("note") else ""))
        # A fault whose proof fails is AB by the test program, whether a difference was found or not
        if record["verdict"] != "proved":
            changes.append(f"{record['id']} {record['model']} RE AB {record['detail']}")
    proved = sum(record["verdict"] == "proved" for record in results)
    different = sum(record["verdict"] == "different" for record in results)
    undecided = len(results) - proved - different
    times = [record["seconds"] for record in results]
    lines += ["", f"good model in {good_seconds:.1f} s: {ports['input']} inputs ({loads} loaded bits of "
              f"{flops} flops in chains, {unscanned} outside them and the macro outputs), "
              f"{ports['output']} observed bits ({flops} next states)"]
    for title, kinds in (("stuck-at, capture and shift frames", ("sa0", "sa1")),
                         ("transition, launch and capture frames", ("str", "stf"))):
        kind = [record["verdict"] for record in results if record["model"] in kinds]
        lines.append(f"{title}: sampled {len(kind)}, proved {kind.count('proved')}, "
                     f"different {kind.count('different')}, undecided {kind.count('undecided')}")
    if times:
        lines.append(f"time a fault: mean {sum(times) / len(times):.1f} s, max {max(times):.1f} s")
    lines.append(f"total {time.monotonic() - started:.1f} s")
    (out / "redundancy_changes.txt").write_text("".join(change + "\n" for change in changes))
    if not results:
        verdict = "REDUNDANCY PROOF FAIL: no fault of class RE to prove"
    elif proved == len(results):
        verdict = f"REDUNDANCY PROOF PASS: {proved} of {len(results)} sampled faults proved redundant"
    else:
        verdict = (f"REDUNDANCY PROOF FAIL: {different + undecided} of {len(results)} sampled faults not proved"
                   f" ({different} with a difference, {undecided} undecided), see {out / 'redundancy_changes.txt'}")
    lines.append(verdict)
    if args.expect:
        lines += compare(results, args.expect)
    (out / "redundancy_report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if args.expect:
        return 0 if lines[-1].startswith("REDUNDANCY PROOF TEST PASS") else 1
    return 0 if proved == len(results) and results else 1


def compare(results, path):
    """Lines that set each result against the expected verdict and frame, ending in the test's verdict."""
    expected = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            number, verdict, frame = line.split()
            expected[number] = (verdict, frame)
    found = {record["id"]: (record["verdict"], record.get("frame", "-")) for record in results}
    lines = [""]
    for number in sorted(set(expected) | set(found), key=lambda number: (len(number), number)):
        if expected.get(number) != found.get(number):
            lines.append(f"fault {number}: expected {expected.get(number, 'no proof')}, "
                         f"found {found.get(number, 'no proof')}")
    misses = len(lines) - 1
    if misses:
        lines.append(f"REDUNDANCY PROOF TEST FAIL: {misses} of {len(expected)} faults not as expected")
    else:
        lines.append(f"REDUNDANCY PROOF TEST PASS: {len(expected)} of {len(expected)} faults as expected")
    return lines


if __name__ == "__main__":
    sys.exit(main())
