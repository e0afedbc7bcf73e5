# Pinout against the interface specification's pin table, the floorplan's pad ring and the RTL's pad cells.
# Run: python3 scripts/pinout_check.py --pinout doc/pinout.rst --interface doc/interface.rst \
#   --floorplan doc/floorplan.rst --rtl rtl/amasya_chip.sv

import argparse
import re
import sys

PAD_COUNT = 84
# The floorplan gives lower edges to the micron from a die 0.48 um narrower,
# which moves the pads placed from the centre and the east by up to 1 um.
POSITION_TOLERANCE_UM = 1.0
PAD_WIDTH_UM = 80.0
# Order along each side in the floorplan's ring table
ALONG = {"west": "y", "east": "y", "north": "x", "south": "x"}
# Revision 2.1 is pin-compatible with 2.0 and keeps its ring plan
RING_PLAN = {"2.1": "2.0"}
# Every output leaves through the 16 mA pad but the forwarded clock of the
# 120 MHz grade, which toggles twice a period and takes the 30 mA pad of the
# same footprint to swing in full into the board load
OUTPUT_PAD = "sg13g2_IOPadOut16mA"
FORWARDED_CLOCK = "rsp_clk"
FORWARDED_CLOCK_PAD = {"2.1": "sg13g2_IOPadOut30mA"}


def list_tables(path):
    """Every list-table of a reStructuredText file as a list of rows of cell strings, header first."""
    tables = []
    rows = None
    with open(path) as handle:
        for line in handle:
            text = line.rstrip("\n")
            if text.strip().startswith(".. list-table::"):
                rows = []
                tables.append(rows)
            elif rows is None:
                continue
            elif re.match(r"^   \* - ?", text):
                rows.append([text.split("- ", 1)[1].strip() if "- " in text else ""])
            elif re.match(r"^     - ?", text):
                rows[-1].append(text[7:].strip())
            elif re.match(r"^       \S", text) and rows and rows[-1]:
                rows[-1][-1] = (rows[-1][-1] + " " + text.strip()).strip()
            elif text.strip() and not text.startswith("   "):
                rows = None
    return tables


def table_with(path, header):
    """The first list-table whose header row starts with the given cells."""
    for rows in list_tables(path):
        if rows and tuple(rows[0][:len(header)]) == header:
            return rows[1:]
    raise RuntimeError(f"{path}: no table headed {', '.join(header)}")


def expand(name, high, low):
    """cmd_data, 9, 0 -> cmd_data[0] ... cmd_data[9], lowest bit first."""
    if high is None:
        return [name]
    if low is None:
        return [f"{name}[{high}]"]
    return [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]


PAD_TABLE = ("pad", "side", "x (um)", "y (um)", "signal", "dir")


def read_pinout(path):
    pads = []
    for row in table_with(path, PAD_TABLE):
        if len(row) != 10:
            raise RuntimeError(f"{path}: pad row of {len(row)} cells: {row}")
        number, side, x, y, signal, direction, cell, drive, supply, test = row
        plain = re.fullmatch(r"``([^`]+)``", signal)
        supply_pad = re.fullmatch(r"(IOVDD|IOVSS|VDD|VSS) \(pad_(?:io)?v(?:dd|ss)_(\d+)\)", signal)
        if plain:
            name = plain.group(1)
        elif supply_pad:
            name = f"{supply_pad.group(1)} {supply_pad.group(2)}"
        else:
            raise RuntimeError(f"{path}: cannot read the signal of pad {number}: '{signal}'")
        instance = supply_pad.group(0).split("(")[1].rstrip(")") if supply_pad else \
            "pad_" + name.replace("[", "_").replace("]", "")
        pads.append({"number": int(number), "side": side, "x": float(x), "y": float(y), "name": name,
                     "instance": instance, "cell": cell, "signal": bool(plain), "direction": direction,
                     "test": test})
    return pads


def read_interface(path):
    """{pin: direction} and the bits that the function column names as scan inputs, outputs and MBIST."""
    pins = {}
    uses = {"scan in": set(), "scan out": set(), "MBIST": set()}
    for row in table_with(path, ("pin", "dir", "width")):
        name, direction, width, function = row[0].strip("`"), row[1], int(row[2]), row[4]
        for bit in range(width):
            pins[f"{name}[{bit}]" if width > 1 else name] = direction
        for pattern, use in ((r"bits (\d+):(\d+) are the scan inputs", "scan in"),
                             (r"bits (\d+):(\d+) are the scan outputs", "scan out"),
                             (r"bits (\d+):(\d+) the MBIST result", "MBIST")):
            for high, low in re.findall(pattern, function):
                uses[use].update(expand(name, high, low))
    if not pins:
        raise RuntimeError(f"{path}: empty pin table")
    return pins, uses


def read_rtl_pads(path):
    """{instance: pad cell} of the chip's top."""
    with open(path) as handle:
        cells = dict((name, cell) for cell, name in re.findall(r"^\s*(?:\(\*[^)]*\*\)\s*)?(sg13g2_IOPad\w+)\s+(pad_\w+)\s*\(",
                                                                handle.read(), re.MULTILINE))
    if not cells:
        raise RuntimeError(f"{path}: no pad cells")
    return cells


def read_ring(path, revision=None):
    """{side: [(pad, lower edge or None), ...]} in the floorplan's order along each side. A revision
    with a ring of its own has a table headed with its name."""
    token = re.compile(r"``([a-z_]+)(?:\[(\d+)(?::(\d+))?\])?``|\b(IOVDD|IOVSS|VDD|VSS) (\d+)\b|\(([^)]*)\)|\bfiller\b")
    ring = {}
    header = ("side", "pads, in order" + (f", revision {revision}" if revision else ""))
    for side_text, pads_text in table_with(path, header):
        side = side_text.split(",")[0]
        if side not in ALONG:
            raise RuntimeError(f"{path}: unknown side '{side_text}'")
        entries = ring.setdefault(side, [])
        group = []
        for match in token.finditer(pads_text):
            name, high, low, supply, index, numbers = match.groups()
            if name:
                group = [[pad, None] for pad in expand(name, high, low)]
                entries.extend(group)
            elif supply:
                group = [[f"{supply} {index}", None]]
                entries.extend(group)
            elif numbers is not None:
                values = [float(value.replace(",", "")) for value in re.findall(r"[\d,]+(?:\.\d+)?", numbers)]
                if " to " in numbers and len(values) == 2 and group:
                    group[0][1], group[-1][1] = values
                elif " and " in numbers and len(values) == 2 and len(entries) >= 2:
                    entries[-2][1], entries[-1][1] = values
                elif len(values) == 1 and entries:
                    entries[-1][1] = values[0]
                else:
                    raise RuntimeError(f"{path}: cannot place '({numbers})' on the {side} side")
    if set(ring) != set(ALONG):
        raise RuntimeError(f"{path}: ring table covers {sorted(ring)}")
    return ring


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pinout", default="doc/pinout.rst")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--floorplan", default="doc/floorplan.rst")
    parser.add_argument("--rtl", default="rtl/amasya_chip.sv")
    parser.add_argument("--same-as", help="a pinout that this one must equal row for row, such as the release's")
    parser.add_argument("--revision", help="a revision with a ring plan or output pads of its own, such as 2.0")
    args = parser.parse_args()

    pads = read_pinout(args.pinout)
    pins, uses = read_interface(args.interface)
    ring = read_ring(args.floorplan, RING_PLAN.get(args.revision, args.revision))
    rtl_cells = read_rtl_pads(args.rtl)
    results = []

    def check(name, faults):
        results.append((name, faults))

    # Numbering
    numbers = [pad["number"] for pad in pads]
    check(f"{PAD_COUNT} pads numbered 1 to {PAD_COUNT} in order",
          [] if numbers == list(range(1, PAD_COUNT + 1)) else [f"numbers {numbers[:3]} ... {numbers[-3:]}, {len(numbers)} rows"])

    # Pin table
    signals = {pad["name"]: pad for pad in pads if pad["signal"]}
    repeated = sorted({pad["name"] for pad in pads if sum(other["name"] == pad["name"] for other in pads) > 1})
    check("every pad once", repeated)
    check("every pin of the pin table on a pad", sorted(set(pins) - set(signals)))
    check("no signal pad outside the pin table", sorted(set(signals) - set(pins)))
    check("directions as the pin table", [f"{name}: {pad['direction']}, table {pins[name]}"
                                          for name, pad in sorted(signals.items())
                                          if name in pins and pad["direction"] != pins[name]])
    markers = {"scan in": r"\bscan in\b", "scan out": r"\bscan out\b", "MBIST": r"\bMBIST (done|fail)\b"}
    for use, bits in uses.items():
        marked = {name for name, pad in signals.items() if re.search(markers[use], pad["test"])}
        check(f"{use} pins as the pin table",
              [f"{name} missing" for name in sorted(bits - marked)] + [f"{name} extra" for name in sorted(marked - bits)])

    # Pad cells of the RTL
    placed_cells = {pad["instance"]: pad["cell"] for pad in pads}
    check("every pad cell of the RTL, of the same master",
          [f"{name}: {placed_cells.get(name, 'missing')}, RTL {cell}" for name, cell in sorted(rtl_cells.items())
           if placed_cells.get(name) != cell] + [f"{name} not in the RTL" for name in sorted(set(placed_cells) - set(rtl_cells))])

    # Output pads of the revision
    clock_pad = FORWARDED_CLOCK_PAD.get(args.revision, OUTPUT_PAD)
    check(f"{FORWARDED_CLOCK} on {clock_pad}, every other output on {OUTPUT_PAD}" if clock_pad != OUTPUT_PAD
          else f"every output, {FORWARDED_CLOCK} included, on {OUTPUT_PAD}",
          [f"{name}: {pad['cell']}" for name, pad in sorted(signals.items()) if pad["direction"] == "out"
           and pad["cell"] != (clock_pad if name == FORWARDED_CLOCK else OUTPUT_PAD)]
          + ([] if FORWARDED_CLOCK in signals else [f"{FORWARDED_CLOCK} missing"]))

    # Ring plan
    for side, planned in ring.items():
        axis = ALONG[side]
        placed = sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: pad[axis])
        order = [pad["name"] for pad in placed]
        expected = [name for name, _ in planned]
        faults = []
        if order != expected:
            first = next((i for i, (a, b) in enumerate(zip(order, expected)) if a != b), min(len(order), len(expected)))
            faults.append(f"position {first + 1} along the side: pinout "
                          f"{order[first] if first < len(order) else 'none'}, floorplan "
                          f"{expected[first] if first < len(expected) else 'none'}")
        check(f"{side} side in the ring plan's order", faults)
        by_name = {pad["name"]: pad for pad in placed}
        check(f"{side} side at the ring plan's positions",
              [f"{name}: lower edge {by_name[name][axis] - PAD_WIDTH_UM / 2:.1f} um, plan {edge:.0f} um"
               for name, edge in planned
               if edge is not None and name in by_name
               and abs(by_name[name][axis] - PAD_WIDTH_UM / 2 - edge) > POSITION_TOLERANCE_UM])
    check("no pad off the ring plan", sorted({pad["name"] for pad in pads} - {name for side in ring.values() for name, _ in side}))

    # A revision that changes no pad
    if args.same_as:
        table = next(table for table in list_tables(args.pinout) if table and tuple(table[0][:6]) == PAD_TABLE)
        header, rows = table[0], table[1:]
        reference = table_with(args.same_as, PAD_TABLE)
        faults = [f"pad {row[0]}: " + ", ".join(f"{name} {value}, {other}" for name, value, other in zip(header, row, before)
                                              if value != other)
                  for row, before in zip(rows, reference) if row != before]
        if len(rows) != len(reference):
            faults.append(f"{len(rows)} pads, {args.same_as} has {len(reference)}")
        check(f"every pad as {args.same_as} has it", faults)

    for name, faults in results:
        print(f"{'PASS' if not faults else 'FAIL'}  {name}" + (f": {'; '.join(faults[:4])}" if faults else ""))
    failed = sum(1 for _, faults in results if faults)
    print(f"PINOUT {'FAIL' if failed else 'PASS'}: {len(results) - failed} of {len(results)} checks passed")
    sys.exit(1 if failed else 0)


try:
    main()
except (OSError, RuntimeError, ValueError) as error:
    sys.exit(f"pinout check: {error}")
