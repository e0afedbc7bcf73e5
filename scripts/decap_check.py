# Decap share of the standard-cell area in each placement region of the floorplan.
# Run with OpenROAD's Python: openroad -python -exit scripts/decap_check.py --def LAYOUT.def

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db  # noqa: E402

SHARE_PCT = 4.0
DECAP = re.compile(r"sg13g2_decap_")
PHYSICAL = re.compile(r"sg13g2_(fill_|antennanp)")
CATCH_ALL = "column, beside the memories"


def regions(block):
    """Placement regions in the order that claims a point: the column's strips and channels, the
    north arm above the notch line, the west strip, the merge channels and the east region."""
    (core_x0, core_y0, core_x1, core_y1), notch = layout_db.core_and_notch(block)
    memory = layout_db.macros(block)
    column_x0, column_x1 = memory["table0"][0], memory["table0"][2]
    gather_x0, gather_x1 = memory["gather0"][0], memory["gather0"][2]

    def across_column(low, high):
        return (column_x0, memory[low][3] if low else core_y0, column_x1, memory[high][1])

    def between_gathers(low, high):
        return (gather_x0, memory[low][3], gather_x1, memory[high][1])
    return [
        ("spare rows under T0", across_column(None, "table0")),
        ("engine channel A", across_column("table0", "table1")),
        ("spare rows between T1 and T2", across_column("table1", "table2")),
        ("engine channel B", across_column("table2", "table3")),
        ("north arm", (core_x0, notch[1], notch[0], core_y1)),
        ("west strip", (core_x0, core_y0, column_x0, notch[1])),
        ("merge channel A", between_gathers("gather0", "gather1")),
        ("merge channel B", between_gathers("gather2", "gather3")),
        ("east region", (column_x1, core_y0, core_x1, notch[1])),
        (CATCH_ALL, (column_x0, core_y0, column_x1, notch[1])),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    block = layout_db.load(args.layout, args.settings)
    dbu = block.getDbUnitsPerMicron()
    areas = regions(block)
    cells = {name: 0.0 for name, _ in areas}
    decap = dict(cells)
    outside = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore() or PHYSICAL.match(master.getName()):
            continue
        point = layout_db.centre(inst)
        region = next((name for name, rect in areas if layout_db.inside(point, rect)), None)
        if region is None:
            outside.append(inst.getName())
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        (decap if DECAP.match(master.getName()) else cells)[region] += area

    # Every region of the floorplan needs decap; the column's remainder only where cells stand in it
    failed = 0
    print(f"{'region':32} {'cells um2':>11} {'decap um2':>10} {'share':>7}")
    for name, rect in areas:
        share = 100.0 * decap[name] / cells[name] if cells[name] else None
        judged = name != CATCH_ALL or cells[name] > 0.0
        if judged and (decap[name] == 0.0 or (share is not None and share < SHARE_PCT)):
            verdict = "FAIL"
            failed += 1
        else:
            verdict = "pass" if judged else "empty"
        shown = f"{share:6.2f}%" if share is not None else "      -"
        print(f"{name:32} {cells[name]:11.0f} {decap[name]:10.0f} {shown} {verdict}")
    total_cells, total_decap = sum(cells.values()), sum(decap.values())
    total = 100.0 * total_decap / total_cells if total_cells else 0.0
    print(f"{'whole core':32} {total_cells:11.0f} {total_decap:10.0f} {total:6.2f}%")
    if outside:
        failed += 1
        print(f"FAIL  {len(outside)} cells outside every region, such as {outside[0]}")
    if total < SHARE_PCT:
        failed += 1
    print(f"DECAP {'FAIL' if failed else 'PASS'}: at least {SHARE_PCT:.0f}% of the cell area in every region "
          f"of the floorplan, {total:.2f}% over the core")
    sys.exit(1 if failed else 0)


try:
    main()
except (OSError, RuntimeError) as error:
    sys.exit(f"decap check: {error}")
