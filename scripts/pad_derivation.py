#!/usr/bin/env python3
"""Output pads into the board load: the kit's pad Liberty at each corner, the response window at the
pins from a sign-off run's timing reports, and the switching outputs against the I/O supply pads."""

import argparse
import os
import re
import sys

CORNERS = (
    ("slow", "slow_1p08V_125C", "sg13g2_io_slow_1p08V_3p0V_125C.lib"),
    ("typical", "typ_1p20V_25C", "sg13g2_io_typ_1p2V_3p3V_25C.lib"),
    ("fast", "fast_1p32V_m40C", "sg13g2_io_fast_1p32V_3p6V_m40C.lib"),
)
PADS = ("sg13g2_IOPadOut16mA", "sg13g2_IOPadOut30mA")
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
LOAD_PF = 10.0
PERIOD_NS = 10.0
OUTPUT_DELAY_NS = 4.0
UNCERTAINTY_NS = 0.3
# The 18 response outputs that a clk edge can switch together, and rsp_clk
SWITCHING_OUTPUTS = 19
# I/O supply pairs at the two ends of the response group, and in the whole ring
NEAR_SUPPLY_PAIRS = 2
RING_SUPPLY_PAIRS = 4
# LVCMOS low-level margin at the host: VIL of 0.8 V less VOL of 0.4 V
BOUNCE_BUDGET_V = 0.4

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!\[\]]+|[(){};,:]')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in TOKEN.finditer(text):
        yield match.group(0)


def parse_group(stream):
    """Reads statements up to the closing brace: a list of (name, arguments, body or None)."""
    statements = []
    for token in stream:
        if token == "}":
            return statements
        if token == ";":
            continue
        name = token
        following = next(stream)
        if following == ":":
            value = []
            for part in stream:
                if part == ";":
                    break
                value.append(part)
            statements.append((name, value, None))
            continue
        if following != "(":
            raise ValueError(f"unexpected {following!r} after {name}")
        arguments = []
        for part in stream:
            if part == ")":
                break
            if part != ",":
                arguments.append(part.strip('"'))
        after = next(stream)
        if after == "{":
            statements.append((name, arguments, parse_group(stream)))
        else:
            statements.append((name, arguments, None))
            if after != ";":
                raise ValueError(f"unexpected {after!r} after {name}({arguments})")
    return statements


def groups(statements, name, argument=None):
    return [body for kind, arguments, body in statements
            if kind == name and body is not None and (argument is None or arguments[:1] == [argument])]


def attribute(statements, name):
    for kind, value, body in statements:
        if kind == name and body is None:
            return value
    raise KeyError(name)


def numbers(strings):
    return [float(value) for string in strings for value in string.strip('"').split(",")]


def interpolate(table, slew, load):
    """Bilinear interpolation in a Liberty table indexed by input slew and load."""
    slews, loads, values = table
    if not (slews[0] <= slew <= slews[-1] and loads[0] <= load <= loads[-1]):
        raise ValueError(f"slew {slew} ns or load {load} pF lies outside the table")

    def bracket(axis, point):
        for index in range(len(axis) - 1):
            if axis[index] <= point <= axis[index + 1]:
                return index, (point - axis[index]) / (axis[index + 1] - axis[index])
        raise ValueError(point)

    row, row_share = bracket(slews, slew)
    column, column_share = bracket(loads, load)
    width = len(loads)

    def value(i, j):
        return values[i * width + j]

    low = value(row, column) * (1 - column_share) + value(row, column + 1) * column_share
    high = value(row + 1, column) * (1 - column_share) + value(row + 1, column + 1) * column_share
    return low * (1 - row_share) + high * row_share


def read_pads(path):
    with open(path) as handle:
        stream = tokens(handle.read())
    header = [next(stream) for _ in range(5)]
    if header[0] != "library" or header[-1] != "{":
        raise ValueError(f"{path} does not open with a library group")
    library = parse_group(stream)
    voltages = {arguments[0]: float(arguments[1]) for kind, arguments, body in library
                if kind == "voltage_map" and body is None}
    pads = {}
    for name in PADS:
        cell = groups(library, "cell", name)
        if len(cell) != 1:
            raise KeyError(f"{name} not in {path}")
        pad = groups(cell[0], "pin", "pad")[0]
        arc = [timing for timing in groups(pad, "timing") if attribute(timing, "related_pin") == ['"c2p"']]
        if len(arc) != 1:
            raise KeyError(f"{name}: no single c2p to pad arc in {path}")
        tables = {}
        for table_name in TABLES:
            table = groups(arc[0], table_name)[0]
            tables[table_name] = (numbers(attribute(table, "index_1")),
                                  numbers(attribute(table, "index_2")),
                                  numbers(attribute(table, "values")))
        pads[name] = {
            "max_capacitance": float(attribute(pad, "max_capacitance")[0]),
            "drive_ma": float(attribute(pad, "drive_current")[0]),
            "tables": tables,
            "load_range": (tables["cell_rise"][1][0], tables["cell_rise"][1][-1]),
        }
    return voltages, pads


PATH_LINE = re.compile(r"^\s*(?:\d+\s+[0-9.]+\s+)?([0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v])\s+(\S+)")


def response_path(report):
    """First rsp_clk path of a report: the data driver's arrival and slew, the rsp_clk driver's
    arrival (one period taken off on setup) and slew, and the slack."""
    with open(report) as handle:
        text = handle.read()
    for block in text.split("Startpoint: ")[1:]:
        if "Path Group: rsp_clk" not in block:
            continue
        lines = block.splitlines()
        found = {}
        previous = None
        for line in lines:
            match = PATH_LINE.match(line)
            if not match:
                continue
            slew, delay, time, edge, pin = match.groups()
            if pin.startswith("pad_rsp_") and pin.endswith("/pad"):
                key = "clock" if pin == "pad_rsp_clk/pad" else "data"
                if previous is None:
                    raise ValueError(f"{report}: no driver before {pin}")
                found[key] = (float(previous[2]), float(previous[0]), pin, edge, float(delay))
            previous = (slew, delay, time)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack", block, re.M)
        if set(found) != {"data", "clock"} or not slack:
            raise ValueError(f"{report}: the rsp_clk path lacks a data pad, the rsp_clk pad or its slack")
        return found, float(slack.group(1))
    raise ValueError(f"{report}: no rsp_clk path")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", default="build/signoff/amasya", help="sign-off's out folder")
    args = parser.parse_args()
    library_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_io/lib")

    print("Pads into %.1f pF (Liberty, interpolated in load and input slew)" % LOAD_PF)
    print("corner pad max_cap_pF table_pF slew_in_ns rise_ns fall_ns rise_tr_ns fall_tr_ns")
    corners = {}
    for corner, name, library in CORNERS:
        voltages, pads = read_pads(os.path.join(library_dir, library))
        setup, setup_slack = response_path(os.path.join(args.signoff, "timing/func", name, "setup.rpt"))
        hold, hold_slack = response_path(os.path.join(args.signoff, "timing/func", name, "hold.rpt"))
        corners[corner] = (voltages, pads, setup, hold, setup_slack, hold_slack)
        for pad_name, pad in pads.items():
            tables = pad["tables"]
            slew = setup["data"][1]
            figures = [interpolate(tables[table], slew, LOAD_PF) for table in TABLES]
            print("%s %s %.2f %g-%g %.3f %.3f %.3f %.3f %.3f" % (
                corner, pad_name, pad["max_capacitance"], *pad["load_range"], slew, *figures))

    print()
    print("Response window at the pins: core side from the sign-off reports (5% OCV), pads from Liberty")
    print("corner pad data_late_ns clock_early_ns setup_skew_ns setup_margin_ns"
          " data_early_ns clock_late_ns hold_skew_ns signoff_setup_ns signoff_hold_ns")
    for corner, (voltages, pads, setup, hold, setup_slack, hold_slack) in corners.items():
        for pad_name, pad in pads.items():
            tables = pad["tables"]

            def pad_delay(slew, tables=tables):
                return [interpolate(tables[table], slew, LOAD_PF) for table in ("cell_rise", "cell_fall")]

            data_late = setup["data"][0] + max(pad_delay(setup["data"][1]))
            clock_early = setup["clock"][0] - PERIOD_NS + pad_delay(setup["clock"][1])[0]
            data_early = hold["data"][0] + min(pad_delay(hold["data"][1]))
            clock_late = hold["clock"][0] + pad_delay(hold["clock"][1])[0]
            setup_skew = data_late - clock_early
            hold_skew = data_early - clock_late
            margin = PERIOD_NS - setup_skew - OUTPUT_DELAY_NS - UNCERTAINTY_NS
            print("%s %s %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f" % (
                corner, pad_name, data_late, clock_early, setup_skew, margin, data_early, clock_late,
                hold_skew, setup_slack, hold_slack))

    print()
    print("Switching outputs: %d outputs into %.1f pF, all one way at once" % (SWITCHING_OUTPUTS, LOAD_PF))
    print("corner pad iovdd_V edge_ns output_mA total_mA near_pad_mA ring_pad_mA"
          " near_L_max_nH ring_L_max_nH")
    for corner, (voltages, pads, setup, hold, setup_slack, hold_slack) in corners.items():
        supply = voltages["iovdd"]
        for pad_name, pad in pads.items():
            tables = pad["tables"]
            slew = setup["data"][1]
            edge = min(interpolate(tables[table], slew, LOAD_PF) for table in ("rise_transition", "fall_transition"))
            # The load current while the pin swings from 10% to 90%, and the supply current ramping
            # to it over one such edge.
            current = LOAD_PF * 1e-12 * 0.8 * supply / (edge * 1e-9)
            total = SWITCHING_OUTPUTS * current
            limits = []
            for pairs in (NEAR_SUPPLY_PAIRS, RING_SUPPLY_PAIRS):
                slope = total / pairs / (edge * 1e-9)
                limits.append(BOUNCE_BUDGET_V / slope * 1e9)
            print("%s %s %.2f %.3f %.2f %.0f %.0f %.0f %.2f %.2f" % (
                corner, pad_name, supply, edge, current * 1e3, total * 1e3, total / NEAR_SUPPLY_PAIRS * 1e3,
                total / RING_SUPPLY_PAIRS * 1e3, *limits))
    return 0


if __name__ == "__main__":
    sys.exit(main())
