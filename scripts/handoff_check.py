#!/usr/bin/env python3
"""Hand-off views read back: ports of the abstract and the timing models, the GDS against the abstract,
sign-off's worst slack from the netlists, parasitics and constraints, and the scan patterns."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

TOP = "amasya_chip"
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
MODES = ("func", "capture", "shift", "mbist")
NETLISTS = {"logical": "amasya_chip.v", "physical": "amasya_chip.pg.v"}
TOLERANCE_NS = 0.010
SUPPLY_USES = ("POWER", "GROUND")
TIMING_SCRIPT = Path(__file__).with_name("handoff_timing.tcl")
READ_SCRIPT = Path(__file__).with_name("handoff_read.tcl")
PATTERN_SETS = {"stuck_at": "stuck-at", "transition": "transition"}


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, name, detail=""):
        print(f"{'pass' if ok else 'FAIL'}  {name}{': ' + detail if detail else ''}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def verilog_ports(path):
    """Ports of the top module, bit by bit, with their directions."""
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{TOP}\b", text, re.M)
    if start is None:
        raise ValueError(f"{path} has no module {TOP}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, left, right, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in (name.strip() for name in names.split(",")):
            if left:
                low, high = sorted((int(left), int(right)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ValueError(f"{path} declares no port of {TOP}")
    return ports


def lef_macro(path):
    """Outline, pins (direction, use, shapes by layer) of the top macro in an abstract."""
    macro = {"name": None, "size": None, "origin": (0.0, 0.0), "pins": {}}
    pin = pin_name = layer = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            macro["name"] = words[1]
        elif key == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "ORIGIN" and pin is None:
            macro["origin"] = (float(words[1]), float(words[2]))
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "rects": []}
            pin_name = words[1]
            macro["pins"][pin_name] = pin
        elif key == "END" and pin is not None and words[1:2] == [pin_name]:
            pin = None
        elif pin is None:
            continue
        elif key == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif key == "USE":
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            pin["rects"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif key == "POLYGON":
            raise ValueError(f"{path} line {number}: pin polygons are not read")
    if macro["name"] is None or macro["size"] is None:
        raise ValueError(f"{path} has no macro with a size")
    return macro


def liberty_groups(text):
    """Liberty as nested groups: (kind, arguments, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[A-Za-z_0-9.\-+\[\]!&|\'$*]+|[{}();:,]', text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, arguments, attributes, children)
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes[name] = value
            elif tokens[position] == "(":
                close = tokens.index(")", position)
                values = [t.strip('"') for t in tokens[position + 1:close] if t != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(name, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes[name] = values
            else:
                raise ValueError(f"unexpected '{tokens[position]}' after '{name}'")
        raise ValueError(f"group {kind} is not closed")

    if not tokens or tokens[0] != "library":
        raise ValueError("no library group")
    position = 1
    close = tokens.index(")", position)
    arguments = [t.strip('"') for t in tokens[position + 1:close]]
    position = close + 2
    return group("library", arguments)


def liberty_ports(path):
    """Pins of the top cell in a timing model, bit by bit, with their directions."""
    library = liberty_groups(Path(path).read_text())
    types = {}
    for kind, arguments, attributes, _ in library[3]:
        if kind == "type":
            types[arguments[0]] = attributes
    cells = [child for child in library[3] if child[0] == "cell" and child[1] == [TOP]]
    if len(cells) != 1:
        raise ValueError(f"{path} has {len(cells)} cells named {TOP}")
    ports, buses = {}, []
    for kind, arguments, attributes, children in cells[0][3]:
        if kind in ("pin", "pg_pin"):
            ports[arguments[0]] = attributes.get("direction", "inout" if kind == "pg_pin" else None)
        elif kind == "bus":
            bus_type = types.get(attributes.get("bus_type"))
            if bus_type is None:
                raise ValueError(f"{path}: bus {arguments[0]} has no type")
            buses.append(arguments[0])
            low, high = sorted((int(bus_type["bit_from"]), int(bus_type["bit_to"])))
            members = {child[1][0]: child[2].get("direction", attributes.get("direction"))
                       for child in children if child[0] == "pin"}
            for bit in range(low, high + 1):
                name = f"{arguments[0]}[{bit}]"
                ports[name] = members.get(name, attributes.get("direction"))
    return ports, buses


def compare_ports(checks, name, found, expected, supplies):
    """Signal ports by name and direction; supply ports by name alone."""
    problems = []
    for port, direction in sorted(expected.items()):
        if port not in found:
            problems.append(f"{port} missing")
        elif found[port] != direction:
            problems.append(f"{port} is {found[port]}, the netlist has {direction}")
    for port in sorted(set(found) - set(expected) - set(supplies)):
        problems.append(f"{port} is not a port of the netlist")
    for port in sorted(set(supplies) - set(found)):
        problems.append(f"supply {port} missing")
    supply_names = f"supplies {' '.join(sorted(supplies))}" if supplies else "no supplies"
    detail = "; ".join(problems[:8]) if problems else f"{len(expected)} signal ports with their directions, {supply_names}"
    checks.item(not problems, name, detail)


def check_ports(checks, args):
    routed = verilog_ports(args.routed_netlist)
    logical = verilog_ports(Path(args.views) / NETLISTS["logical"])
    physical = verilog_ports(Path(args.views) / NETLISTS["physical"])
    supplies = {port: direction for port, direction in physical.items() if port not in routed}
    compare_ports(checks, "logical netlist ports", logical, routed, {})
    compare_ports(checks, "physical netlist ports", physical, routed, supplies)

    macro = lef_macro(args.lef)
    lef = {pin: data["direction"] for pin, data in macro["pins"].items() if data["use"] not in SUPPLY_USES}
    lef_supplies = {pin for pin, data in macro["pins"].items() if data["use"] in SUPPLY_USES}
    compare_ports(checks, "LEF ports", {**lef, **{pin: "supply" for pin in lef_supplies}}, routed, supplies)
    unplaced = sorted(pin for pin, data in macro["pins"].items() if not data["rects"])
    checks.item(not unplaced, "LEF pins with a shape", ", ".join(unplaced) or f"{len(macro['pins'])} pins")

    models = {corner: Path(args.lib_dir) / f"{TOP}_{corner}.lib" for corner in args.corners}
    pins = {}
    for corner, path in models.items():
        ports, buses = liberty_ports(path)
        compare_ports(checks, f"{corner} model ports", ports, routed, supplies)
        pins[f"{TOP}_{corner}"] = len(ports) + len(buses)

    # The same views read by OpenROAD, with no warning
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, LEF=args.lef, MODELS=" ".join(str(path) for path in models.values()))
    command = [args.openroad, "-no_splash", "-threads", "1", "-exit", str(READ_SCRIPT)]
    with open(work / "read.log", "w") as log:
        status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                timeout=args.timeout).returncode
    text = (work / "read.log").read_text()
    warnings = re.findall(r"^\[(?:WARNING|ERROR).*$|^Error.*$", text, re.M)
    found = re.search(r"^handoff_read: LEF ([0-9.]+) ([0-9.]+) (\d+)$", text, re.M)
    lef = (macro["size"][0], macro["size"][1], len(macro["pins"]))
    same = found is not None and (float(found.group(1)), float(found.group(2)), int(found.group(3))) == lef
    checks.item(status == 0 and not warnings and same, "LEF read by OpenROAD",
                f"{lef[0]:.3f} x {lef[1]:.3f} um, {lef[2]} pins" if same and not warnings else
                f"{warnings[0] if warnings else 'size or pins differ'}, {work / 'read.log'}")
    read = dict((name, int(count)) for name, count in re.findall(r"^handoff_read: Liberty (\S+) (\d+)$", text, re.M))
    checks.item(status == 0 and not warnings and read == pins, "models read by OpenROAD",
                f"{', '.join(f'{name} {count} pins and buses' for name, count in sorted(read.items()))}"
                if read == pins and not warnings else
                f"{warnings[0] if warnings else f'read {read}, the parser has {pins}'}, {work / 'read.log'}")


def layer_map(path):
    """Layer and datatype of each routing layer's pin labels, from the stream map."""
    labels = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 4 and words[0] == "NAME" and words[1].endswith("/PIN"):
            labels[words[1][:-len("/PIN")]] = (int(words[2]), int(words[3]))
    if not labels:
        raise ValueError(f"{path} gives no pin label layers")
    return labels


def judged_input(checks, args, name, path, suffix):
    """A file against the checksum of the input that sign-off's report names."""
    with open(args.report) as handle:
        inputs = json.load(handle).get("inputs", {})
    # The input of that name where the report has it (a revision's report also names the layout
    # that its frozen check starts from), else the one input of that kind
    relative = os.path.relpath(path)
    judged = [relative] if relative in inputs else [key for key in inputs if key.endswith(suffix)]
    if len(judged) != 1:
        checks.item(False, name, f"{len(judged)} inputs ending in {suffix} in {args.report}")
        return
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    same = digest.hexdigest() == inputs[judged[0]]
    checks.item(same, name, f"{path} {'equals' if same else 'differs from'} the {judged[0]} of {args.report}")


def check_gds(checks, args):
    import klayout.db as db

    judged_input(checks, args, "GDS as sign-off judged it", args.gds, ".gds")

    macro = lef_macro(args.lef)
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    checks.item(tops == [macro["name"]], "GDS top cell", f"{', '.join(tops)}, the LEF has {macro['name']}")
    top = layout.cell(tops[0])

    box = top.dbbox()
    x0, y0 = (0.0 - value for value in macro["origin"])
    outline = (x0, y0, x0 + macro["size"][0], y0 + macro["size"][1])
    found = (box.left, box.bottom, box.right, box.top)
    same = all(abs(a - b) < 0.0005 for a, b in zip(found, outline))
    checks.item(same, "GDS outline", f"({', '.join(f'{value:.3f}' for value in found)}), the LEF has "
                f"({', '.join(f'{value:.3f}' for value in outline)})")

    labels = layer_map(args.map)
    placed = {}
    for layer_name, (layer, datatype) in labels.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.dtext
            placed.setdefault(text.string, []).append((layer_name, text.x, text.y))

    problems = []
    for pin, data in sorted(macro["pins"].items()):
        texts = placed.get(pin, [])
        inside = [rect for rect in data["rects"] if any(
            layer == rect[0] and rect[1] <= x <= rect[3] and rect[2] <= y <= rect[4] for layer, x, y in texts)]
        stray = [(x, y) for layer, x, y in texts if not any(
            layer == rect[0] and rect[1] <= x <= rect[3] and rect[2] <= y <= rect[4] for rect in data["rects"])]
        if len(inside) != len(data["rects"]):
            problems.append(f"{pin}: {len(data['rects']) - len(inside)} of {len(data['rects'])} shapes without a label")
        if stray:
            problems.append(f"{pin}: label at ({stray[0][0]:.2f}, {stray[0][1]:.2f}) outside its shapes")
    for name in sorted(set(placed) - set(macro["pins"])):
        problems.append(f"label {name} names no pin")
    count = sum(len(texts) for texts in placed.values())
    checks.item(not problems, "GDS port labels",
                "; ".join(problems[:8]) if problems else f"{count} labels on {len(macro['pins'])} pins, each in a pin shape")


def run_timing(args, mode, corner, netlist):
    work = Path(args.work) / f"{mode}_{corner}_{netlist}"
    work.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ,
                       CORNER=corner,
                       NETLIST=str(Path(args.views) / NETLISTS[netlist]),
                       SPEF=str(Path(args.views) / f"{TOP}_{corner}.spef"),
                       SDC=str(Path(args.sdc_dir) / f"{TOP}_{mode}.sdc"))
    command = [args.openroad, "-no_splash", "-threads", "1", "-exit", str(TIMING_SCRIPT)]
    with open(work / "timing.log", "w") as log:
        status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                timeout=args.timeout).returncode
    text = (work / "timing.log").read_text()
    slack = {check: float(value) for check, value in
             re.findall(r"^handoff_timing: (setup|hold) ([-0-9.e]+) ns", text, re.M)}
    errors = re.findall(r"^(?:\[ERROR.*|Error.*)$", text, re.M)
    return status, slack, errors, work / "timing.log"


def check_timing(checks, args):
    judged_input(checks, args, "routed DEF as sign-off judged it", args.def_file, ".def")
    with open(args.report) as handle:
        figures = json.load(handle).get("figures", {})
    jobs = [(mode, corner, netlist) for mode in args.modes for corner in args.corners for netlist in args.netlists]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(zip(jobs, pool.map(lambda job: run_timing(args, *job), jobs)))

    for job in jobs:
        mode, corner, netlist = job
        status, slack, errors, log = results[job]
        name = f"{mode} {corner} {netlist}"
        if status != 0 or errors or set(slack) != {"setup", "hold"}:
            checks.item(False, name, f"the session did not finish ({errors[0] if errors else f'exit {status}'}), {log}")
            continue
        parts, ok = [], True
        for check in ("setup", "hold"):
            key = f"{check}_slack_{mode}_{corner}_ns"
            if key not in figures:
                parts.append(f"{check} {slack[check]:.4f} ns, sign-off's report has no {key}")
                ok = False
                continue
            difference = slack[check] - figures[key]
            ok = ok and abs(difference) <= TOLERANCE_NS
            parts.append(f"{check} {slack[check]:.4f} ns against {figures[key]:.4f} ({difference * 1000:+.1f} ps)")
        checks.item(ok, name, ", ".join(parts))


def atpg_report(path):
    """Pattern count and class counts of each fault model in the ATPG's report."""
    sections = {}
    figures = None
    for line in Path(path).read_text().splitlines():
        if line in ("stuck-at faults", "transition faults"):
            figures = sections.setdefault(line.split()[0], {})
            continue
        found = re.fullmatch(r"(?:class (\w+)|(patterns)): (\d+)", line)
        if found and figures is not None:
            figures[found.group(1) or found.group(2)] = int(found.group(3))
    if set(sections) != set(PATTERN_SETS.values()):
        raise ValueError(f"{path}: models {sorted(sections)}")
    return sections


def fault_classes(path):
    """Faults of each class in a fault list, equivalent faults left out."""
    counts = {}
    for line in Path(path).read_text().splitlines():
        if not line or line.startswith(("#", "= ")):
            continue
        fields = line.split()
        if len(fields) != 8:
            raise ValueError(f"{path}: cannot read '{line}'")
        counts[fields[4]] = counts.get(fields[4], 0) + 1
    return counts


def check_patterns(checks, args):
    sys.path.insert(0, str(Path(__file__).parent))
    import stil

    views = Path(args.views)
    test_part = [views / f"{TOP}_atpg_report.txt"] + [views / f"{TOP}_faults_{name}.txt" for name in PATTERN_SETS] + \
        [Path(args.stil_dir or views) / f"{TOP}_{name}.stil" for name in PATTERN_SETS]
    missing = [path.name for path in test_part if not path.exists()]
    if len(missing) == len(test_part):
        raise ValueError(f"no test part in {views} (STIL, fault lists and ATPG report)")
    try:
        pads = dict(stil.read_pinout(args.pinout))
    except stil.StilError as error:
        raise ValueError(str(error)) from error
    manifest = {}
    for line in (views / "manifest.tsv").read_text().splitlines()[1:]:
        fields = line.split("\t")
        manifest[fields[0]] = fields[2]
    netlist_digest = hashlib.sha256(Path(args.routed_netlist).read_bytes()).hexdigest()
    report = atpg_report(views / f"{TOP}_atpg_report.txt")

    for name, model in PATTERN_SETS.items():
        path = Path(args.stil_dir or views) / f"{TOP}_{name}.stil"
        text = path.read_text()
        try:
            parsed = stil.Stil(text)
        except stil.StilError as error:
            checks.item(False, f"{name} STIL", f"does not parse: {error}")
            continue
        checks.item(True, f"{name} STIL", "parses")
        missing = sorted(set(pads) - set(parsed.signals))
        extra = sorted(set(parsed.signals) - set(pads))
        turned = sorted(pad for pad in set(pads) & set(parsed.signals) if pads[pad] != parsed.signals[pad])
        checks.item(not (missing or extra or turned), f"{name} STIL signals against the pinout",
                    f"missing {missing}, extra {extra}, direction {turned}" if missing or extra or turned
                    else f"{len(pads)} pads")
        found = re.search(r"netlist sha256 ([0-9a-f]{64})", text)
        checks.item(bool(found) and found.group(1) == netlist_digest, f"{name} STIL netlist digest",
                    found.group(1)[:12] if found else "none given")
        numbers = [int(number) for number in re.findall(r'^\s*"pattern (\d+)":', text, re.M)]
        expected = report[model].get("patterns", -1)
        checks.item(numbers == list(range(expected)), f"{name} STIL pattern count",
                    f"{len(numbers)} patterns, the ATPG report gives {expected}")
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        checks.item(manifest.get(str(views / path.name)) == digest, f"{name} STIL digest against the manifest",
                    digest[:12])

        faults = views / f"{TOP}_faults_{name}.txt"
        counts = fault_classes(faults)
        figures = {key: value for key, value in report[model].items() if key != "patterns"}
        checks.item(counts == figures, f"{name} fault list classes against the ATPG report",
                    ", ".join(f"{key} {value}" for key, value in sorted(counts.items())))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/handoff")
    parser.add_argument("--routed-netlist", default="build/route/amasya_routed.v")
    parser.add_argument("--def", dest="def_file", default="build/route/amasya_routed.def", help="routed DEF")
    parser.add_argument("--lef", help="abstract, by default the one among the views")
    parser.add_argument("--lib-dir", help="folder of the timing models, by default the views")
    parser.add_argument("--sdc-dir", help="folder of the constraints, by default the views")
    parser.add_argument("--gds", help="final GDS, by default the one among the views")
    parser.add_argument("--map", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map"))
    parser.add_argument("--report", default="build/signoff/amasya/report.json", help="sign-off's report.json")
    parser.add_argument("--pinout", default="doc/pinout.rst")
    parser.add_argument("--stil-dir", help="folder of the STIL files, by default the views")
    parser.add_argument("--only", nargs="+", choices=("ports", "gds", "timing", "patterns"),
                        default=("ports", "gds", "timing", "patterns"))
    parser.add_argument("--modes", nargs="+", choices=MODES, default=MODES)
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=CORNERS)
    parser.add_argument("--netlists", nargs="+", choices=tuple(NETLISTS), default=tuple(NETLISTS))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--work", default="build/handoff/check")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each timing session")
    args = parser.parse_args()
    args.lef = args.lef or str(Path(args.views) / f"{TOP}.lef")
    args.lib_dir = args.lib_dir or args.views
    args.sdc_dir = args.sdc_dir or args.views
    args.gds = args.gds or str(Path(args.views) / f"{TOP}.gds")

    checks = Checks()
    for part, check in (("ports", check_ports), ("gds", check_gds), ("timing", check_timing),
                        ("patterns", check_patterns)):
        if part not in args.only:
            print(f"note  {part} left out (--only)")
            continue
        try:
            check(checks, args)
        except (OSError, ValueError, KeyError, IndexError, ImportError, subprocess.TimeoutExpired) as error:
            checks.item(False, part, f"could not be read: {error}")
    print(f"{checks.passed} passed, {checks.failed} failed")
    verdict = "PASS" if checks.failed == 0 and checks.passed > 0 else "FAIL"
    print(f"HANDOFF CHECK {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
