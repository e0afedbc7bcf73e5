#!/usr/bin/env python3
"""Writes the worst-path record of a sign-off run: the worst setup path of each mode at the slow
corner, the worst hold path of each mode at the fast corner, and the table read into its read-data
register, with what limits each path."""

import argparse
import json
import os
import re
import subprocess
import sys
import textwrap

MODES = ("func", "capture", "shift", "mbist")
SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
TABLE_SCRIPT = "scripts/table_read_path.tcl"
SLACK_TOLERANCE_NS = 0.0001

EDGE_LINE = re.compile(r"^\s*(?:\d+\s+[0-9.]+\s+)?[0-9.]+\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
SLACK_LINE = re.compile(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)")

# What limits each kind of worst path, and what would move it. A worst path of a kind that is not
# listed stops the record, so that a new one gets its own reading.
READINGS = [
    {
        "check": "setup", "modes": ("func", "mbist"), "end": r"^rsp_(data\[\d+\]|valid|first)$",
        "text": "The output pad into the 10 pF board load takes most of the path, and the forwarded "
                "rsp_clk, which leaves through the same pad type, gains most of it back on the capture "
                "side. What is left is the register's clock-to-output and the hold delay cells that "
                "repair put on the response outputs for the host's hold at the fast corner. A later tap "
                "of rsp_clk on the tree, or fewer of those cells, would move it at the cost of hold at "
                "the host, and a stronger pad would not (the plan, section Output pads).",
    },
    {
        "check": "setup", "modes": ("capture",), "end": r"^rsp_data\[[0-7]\]$",
        "text": "In capture mode rsp_data[7:0] carry the scan outputs, so the path runs from the last "
                "flop of a chain through its scan-out multiplexer to the output pad. The flop drives "
                "the multiplexer over a long, rebuffered wire, on top of what the functional output "
                "path has. Ending each chain at a flop next to its own scan-out pad would give most of "
                "that stage back.",
    },
    {
        "check": "setup", "modes": MODES, "end": r"^cmd_ready$",
        "text": "cmd_ready is an asynchronous level, bounded at 10 ns from its cmd_clk flop to the pin "
                "with clock latency ignored, and most of the bound goes to the output pad into 10 pF. "
                "The bound is the same in every mode and is the worst path only in shift, whose clocks "
                "run at 40 ns. A flop nearer the pad would give back the rebuffered wire, and nothing "
                "else in the core would move it.",
    },
    {
        "check": "hold", "modes": MODES, "start": r"^spi_mosi$",
        "text": "spi_mosi has no minimum input delay against the spi_sclk pin, while the SPI flops' "
                "clock arrives through the spi_clk tree, so the input pad and one hold delay cell "
                "that repair put before the shift register's first flop must cover the tree's "
                "insertion delay at the fast corner. A shallower spi_clk tree would need less of it.",
    },
    {
        "check": "hold", "modes": MODES, "end_pin": r"/SCD$", "direct": True,
        "text": "A scan hop from one flop's output straight into the next flop's scan input, with no "
                "cell between, and the capturing flop on a later clock leaf, on another gated branch "
                "of the tree. The launching flop's clock-to-output alone covers that skew and the hold "
                "time. A hold buffer on the hop, or a chain order that keeps neighbours on one branch, "
                "would move it.",
    },
    {
        "check": "hold", "modes": MODES, "end_pin": r"/D$", "start": r"\$_DFF", "direct": True,
        "text": "Two flops joined by a wire with no logic between, the capturing one on a later leaf "
                "of the same gated clock. The launching flop's clock-to-output covers that skew and the "
                "hold time with the margin shown. A hold buffer, or both flops on one leaf, would move "
                "it.",
    },
    {
        "check": "table", "modes": ("func",), "start": r"u_table\d\.u_sram$",
        "text": "The table memory's clock-to-output, about 7.7 ns with the late derate, takes most of "
                "the period, and the buffers that its small output capacitance limit brings between "
                "pin and flop add the rest. The memory clock is built about 1 ns ahead of the read-data "
                "registers, which gives the read that time back. More memory clock lead would move it, "
                "bounded by hold at the memory's inputs at the fast corner.",
    },
]


class Path:
    def __init__(self, block):
        self.text = "Startpoint: " + block
        self.lines = self.text.rstrip().splitlines()
        self.start = self.field("Startpoint")
        self.end = self.field("Endpoint")
        self.group = self.field("Path Group")
        slack = [SLACK_LINE.match(line) for line in self.lines]
        slack = [match for match in slack if match]
        if len(slack) != 1:
            raise ValueError(f"path {self.start} to {self.end} has no single slack line")
        self.slack = float(slack[0].group(1))
        arrival = self.index("data arrival time")
        self.arrival = self.lines[self.header_end() + 1:arrival + 1]
        required = self.index("data required time", arrival + 1)
        self.required = self.lines[arrival + 1:required + 1]
        data = [EDGE_LINE.match(line) for line in self.arrival]
        data = [match for match in data if match]
        if not data:
            raise ValueError(f"path {self.start} to {self.end} has no pins")
        self.end_pin = data[-1].group(3)
        launch = self.launch_line(self.arrival)
        self.direct = len([line for line in self.arrival[launch + 1:] if EDGE_LINE.match(line)]) == 2

    def field(self, name):
        for line in self.lines:
            if line.startswith(name + ":"):
                return line.split(":", 1)[1].strip()
        raise ValueError(f"path without {name}")

    def index(self, phrase, begin=0):
        for number in range(begin, len(self.lines)):
            if self.lines[number].strip().endswith(phrase):
                return number
        raise ValueError(f"path {self.start} to {self.end} has no '{phrase}'")

    def header_end(self):
        for number, line in enumerate(self.lines):
            if line.startswith("-----"):
                return number
        raise ValueError(f"path {self.start} to {self.end} has no column header")

    def launch_line(self, lines):
        start_name = self.start.split()[0]
        for number, line in enumerate(lines):
            if EDGE_LINE.match(line) and (start_name + "/" in line or f" {start_name} (in)" in line):
                return number
        raise ValueError(f"path {self.start}: the startpoint is not on the path")

    def excerpt(self):
        """Header, the data path from the launching clock pin, and the capture side's last pins."""
        header = self.lines[:self.header_end() + 1]
        launch = self.launch_line(self.arrival)
        arrival = self.arrival[:1]
        if launch > 2:
            arrival.append("    ...")
        arrival += self.arrival[max(1, launch - 1):]
        edges = [number for number, line in enumerate(self.required) if EDGE_LINE.match(line)]
        if not edges:
            required = [line for line in self.required if line.strip()]
        else:
            required = [line for line in self.required[:edges[0]] if line.strip()][:1]
            if edges[-1] - 1 > edges[0]:
                required.append("    ...")
            required += self.required[max(edges[0], edges[-1] - 1):]
        footer = self.lines[self.lines.index(self.required[-1]) + 1:]
        arrival = [line for line in arrival if line.strip()]
        return "\n".join(header + arrival + [""] + required + footer)

    def stages(self):
        """Launch clock arrival, data path delay and its largest stage."""
        lines = [line for line in self.arrival if EDGE_LINE.match(line)]
        launch = self.launch_line(lines)
        matches = [EDGE_LINE.match(line) for line in lines]
        launch_time = float(matches[launch].group(2))
        data = matches[launch + 1:] if launch + 1 < len(matches) else matches[launch:]
        largest = max(data, key=lambda match: float(match.group(1)))
        arrival_time = float(matches[-1].group(2))
        return launch_time, arrival_time - launch_time, float(largest.group(1)), largest.group(3), largest.group(4)


def read_paths(report):
    if not os.path.isfile(report):
        raise FileNotFoundError(f"missing report {report}")
    with open(report) as handle:
        blocks = handle.read().split("Startpoint: ")[1:]
    if not blocks:
        raise ValueError(f"{report} holds no path")
    return [Path(block) for block in blocks]


def worst(report, figure, mode, check):
    paths = read_paths(report)
    path = min(paths, key=lambda item: item.slack)
    if abs(path.slack - figure) > SLACK_TOLERANCE_NS:
        raise ValueError(f"{report}: worst path {path.slack:.4f} ns, but sign-off's {check} figure for "
                         f"{mode} is {figure:.4f} ns; the report does not hold the worst path")
    return path


def reading(check, mode, path):
    for entry in READINGS:
        if entry["check"] != check or mode not in entry["modes"]:
            continue
        if "end" in entry and not re.search(entry["end"], path.end.split()[0]):
            continue
        if "end_pin" in entry and not re.search(entry["end_pin"], path.end_pin):
            continue
        if "start" in entry and not re.search(entry["start"], path.start.split()[0]):
            continue
        if entry.get("direct") and not path.direct:
            continue
        return entry["text"]
    raise ValueError(f"no reading for the {check} path of {mode} from {path.start} to {path.end}; "
                     f"add one to READINGS in {__file__}")


def table_read(signoff, work, threads, setup_figure):
    os.makedirs(work, exist_ok=True)
    report = os.path.join(work, f"table_read_{SLOW}.rpt")
    log = os.path.join(work, f"table_read_{SLOW}.log")
    environment = dict(os.environ, SIGNOFF_DIR=signoff, CORNER=SLOW, REPORT=report, THREADS=str(threads))
    openroad = os.environ.get("OPENROAD", "openroad")
    with open(log, "w") as handle:
        status = subprocess.run([openroad, "-exit", "-no_init", TABLE_SCRIPT], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(report):
        raise RuntimeError(f"the timing session of {TABLE_SCRIPT} failed, see {log}")
    with open(report) as handle:
        text = handle.read()
    session = re.search(r"^worst slack max (-?[0-9.]+)", text, re.M)
    tables = re.findall(r"^table (u_table\d) endpoint (\S+) slack (-?[0-9.]+)", text, re.M)
    if not session or len(tables) != 4:
        raise ValueError(f"{report} lacks the session's worst slack or one of the four tables")
    if abs(float(session.group(1)) - setup_figure) > SLACK_TOLERANCE_NS:
        raise ValueError(f"the session's worst setup slack {session.group(1)} ns differs from sign-off's "
                         f"{setup_figure:.4f} ns for func at {SLOW}")
    paths = read_paths(report)
    return report, float(session.group(1)), tables, min(paths, key=lambda item: item.slack)


def section(title, mark):
    return [title, mark * len(title), ""]


def describe(path, check, mode, text):
    launch, delay, largest, pin, cell = path.stages()
    lines = [
        f"From ``{path.start.split()[0]}`` to ``{path.end.split()[0]}`` (group {path.group}): slack "
        f"{path.slack:+.4f} ns. The launching clock arrives at {launch:.3f} ns, and the data path "
        f"takes {delay:.3f} ns, {largest:.3f} ns of it in ``{pin}`` ({cell}).",
        "",
        text,
        "",
        "::",
        "",
    ]
    lines += ["    " + line if line else "" for line in path.excerpt().splitlines()]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off's out folder")
    parser.add_argument("--run", required=True, help="the run that made the folder, as the record names it")
    parser.add_argument("--out", default="runs/worst_paths.rst")
    parser.add_argument("--title", default="Worst paths")
    parser.add_argument("--work", default="build/signoff_work/worst_paths")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    with open(os.path.join(args.signoff, "report.json")) as handle:
        report = json.load(handle)
    figures = report["figures"]
    routed = next((digest for path, digest in report.get("inputs", {}).items()
                   if path.endswith("route/amasya_routed.def")), None)
    if not routed:
        raise ValueError("report.json names no routed layout")

    lines = [
        ".. Written by scripts/worst_paths.py; edit the script, not this file.",
        "",
        args.title,
        "=" * len(args.title),
        "",
        f"These are the worst paths of {args.run}, read from its sign-off folder "
        f"``{args.signoff}`` (verdict SIGNOFF {report['verdict']}, routed layout sha256 {routed[:12]}). "
        "Slack is in ns with 5% OCV and the extracted parasitics of the run. Setup is read at the "
        "slow corner and hold at the fast one, from the timing reports that sign-off wrote for each "
        "mode. Each worst path is checked against sign-off's slack figure for its mode, so a report "
        "without its worst path stops the record. Clock tree stages are cut from the excerpts.",
        "",
    ]

    seen = {}
    for check, corner, title in (("setup", SLOW, "Setup at the slow corner"),
                                 ("hold", FAST, "Hold at the fast corner")):
        lines += section(title, "-")
        for mode in MODES:
            figure = figures.get(f"{check}_slack_{mode}_{corner}_ns")
            if figure is None:
                raise ValueError(f"report.json has no {check} slack for {mode} at {corner}")
            path = worst(os.path.join(args.signoff, "timing", mode, corner, f"{check}.rpt"), figure, mode, check)
            lines += section(mode, "~")
            key = (check, path.start, path.end, path.slack)
            if key in seen:
                lines += [f"The same path as in {seen[key]} mode, with the same slack "
                          f"({path.slack:+.4f} ns).", ""]
                continue
            seen[key] = mode
            lines += describe(path, check, mode, reading(check, mode, path))

    setup_figure = figures.get(f"setup_slack_func_{SLOW}_ns")
    if setup_figure is None:
        raise ValueError(f"report.json has no setup slack for func at {SLOW}")
    table_report, session, tables, path = table_read(args.signoff, args.work, args.threads, setup_figure)
    lines += section("Table read", "-")
    lines += [
        "Sign-off's reports keep only the worst few paths of each group, and no table read is among "
        f"them, so this path comes from a timing session of its own ({TABLE_SCRIPT}): the routed "
        "database and the slow-corner SPEF of the sign-off folder, the func constraints and the "
        f"libraries that sign-off reads at that corner. The session's worst setup slack, {session:+.4f} "
        "ns, is sign-off's own.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - table",
        "     - worst endpoint",
        "     - slack (ns)",
    ]
    for table, endpoint, slack in tables:
        lines += [f"   * - ``{table}``", f"     - ``{endpoint}``", f"     - {float(slack):+.4f}"]
    lines += [""]
    lines += describe(path, "table", "func", reading("table", "func", path))

    lines += section("Not read", "-")
    lines += [
        "The typical corner, hold at the slow corner and setup at the fast one are not read here, nor "
        "any path but the worst of each mode. The table read is timed in func mode at the slow corner "
        "alone.",
        "",
    ]

    text = []
    for line in lines:
        text += textwrap.wrap(line, 78, break_on_hyphens=False) if not line.startswith(" ") else [line]
        text += [] if line else [""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(text).rstrip() + "\n")
    print(f"worst_paths: wrote {args.out} from {args.signoff} and {table_report}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, RuntimeError) as error:
        sys.exit(f"worst_paths: {error}")
