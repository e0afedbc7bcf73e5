#!/usr/bin/env python3
"""Power of the chip by group: the workload's activity on the routed netlist, pad views without their I/O
supply, and the tables from the power session."""

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v", KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
               KIT / "sg13g2_io/verilog/sg13g2_io.v"]
SAIF_VALUES = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
WINDOW_NOTE = re.compile(r"^note: measured stretch of \d+ retires from (\d+) to (\d+) ns$")
PLAIN_NAME = re.compile(r"^[A-Za-z0-9_.$\[\]]+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c", "A_DOUT", "B_DOUT"}


class Failure(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Failure(f"missing input {path}: {error.strerror}")


# Netlist

def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    """Ports, and every instance with its pins and nets, of a flat netlist as OpenROAD writes it."""
    text = read(path)
    header = text.find(");")
    if not text.lstrip().startswith("module") or header < 0:
        raise Failure(f"{path} is not a flat netlist")
    ports = []
    instances = []
    for statement in text[header + 2:].split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            found = re.match(r"^\w+\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            for name in found.group(4).split(","):
                if found.group(1):
                    high, low = int(found.group(2)), int(found.group(3))
                    ports += [f"{unescape(name)}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]
                else:
                    ports.append(unescape(name))
            continue
        if word == "wire":
            continue
        found = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if found is None:
            raise Failure(f"unparsed netlist statement in {path}: {statement[:120]}")
        pins = []
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^(){}\s]*)\s*\)", found.group(3)):
            if net.startswith("{"):
                bits = [unescape(item) for item in net[1:-1].split(",")]
                pins += [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
            elif net.strip():
                pins.append((pin, unescape(net)))
        instances.append((found.group(1), unescape(found.group(2)), pins))
    return ports, instances


# SAIF as the simulator writes it, one entry a line

def read_saif(path):
    """Header values and the nets of every scope, keyed by the scope's path."""
    header = {}
    scopes = {}
    stack = []
    for number, line in enumerate(read(path).splitlines(), 1):
        line = line.strip()
        values = SAIF_VALUES.match(line)
        if values:
            if not stack or stack[-1] != "(NET":
                raise Failure(f"{path}:{number}: values outside a NET block")
            path_key = tuple(item for item in stack if item != "(NET")
            scopes.setdefault(path_key, {})[values.group(1).replace("\\", "")] = \
                [int(values.group(index)) for index in range(2, 6)]
        elif line.startswith("(INSTANCE "):
            stack.append(line.split(None, 1)[1])
        elif line == "(NET":
            stack.append(line)
        elif line == ")":
            if stack:
                stack.pop()
        elif re.match(r"^\((SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER|TIMESCALE|DURATION)\b.*\)$", line):
            key, _, value = line[1:-1].partition(" ")
            header[key] = value.strip()
        elif line != "(SAIFILE":
            raise Failure(f"{path}:{number}: unparsed SAIF line: {line}")
    for key in ("TIMESCALE", "DURATION"):
        if key not in header:
            raise Failure(f"{path}: no {key} line")
    return header, scopes


def window_activity(start, end):
    """The activity between the starts of two runs that stop at the same point."""
    header, scopes = start
    end_header, end_scopes = end
    if header["TIMESCALE"] != "1 ps" or end_header["TIMESCALE"] != "1 ps":
        raise Failure(f"SAIF time scale {header['TIMESCALE']}, {end_header['TIMESCALE']}, not 1 ps")
    if scopes.keys() != end_scopes.keys():
        raise Failure("the two runs dumped different scopes")
    window = {}
    for scope, nets in scopes.items():
        if nets.keys() != end_scopes[scope].keys():
            raise Failure(f"the two runs dumped different nets in {'/'.join(scope)}")
        window[scope] = {}
        for net, values in nets.items():
            difference = [a - b for a, b in zip(values, end_scopes[scope][net])]
            if min(difference) < 0:
                raise Failure(f"net {net} has less activity from the window's start than from its end")
            window[scope][net] = difference
    return int(header["DURATION"]) - int(end_header["DURATION"]), window


def saif_entry(name, values):
    return f"({name} (T0 {values[0]}) (T1 {values[1]}) (TX {values[2]}) (TC {values[3]}))"


# Activity of the workload

def model_files(design, bench_root):
    files = list(CELL_MODELS)
    files += [KIT / "sg13g2_sram" / "verilog" / f"{macro}.v" for macro in design["macros"]]
    files += [Path(bench_root) / name for name in design["bench"]["files"]]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise Failure(f"missing input {' '.join(missing)}")
    return files


def stubs(instances, files):
    """Empty modules for masters that no model defines, which are the bond pads: they carry no logic."""
    defined = set()
    for path in files:
        defined.update(re.findall(r"^\s*(?:module|primitive)\s+(\w+)", read(path), re.M))
    lines = []
    for master in sorted({master for master, _, _ in instances} - defined):
        pins = sorted({pin for kind, _, connections in instances if kind == master for pin, _ in connections})
        if any("[" in pin for pin in pins):
            raise Failure(f"no model for {master}, whose pins are buses")
        lines.append(f"module {master} ({', '.join(pins)});")
        lines += [f"  inout {pin};" for pin in pins]
        lines.append("endmodule")
    return lines


def run_bench(command, options, label, work, plusargs, window):
    """One run of the workload, dumping activity from a point to its end."""
    saif = work / f"{label}.saif"
    log = work / f"run_{label}.log"
    start_ticks = window[0 if label == "start" else 1] * 1000
    # The simulator's activity file runs from a given time to the end of the run, so the window is the
    # difference of a run dumped from its start and one dumped from its end.
    full = [*command, *plusargs, *(word.format(file=saif, start=start_ticks) for word in shlex.split(options))]
    try:
        done = subprocess.run(full, capture_output=True, text=True, timeout=7200)
    except subprocess.TimeoutExpired:
        raise Failure(f"the {label} run timed out, see {log}")
    log.write_text(" ".join(full) + "\n" + done.stdout + done.stderr)
    lines = [line for line in done.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    if done.returncode or not lines or lines[-1] != "BENCH PASS":
        raise Failure(f"the {label} run did not pass (exit {done.returncode}), see {log}")
    notes = [WINDOW_NOTE.match(line) for line in lines if line.startswith("note: measured stretch")]
    if len(notes) != 1 or notes[0] is None:
        raise Failure(f"the {label} run gave no single window note line, see {log}")
    measured = (int(notes[0].group(1)), int(notes[0].group(2)))
    if measured != tuple(window):
        raise Failure(f"the bench measured {measured[0]} to {measured[1]} ns, and the configuration's window is "
                      f"{window[0]} to {window[1]} ns")
    return read_saif(saif)


def activity(arguments):
    design = json.loads(read(arguments.design))
    try:
        power = tomllib.loads(read(arguments.config))["power"]
        plusargs = ["+" + item for item in power["workload"].split(",")]
        window = [int(power["from_ns"]), int(power["to_ns"])]
        if arguments.window:
            window = [int(value) for value in arguments.window.split(":")]
        period = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"][0]
    except (KeyError, IndexError, ValueError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"no workload window or clk period in {arguments.config} and {arguments.design}: {error}")
    plusargs.append(f"+period_ns={period}")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    ports, instances = read_netlist(arguments.netlist)
    files = model_files(design, arguments.bench_root)
    bench = files[-len(design["bench"]["files"]):]
    (work / "stubs.v").write_text("\n".join(stubs(instances, files)) + "\n")
    (work / "files.f").write_text("\n".join(["-nospecify", "+notimingchecks", "-DFUNCTIONAL", "--timescale 1ns/1ps",
                                             *map(str, files[:-len(bench)]), arguments.netlist, str(work / "stubs.v"),
                                             *map(str, bench)]) + "\n")
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        raise Failure("no simulator command")
    with ThreadPoolExecutor(2) as pool:
        start, end = pool.map(lambda label: run_bench(command, arguments.activity_options, label, work, plusargs,
                                                      window), ("start", "end"))
    duration, window_scopes = window_activity(start, end)
    if duration != (window[1] - window[0]) * 1000:
        raise Failure(f"the window's activity lasts {duration} ps, not {window[1] - window[0]} ns")

    scope = tuple(arguments.scope.split("/"))
    nets = window_scopes.get(scope)
    if nets is None:
        raise Failure(f"no scope {arguments.scope} in the activity")
    stubbed = {line.split()[1] for line in (work / "stubs.v").read_text().splitlines() if line.startswith("module")}
    unknown = []
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", "(DIVIDER / )",
             "(TIMESCALE 1 ps)", f"(DURATION {duration})", f"(INSTANCE {scope[-1]}", "(NET"]
    for port in ports:
        if port not in nets:
            raise Failure(f"no activity for port {port}")
        lines.append(saif_entry(port, nets[port]))
    lines.append(")")
    pins = 0
    for master, name, connections in instances:
        entries = []
        for pin, net in connections:
            if net not in nets:
                raise Failure(f"no activity for net {net} at {name}/{pin}")
            if nets[net][2] and master not in stubbed:
                unknown.append(net)
            if not PLAIN_NAME.match(name) or not PLAIN_NAME.match(pin):
                raise Failure(f"the name {name}/{pin} can't be written in SAIF as this timer reads it")
            entries.append(saif_entry(pin, nets[net]))
        if entries:
            lines += [f"(INSTANCE {name}", "(NET", *entries, ")", ")"]
            pins += len(entries)
    lines += [")", ")"]
    if unknown:
        raise Failure(f"{len(set(unknown))} nets are unknown for part of the window, such as {sorted(set(unknown))[:5]}")
    (work / "pins.saif").write_text("\n".join(lines) + "\n")
    toggles = sum(values[3] for values in nets.values())
    for path in bench:
        print(f"power_groups: bench file {path} sha256 {hashlib.sha256(path.read_bytes()).hexdigest()[:12]}")
    print(f"power_groups: activity of {arguments.scope} from {window[0]} to {window[1]} ns at clk {period} ns, "
          f"{len(nets)} nets with {toggles} toggles, {pins} cell pins and {len(ports)} ports in {work / 'pins.saif'}; "
          f"no model for {' '.join(sorted(stubbed)) or 'none'}")


# Pad views

def pad_liberty(arguments):
    """A copy of the pad Liberty without the power groups of one supply, for a session that reads it alone."""
    text = read(arguments.source)
    kept = []
    dropped = 0
    position = 0
    group = re.compile(r"\b(internal_power|leakage_power)\s*\(\s*\)\s*\{")
    while True:
        found = group.search(text, position)
        if found is None:
            kept.append(text[position:])
            break
        depth = 0
        end = found.end() - 1
        while True:
            if end >= len(text):
                raise Failure(f"unbalanced braces after line {text.count(chr(10), 0, found.start()) + 1} of {arguments.source}")
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
            end += 1
        block = text[found.start():end + 1]
        supply = re.search(r"related_pg_pin\s*:\s*\"?(\w+)", block)
        kept.append(text[position:found.start()])
        if supply and supply.group(1) == arguments.drop:
            dropped += 1
        else:
            kept.append(block)
        position = end + 1
    if dropped == 0:
        raise Failure(f"no power group of {arguments.drop} in {arguments.source}")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("".join(kept))
    print(f"power_groups: {dropped} power groups of {arguments.drop} left out of {arguments.out}")


# Tables of a power session

GROUP_ROWS = [
    ("tree", "clock tree buffers and inverters", "core VDD"),
    ("gate", "clock gates", "core VDD"),
    ("register_clock", "register clock pins", "core VDD"),
    ("memory_clock", "memory clock pins, cycles without an access", "core VDD"),
    ("forwarded", "forwarded clock, tap to pad input", "core VDD"),
    ("forwarded_pad", "forwarded clock, rsp_clk pad core side", "core VDD"),
    ("register", "registers without their clock pins", "core VDD"),
    ("combinational", "combinational logic", "core VDD"),
    ("hold", "hold and delay cells", "core VDD"),
    ("memory", "memories", "core VDD (VDD and VDDARRAY pins)"),
    ("pad", "pads, core side", "core VDD"),
    ("spare", "spare cells and their ties", "core VDD"),
    ("tie", "tie cells", "core VDD"),
    ("physical", "decap, fill and antenna cells", "core VDD"),
    ("pad_io", "pads, I/O side", "IOVDD"),
    ("board", "10 pF board loads at the outputs", "IOVDD"),
]
CLOCK_PIN_MENS = {"A_CLK": "A_MEN", "B_CLK": "B_MEN", "A_BIST_CLK": "A_BIST_MEN", "B_BIST_CLK": "B_BIST_MEN"}


def read_power(path):
    """Instance power from the timer's JSON, whose names keep the bus brackets escaped."""
    try:
        entries = json.loads(read(path).replace("\\[", "[").replace("\\]", "]"))
    except json.JSONDecodeError as error:
        raise Failure(f"unparsed power report {path}: {error}")
    power = {}
    for entry in entries if isinstance(entries, list) else [entries]:
        try:
            power[entry["name"]] = [float(entry[key]) for key in ("internal", "switching", "leakage")]
        except (KeyError, TypeError, ValueError):
            raise Failure(f"unparsed power entry in {path}: {entry}")
    if not power:
        raise Failure(f"no instance in {path}")
    return power


def read_total(path):
    try:
        total = json.loads(read(path))["Total"]
        return [float(total[key]) for key in ("internal", "switching", "leakage")]
    except (json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        raise Failure(f"unparsed design power in {path}: {error}")


def read_table(path, columns):
    rows = []
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split("\t")
        if len(fields) not in columns:
            raise Failure(f"{path}:{number}: unparsed line: {line}")
        rows.append(fields)
    return rows


def unit_of(name):
    parts = re.split(r"[.\[$]", name)
    return parts[1] if parts[0] == "u_core" and len(parts) > 1 else parts[0]


def mw(values):
    return [1e3 * value for value in values]


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header, *rows]) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                       for index, (cell, width) in enumerate(zip(row, widths))) for row in [header, *rows]]
    return lines[:1] + ["  ".join("-" * width for width in widths)] + lines[1:]


def signoff_power(path):
    try:
        check = json.loads(read(path))["checks"]["power"]
        figures = {name: check["figures"][f"{name}_mw"]["value"]
                   for name in ("power", "internal_power", "switching_power", "leakage_power")}
        total_text = [item["text"] for item in check["items"] if item["name"] == "total"][0]
    except (json.JSONDecodeError, KeyError, IndexError, TypeError) as error:
        raise Failure(f"no power figures in {path}: {error}")
    found = re.search(r"on the run (\S+), mode (\w+), corner (\S+)$", total_text)
    if found is None:
        raise Failure(f"unparsed sign-off power line in {path}: {total_text}")
    return figures, found.groups()


def report(arguments):
    session = Path(arguments.session)
    labels = {name: (master, group) for name, master, group in read_table(session / "labels.tsv", {3})}
    full = read_power(session / "full.json")
    if full.keys() != labels.keys():
        raise Failure(f"the power report and the groups differ in {len(full.keys() ^ labels.keys())} instances")
    design = read_total(session / "design.json")
    if read_total(session / "design_again.json") != design:
        raise Failure("the workload's activity read again gives another power")
    summed = [sum(values[index] for values in full.values()) for index in range(3)]
    # The timer's design total has come out a few parts in a million off the
    # sum of its own instances (2.1), so the two are held only that close.
    if abs(sum(summed) - sum(design)) > 1e-5 * sum(design):
        raise Failure(f"the instances sum to {sum(summed)} W and the design to {sum(design)} W")
    core_side = read_power(Path(arguments.pads) / "pads.json")
    clock_only = read_power(session / "clock_only.json")
    idle = {pin: read_power(session / f"memory_idle_{pin}.json") for pin in CLOCK_PIN_MENS}
    duty = {}
    for name, master, pin, density, high in read_table(session / "memories.tsv", {5}):
        duty[name, pin] = (float(density), float(high))
    tree_rows = read_table(session / "tree.tsv", {3, 7})
    gates = read_table(session / "gates.tsv", {9})
    registers = {name: (float(clock), float(data)) for name, clock, data in read_table(session / "registers.tsv", {3})}

    # Groups
    groups = {key: [0.0, 0.0, 0.0] for key, _, _ in GROUP_ROWS}
    counts = {key: 0 for key, _, _ in GROUP_ROWS}
    memory_types = {}
    tree_clocks = {}
    unmodelled = {}

    def add(key, values, count=1):
        groups[key] = [a + b for a, b in zip(groups[key], values)]
        counts[key] += count

    for name, (master, group) in labels.items():
        values = full[name]
        if group.startswith("tree:"):
            add("tree", values)
            tree_clocks.setdefault(group[5:], [0.0, 0.0, 0.0, 0])
            tree_clocks[group[5:]] = [a + b for a, b in zip(tree_clocks[group[5:]], values + [1])]
        elif group in ("gate", "forwarded", "combinational", "hold", "spare", "tie", "physical"):
            add(group, values)
        elif group == "register":
            clock_pin = clock_only[name][0]
            add("register_clock", [clock_pin, 0.0, 0.0])
            add("register", [values[0] - clock_pin, values[1], values[2]])
        elif group.startswith("memory:"):
            idle_energy = 0.0
            for pin, enable in CLOCK_PIN_MENS.items():
                if (name, pin) in duty:
                    idle_energy += idle[pin][name][0] * (1.0 - duty.get((name, enable), (0.0, 0.0))[1])
            add("memory_clock", [idle_energy, 0.0, 0.0])
            add("memory", [values[0] - idle_energy, values[1], values[2]])
            memory_types.setdefault(master, [0.0, 0.0, 0.0, 0])
            memory_types[master] = [a + b for a, b in zip(memory_types[master], [values[0] - idle_energy, *values[1:], 1])]
        elif group in ("pad_in", "pad_out", "pad_supply", "forwarded_pad"):
            core = core_side[name]
            key = "forwarded_pad" if group == "forwarded_pad" else "pad"
            # An output pad's switching is its board load, charged from IOVDD. An
            # input pad's is its p2c net, driven from the core supply.
            board = values[1] if group in ("pad_out", "forwarded_pad") else 0.0
            add(key, [core[0], values[1] - board, core[2]])
            add("pad_io", [values[0] - core[0], 0.0, values[2] - core[2]], 0)
            add("board", [0.0, board, 0.0], 0)
        elif group == "no_model":
            unmodelled[master] = unmodelled.get(master, 0) + 1
            if any(values):
                raise Failure(f"{name} has no power model and yet {values} W")
        else:
            raise Failure(f"unknown group {group} of {name}")
    total = [sum(values[index] for values in groups.values()) for index in range(3)]
    if abs(sum(total) - sum(summed)) > 1e-9 * sum(summed):
        raise Failure(f"the groups sum to {sum(total)} W, not {sum(summed)} W")

    lines = [f"Power by group, revision {arguments.revision}, in mW", ""]
    rows = []
    for key, title, supply in GROUP_ROWS:
        values = mw(groups[key])
        rows.append([title, counts[key] or "", *(f"{value:.3f}" for value in values), f"{sum(values):.3f}", supply])
    core_total = mw([sum(groups[key][index] for key, _, supply in GROUP_ROWS if supply.startswith("core"))
                     for index in range(3)])
    rows.append(["core supply", "", *(f"{value:.3f}" for value in core_total), f"{sum(core_total):.3f}", "core VDD"])
    rows.append(["all", len(labels), *(f"{value:.3f}" for value in mw(total)), f"{sum(mw(total)):.3f}", ""])
    lines += table(["group", "instances", "internal", "switching", "leakage", "total", "supply"], rows)
    lines += ["", "Clock tree cells by clock, and memories by macro"]
    rows = [[f"tree, {clock}", int(values[3]), *(f"{value:.3f}" for value in mw(values[:3])), f"{sum(mw(values[:3])):.3f}"]
            for clock, values in sorted(tree_clocks.items())]
    rows += [[master, int(values[3]), *(f"{value:.3f}" for value in mw(values[:3])), f"{sum(mw(values[:3])):.3f}"]
             for master, values in sorted(memory_types.items())]
    lines += table(["part", "instances", "internal", "switching", "leakage", "total"], rows)
    if unmodelled:
        lines += ["", "No power model: " + ", ".join(f"{count} {master}" for master, count in sorted(unmodelled.items()))]
    spare_clock = sum(clock_only[name][0] for name, (_, group) in labels.items() if group == "spare" and name in clock_only)
    lines.append(f"Spare flops' clock pins: {1e3 * spare_clock:.3f} mW of the spare cells' {sum(mw(groups['spare'])):.3f} mW")
    pad_name = [name for name, (_, group) in labels.items() if group == "forwarded_pad"]
    if len(pad_name) != 1:
        raise Failure("no single rsp_clk pad among the groups")
    forwarded_io = full[pad_name[0]][0] - core_side[pad_name[0]][0]
    lines.append(f"rsp_clk pad ({pad_name[0]}): {1e3 * forwarded_io:.3f} mW I/O side and {1e3 * full[pad_name[0]][1]:.3f} mW "
                 "board load, in the IOVDD rows")
    open_pins = [line for line in read(session / "annotation.txt").splitlines() if line.startswith("open ")]
    lines.append(f"Pins without activity: {len(open_pins)}, all on no net")
    lines.append(f"The timer's design total: {1e3 * sum(design):.6f} mW, its instances: {1e3 * sum(summed):.6f} mW")

    # Check against sign-off
    figures, (workload, mode, corner) = signoff_power(arguments.signoff)
    difference = sum(mw(total)) - figures["power"]
    lines += ["", f"Sign-off: {figures['power']:.3f} mW (internal {figures['internal_power']:.3f}, switching "
              f"{figures['switching_power']:.3f}, leakage {figures['leakage_power']:.4f}) on {workload}, mode {mode}, "
              f"corner {corner}",
              f"This session: {sum(mw(total)):.3f} mW (internal {mw(total)[0]:.3f}, switching {mw(total)[1]:.3f}, "
              f"leakage {mw(total)[2]:.4f}), {difference:+.3f} mW or {100 * difference / figures['power']:+.3f} %"]
    if corner != arguments.corner or mode != "func":
        raise Failure(f"sign-off's power is at {corner} in {mode}, this session at {arguments.corner} in func")
    failed = abs(difference) > 0.01 * figures["power"]

    # Clock gating by unit
    leaves = [row for row in tree_rows if row[0] == "leaf"]
    gated_by_unit = {}
    for _, pin, kind, clock, level, gate, arrival in leaves:
        name = pin.rsplit("/", 1)[0]
        if kind == "register" and labels[name][1] == "register":
            unit = gated_by_unit.setdefault(unit_of(name), [0, 0, 0.0, 0.0])
            unit[0] += 1
            unit[1] += gate != "-"
            unit[2 if gate == "-" else 3] += clock_only[name][0]
    if sum(unit[0] for unit in gated_by_unit.values()) != counts["register_clock"]:
        raise Failure("the clock trees reach another number of registers than the groups hold")
    gate_duty = {}
    for name, clock_density, _, gated_density, _, _, enable_duty, _, test_duty in gates:
        gate_duty.setdefault(unit_of(name), []).append(
            (name, float(gated_density) / float(clock_density) if float(clock_density) else 0.0, float(enable_duty)))
    lines += ["", "Register clock pins behind a clock gate, by unit, and the gates' enable duty (gated clock edges over "
              "clock edges)"]
    rows = []
    for unit in sorted(set(gated_by_unit) | set(gate_duty)):
        registers_in, gated, ungated_power, gated_power = gated_by_unit.get(unit, [0, 0, 0.0, 0.0])
        duties = sorted(value for _, value, _ in gate_duty.get(unit, []))
        rows.append([unit, registers_in, gated, f"{100 * gated / registers_in:.0f} %" if registers_in else "-",
                     len(duties), f"{duties[0]:.3f}" if len(duties) == 1 else
                     (f"{duties[0]:.3f} to {duties[-1]:.3f}" if duties else "-"),
                     f"{1e3 * ungated_power:.3f}", f"{1e3 * gated_power:.3f}"])
    lines += table(["unit", "registers", "behind a gate", "share", "gates", "enable duty", "clock pins ungated mW",
                    "clock pins gated mW"], rows)

    # Memory enables
    lines += ["", "Memory ports whose clock runs on the workload: share of the window with each enable high"]
    rows = []
    stopped = 0
    for name in sorted({name for name, _ in duty}):
        first = True
        for port in ("A", "B", "A_BIST", "B_BIST"):
            if (name, f"{port}_MEN") not in duty:
                continue
            if not duty[name, f"{port}_CLK"][0]:
                stopped += 1
                continue
            rows.append([name, labels[name][0], port, *(f"{duty[name, f'{port}_{pin}'][1]:.3f}" for pin in ("MEN", "REN", "WEN")),
                         f"{duty[name, f'{port}_CLK'][0] / 2e6:.1f}", f"{sum(mw(full[name])):.3f}" if first else ""])
            first = False
    lines += table(["memory", "macro", "port", "MEN", "REN", "WEN", "clock MHz", "memory mW"], rows)
    lines.append(f"Ports with a stopped clock: {stopped}")

    # Clock trees
    cells = [row for row in tree_rows if row[0] == "cell"]
    tap = [row for row in tree_rows if row[0] == "tap"]
    lines += ["", "Clock trees: cells below each clock pad, levels counted from the pad, late rising arrival at this "
              "corner in ns"]
    rows = []
    for clock in sorted({row[3] for row in cells}):
        for kind in ("register", "memory", "forwarded", "data"):
            found = [(int(row[4]), float(row[6])) for row in leaves if row[3] == clock and row[2] == kind]
            if found:
                arrivals = [arrival for _, arrival in found]
                rows.append([clock, kind, len(found), f"{min(level for level, _ in found)} to {max(level for level, _ in found)}",
                             f"{min(arrivals):.3f}", f"{sum(arrivals) / len(arrivals):.3f}", f"{max(arrivals):.3f}"])
    lines += table(["clock", "sinks", "pins", "levels", "min", "mean", "max"], rows)
    if len(tap) != 1:
        raise Failure("no single rsp_clk tap in the tree table")
    register_arrivals = [float(row[6]) for row in leaves if row[2] == "register" and row[3] == "clk"
                         and labels[row[1].rsplit("/", 1)[0]][1] == "register"]
    memory_arrivals = [float(row[6]) for row in leaves if row[2] == "memory" and row[3] == "clk"]
    register_mean = sum(register_arrivals) / len(register_arrivals)
    lines.append(f"rsp_clk tap {tap[0][1]} at {float(tap[0][2]):.3f} ns. Lead before the mean of the clk registers "
                 f"({register_mean:.3f} ns, spare flops left out): memory clock pins "
                 f"{register_mean - sum(memory_arrivals) / len(memory_arrivals):.3f} ns on average, rsp_clk tap "
                 f"{register_mean - float(tap[0][2]):.3f} ns")
    light = [row for row in cells if row[6] == "buffer" and int(row[5]) <= 3]
    light_power = mw([sum(full[row[1]][index] for row in light) for index in range(3)])
    lines.append(f"Tree buffers and inverters with a fanout of three or less: {len(light)}, {sum(light_power):.3f} mW "
                 f"of {sum(mw(groups['tree'])):.3f} mW")
    rows = []
    for level in sorted({int(row[4]) for row in cells}):
        at_level = [row for row in cells if int(row[4]) == level and row[3] == "clk"]
        if at_level:
            rows.append([level, len(at_level), sum(int(row[5]) for row in at_level),
                         f"{sum(sum(mw(full[row[1]])) for row in at_level):.3f}"])
    lines += ["", "clk tree by level"] + table(["level", "cells", "fanout", "mW"], rows)

    # Candidates for power recovery, each at this run's clock
    clock_mhz = float(gates[0][1]) / 2e6 if gates else 0.0
    gate_cost = sum(sum(full[name]) for name, *_ in gates) / len(gates) if gates else 0.0
    banks = {}
    gated_banks = set()
    gate_of = {pin.rsplit("/", 1)[0]: gate for _, pin, kind, _, _, gate, _ in leaves}
    for name, (clock_density, data_density) in registers.items():
        if labels[name][1] != "register" or not clock_density:
            continue
        bank = re.sub(r"\[\d+\]\$.*$|\$.*$", "", name)
        banks.setdefault(bank, []).append((clock_only[name][0], min(1.0, data_density / clock_density)))
        if gate_of.get(name, "-") != "-":
            gated_banks.add(bank)
    bank_saving = 0.0
    bank_count = 0
    unit_saving = {}
    for bank, members in banks.items():
        if bank in gated_banks:
            continue
        # A bank's clock must run whenever one of its bits changes, which is at
        # most the sum of the bits' toggle fractions.
        duty_bound = min(1.0, sum(toggle for _, toggle in members))
        saving = sum(power for power, _ in members) * (1.0 - duty_bound) - gate_cost
        if saving > 0:
            bank_saving += saving
            bank_count += 1
            unit_saving[unit_of(bank)] = unit_saving.get(unit_of(bank), [0, 0.0])
            unit_saving[unit_of(bank)][0] += 1
            unit_saving[unit_of(bank)][1] += saving
    resized = read_table(session / "resizable.tsv", {2})
    resize_saving = sum(design) - sum(read_total(session / "resized_design.json"))
    candidates = [
        ("clock tree depth: tree buffers and inverters with a fanout of three or less",
         f"{len(light)} of {counts['tree']} tree cells", sum(light_power)),
        ("register clock gating of ungated banks (a vector or a row of an array), clock-pin energy only, less "
         "one gate's power a bank", f"{bank_count} banks", 1e3 * bank_saving),
        ("memory selects: clock-pin energy in cycles without an access", "memory ports above",
         sum(mw(groups["memory_clock"]))),
        ("hold and delay cells, if a clock or placement change made them unneeded", f"{counts['hold']} cells",
         sum(mw(groups["hold"]))),
        ("one drive step down on data cells with half a period of setup slack at this corner",
         f"{len(resized)} cells, trial in the session", 1e3 * resize_saving),
    ]
    lines += ["", "Gating of ungated banks by unit, estimate at this run's clock"]
    lines += table(["unit", "banks", "mW"], [[unit, count, f"{1e3 * value:.3f}"] for unit, (count, value)
                                            in sorted(unit_saving.items(), key=lambda item: -item[1][1])])
    lines += ["", f"Recovery candidates at this run's clock ({clock_mhz:.1f} MHz), ranked"]
    lines += table(["candidate", "basis", "mW"], [[title, basis, f"{value:.3f}"]
                                                  for title, basis, value in sorted(candidates, key=lambda item: -item[2])])

    # Instance by instance against sign-off's own table, where it is given
    if arguments.signoff_instances:
        lines += [""] + compare(arguments, full, labels)

    verdict = "FAIL" if failed else "PASS"
    lines += ["", f"POWER GROUPS {verdict}: {sum(mw(total)):.3f} mW against sign-off's {figures['power']:.3f} mW, "
              f"{100 * difference / figures['power']:+.3f} % (at most 1 %)"]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        sys.exit(1)


def compare(arguments, full, labels):
    """Differences from sign-off's instance table, inside and outside the fanout of memory outputs that hold
    their power-up value through the window."""
    theirs = {}
    for number, line in enumerate(read(arguments.signoff_instances).splitlines()[1:], 2):
        fields = line.split("\t")
        try:
            theirs[fields[0]] = sum(float(value) for value in fields[2:5])
        except (IndexError, ValueError):
            raise Failure(f"{arguments.signoff_instances}:{number}: unparsed line: {line}")
    if theirs.keys() != full.keys():
        raise Failure(f"sign-off's instance table names {len(theirs.keys() ^ full.keys())} other instances")
    ports, instances = read_netlist(arguments.netlist)
    header, scopes = read_saif(arguments.saif)
    pins = {}
    for scope, nets in scopes.items():
        for pin, values in nets.items():
            pins[scope[-1], pin] = values
    drivers = {}
    loads = {}
    sources = set()
    for master, name, connections in instances:
        for pin, net in connections:
            base = pin.split("[")[0]
            if base in OUTPUT_PINS:
                drivers.setdefault(name, []).append(net)
                if base.endswith("DOUT") and pins.get((name, pin), [0, 0, 0, 1])[3] == 0:
                    sources.add(net)
            elif not base.endswith("CLK"):
                loads.setdefault(net, []).append(name)
    cone = set()
    pending = list(sources)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name in loads.get(net, []):
            if name not in cone:
                cone.add(name)
                pending += drivers.get(name, [])
    inside = sum(sum(full[name]) - theirs[name] for name in cone)
    outside = sum(sum(full[name]) - theirs[name] for name in full if name not in cone)
    largest = max((abs(sum(full[name]) - theirs[name]), name) for name in full if name not in cone)
    return [f"Against sign-off's instance table: {1e3 * (inside + outside):+.4f} mW in all",
            f"  in the fanout of {len(sources)} memory outputs that never toggle in the window, {len(cone)} instances: "
            f"{1e3 * inside:+.4f} mW",
            f"  elsewhere, {len(full) - len(cone)} instances: {1e3 * outside:+.6f} mW, at most {largest[0]:.1e} W "
            f"an instance ({largest[1]})"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("activity", help="run the workload twice and write the window's pin activity")
    step.add_argument("--design", required=True)
    step.add_argument("--config", required=True, help="sign-off configuration with the [power] window")
    step.add_argument("--netlist", required=True)
    step.add_argument("--work", required=True)
    step.add_argument("--scope", default="amasya_tb/dut")
    step.add_argument("--window", help="FROM:TO in ns, in place of the configuration's window")
    step.add_argument("--bench-root", default=".", help="checkout whose bench files the run takes")
    step.add_argument("--activity-options", required=True,
                      help="the simulator's options for an activity file from {start} in ticks into {file}")
    step.add_argument("command", nargs=argparse.REMAINDER, help="-- and the simulator command that reads WORK/files.f")
    step.set_defaults(run=activity)
    step = steps.add_parser("pad-liberty", help="pad views without the power groups of one supply")
    step.add_argument("--source", required=True)
    step.add_argument("--drop", default="iovdd")
    step.add_argument("--out", required=True)
    step.set_defaults(run=pad_liberty)
    step = steps.add_parser("report", help="group the session's instance power and check it against sign-off")
    step.add_argument("--session", required=True)
    step.add_argument("--pads", required=True, help="the session on pad views without their I/O supply")
    step.add_argument("--signoff", required=True, help="sign-off's report.json")
    step.add_argument("--revision", required=True)
    step.add_argument("--corner", default="typ_1p20V_25C")
    step.add_argument("--out", required=True)
    step.add_argument("--signoff-instances", help="sign-off's power/instances.tsv, for a comparison instance by instance")
    step.add_argument("--netlist", help="the netlist of the activity run, with --signoff-instances")
    step.add_argument("--saif", help="the activity of the session, with --signoff-instances")
    step.set_defaults(run=report)
    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except Failure as error:
        sys.exit(f"power_groups: {error}")


if __name__ == "__main__":
    main()
