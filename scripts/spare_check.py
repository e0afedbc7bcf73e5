# Spare sets against the spare-cell map: tied off, gates and a scan flop in each, their share of the
# instances, and their reach over the L-shaped core.
# Run with OpenROAD's Python: openroad -python -exit scripts/spare_check.py --def LAYOUT.def --map MAP

import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db  # noqa: E402

SHARE_PCT = 1.5
REACH_UM = 250.0
STEP_UM = 5.0
PHYSICAL = re.compile(r"sg13g2_(fill_|decap_|antennanp)")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
FLOP = re.compile(r"sg13g2_sdf")


def read_map(path):
    """{set: [(instance, master, x, y), ...]} from lines 'INSTANCE MASTER X_UM Y_UM', the set being the
    instance's name less its last '_N' (spare_3_1 is in spare_3); '#' starts a comment."""
    sets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 4:
                raise RuntimeError(f"{path}:{number}: cannot read '{line.strip()}'")
            member = re.fullmatch(r"(\S+)_\d+", fields[0])
            name = member.group(1) if member else fields[0]
            sets.setdefault(name, []).append((fields[0], fields[1], float(fields[2]), float(fields[3])))
    if not sets:
        raise RuntimeError(f"{path} lists no spare set")
    return sets


def find(block, name):
    """An instance by its name with or without the DEF's escaped brackets."""
    plain = name.replace("\\", "")
    return block.findInst(name) or block.findInst(plain) or block.findInst(re.sub(r"([\[\]])", r"\\\1", plain))


def tied(inst):
    """Inputs that a tie cell does not drive, and outputs that load anything. A spare flop's clock pin
    stays on the clock, so that the tree takes it in."""
    loose = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND", "CLOCK") or iterm.getMTerm().getName() == "CLK":
            continue
        net = iterm.getNet()
        pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
        if iterm.isInputSignal():
            drivers = [other.getInst().getMaster().getName() for other in net.getITerms()
                       if other.isOutputSignal()] if net else []
            if len(drivers) != 1 or not TIE.match(drivers[0]):
                loose.append(pin)
        elif iterm.isOutputSignal() and net is not None:
            if any(other.isInputSignal() for other in net.getITerms()) or net.getBTerms():
                loose.append(pin)
    return loose


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--map", default="build/route/spare_cells.txt")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    sets = read_map(args.map)
    block = layout_db.load(args.layout, args.settings)
    dbu = block.getDbUnitsPerMicron()
    failed = []

    # Each set: placed, tied off, with gates and a scan flop
    points = []
    spares = 0
    for name, members in sorted(sets.items()):
        insts = [find(block, member[0]) for member in members]
        missing = [member[0] for member, inst in zip(members, insts) if inst is None or not inst.isPlaced()]
        if missing:
            failed.append(f"set {name}: {len(missing)} cells missing or unplaced, such as {missing[0]}")
            continue
        moved = [member[0] for member, inst in zip(members, insts)
                 if member[1] != inst.getMaster().getName()
                 or max(abs(member[2] * dbu - inst.getLocation()[0]), abs(member[3] * dbu - inst.getLocation()[1])) > 0.01 * dbu]
        if moved:
            failed.append(f"set {name}: {len(moved)} cells of another master or place than the map's, such as {moved[0]}")
        logic = [inst for inst in insts if not TIE.match(inst.getMaster().getName())]
        flops = [inst for inst in logic if FLOP.match(inst.getMaster().getName())]
        if not flops or len(flops) == len(logic):
            failed.append(f"set {name}: {len(flops)} scan flops and {len(logic) - len(flops)} gates")
        loose = [pin for inst in logic for pin in tied(inst)]
        if loose:
            failed.append(f"set {name}: {len(loose)} pins not tied off, such as {loose[0]}")
        spares += len(logic)
        points += [layout_db.centre(inst) for inst in logic]

    # Share of the instances, physical cells aside
    instances = sum(1 for inst in block.getInsts()
                    if inst.getMaster().isCore() and not PHYSICAL.match(inst.getMaster().getName()))
    share = 100.0 * spares / instances if instances else 0.0
    print(f"spare cells: {spares} in {len(sets)} sets, {share:.2f}% of {instances} instances "
          f"(at least {SHARE_PCT}%)")
    if share < SHARE_PCT:
        failed.append(f"{spares} spare cells are {share:.2f}% of the instances")

    # Reach: every point of the L on a fine grid, edges included, to the nearest spare cell
    (x0, y0, x1, y1), notch = layout_db.core_and_notch(block)
    step = int(STEP_UM * dbu)
    xs = numpy.unique(numpy.append(numpy.arange(x0, x1, step), x1))
    ys = numpy.unique(numpy.append(numpy.arange(y0, y1, step), y1))
    grid_x, grid_y = numpy.meshgrid(xs, ys)
    keep = ~((grid_x > notch[0]) & (grid_y > notch[1]))
    grid_x, grid_y = grid_x[keep].astype(float), grid_y[keep].astype(float)
    nearest = numpy.full(grid_x.shape, numpy.inf)
    for px, py in points:
        nearest = numpy.minimum(nearest, numpy.hypot(grid_x - px, grid_y - py))
    worst = int(numpy.argmax(nearest)) if points else 0
    farthest = nearest[worst] / dbu if points else float("inf")
    print(f"farthest core point from a spare cell: {farthest:.1f} um at "
          f"({grid_x[worst] / dbu:.1f}, {grid_y[worst] / dbu:.1f}) um (at most {REACH_UM:.0f} um)")
    if farthest > REACH_UM:
        failed.append(f"a core point lies {farthest:.1f} um from the nearest spare set")

    for line in failed:
        print(f"FAIL  {line}")
    print(f"SPARES {'FAIL' if failed else 'PASS'}: {len(failed)} faults")
    sys.exit(1 if failed else 0)


try:
    main()
except (OSError, RuntimeError) as error:
    sys.exit(f"spare check: {error}")
