# Spare sets against the spare-cell map: in place, with gates and a scan flop, the cells that a
# metal-only change has taken, the free cells' share of the instances and the reach of each cell type.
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


def describe(pins):
    return ", ".join(f"{pin} open" if net is None else f"{pin} {'on' if direction == 'input' else 'drives'} {net.getName()}"
                     for pin, direction, net in sorted(pins, key=lambda pin: (pin[1], pin[0])))


def open_inputs(pins):
    """Inputs of a taken cell that nothing drives."""
    return [pin for pin, direction, net in pins if direction == "input" and (
        net is None or not any(other.isOutputSignal() for other in net.getITerms()) and not net.getBTerms())]


def core_grid(block):
    """Every point of the L on a fine grid, edges included, in database units."""
    dbu = block.getDbUnitsPerMicron()
    (x0, y0, x1, y1), notch = layout_db.core_and_notch(block)
    step = int(STEP_UM * dbu)
    xs = numpy.unique(numpy.append(numpy.arange(x0, x1, step), x1))
    ys = numpy.unique(numpy.append(numpy.arange(y0, y1, step), y1))
    grid_x, grid_y = numpy.meshgrid(xs, ys)
    keep = ~((grid_x > notch[0]) & (grid_y > notch[1]))
    return grid_x[keep].astype(float), grid_y[keep].astype(float)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--map", default="build/route/spare_cells.txt")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--allow-taken", action="store_true",
                        help="a later revision: cells taken by a metal-only change are listed, not faults")
    args = parser.parse_args()

    sets = read_map(args.map)
    block = layout_db.load(args.layout, args.settings)
    dbu = block.getDbUnitsPerMicron()
    tie_nets = layout_db.spare_tie_nets(block)
    failed = []

    # Each set: placed as the map has it, with gates and a scan flop, each cell free or taken
    points = {}
    free_masters = {}
    masters = set()
    lost = {}
    free = taken = 0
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
        points[name] = [layout_db.centre(inst) for inst in logic]
        free_masters[name] = set()
        loose = []
        for inst in logic:
            master = inst.getMaster().getName()
            masters.add(master)
            pins = layout_db.spare_use(inst, tie_nets.get(name, set()))
            if not pins:
                free += 1
                free_masters[name].add(master)
                continue
            taken += 1
            lost.setdefault(master, set()).add(name)
            loose += [f"{inst.getName()}/{pin}" for pin, _, _ in pins]
            if args.allow_taken:
                print(f"taken  {inst.getName()} {master}: {describe(pins)}")
                unused = open_inputs(pins)
                if unused:
                    failed.append(f"{inst.getName()} is taken with {' '.join(unused)} open")
        if loose and not args.allow_taken:
            failed.append(f"set {name}: {len(loose)} pins not tied off, such as {loose[0]}")

    # Share of the instances, physical cells aside
    instances = sum(1 for inst in block.getInsts()
                    if inst.getMaster().isCore() and not PHYSICAL.match(inst.getMaster().getName()))
    share = 100.0 * free / instances if instances else 0.0
    print(f"spare cells: {free} free and {taken} taken in {len(sets)} sets, the free ones {share:.2f}% of "
          f"{instances} instances (at least {SHARE_PCT}%)")
    if share < SHARE_PCT:
        failed.append(f"{free} free spare cells are {share:.2f}% of the instances, under {SHARE_PCT}%")

    # Reach of each cell type: distance to the nearest cell of a set that still holds a free one.
    # A set is where its cells are, taken or not.
    grid_x, grid_y = core_grid(block)
    distance = {}
    for name, centres in points.items():
        distance[name] = numpy.full(grid_x.shape, numpy.inf)
        for px, py in centres:
            distance[name] = numpy.minimum(distance[name], numpy.hypot(grid_x - px, grid_y - py))

    def farthest(holders):
        nearest = numpy.full(grid_x.shape, numpy.inf)
        for name in holders:
            nearest = numpy.minimum(nearest, distance[name])
        worst = int(numpy.argmax(nearest))
        return nearest[worst] / dbu, grid_x[worst] / dbu, grid_y[worst] / dbu

    # A set that lost one of two cells of a type still counts for it; the figure without such sets is
    # given beside it.
    reaches = {}
    for master in sorted(masters):
        holders = [name for name in points if master in free_masters[name]]
        if not holders:
            failed.append(f"no set holds a free {master}")
            continue
        reaches[master] = farthest(holders)
        reach, x, y = reaches[master]
        untouched = [name for name in holders if name not in lost.get(master, set())]
        strict = f", {farthest(untouched)[0]:.1f} um from the {len(untouched)} that lost none" \
            if untouched and len(untouched) < len(holders) else ""
        print(f"reach of {master}: {reach:.1f} um at ({x:.1f}, {y:.1f}) um from the {len(holders)} sets "
              f"that hold a free one{strict}")
        if reach > REACH_UM:
            failed.append(f"a core point lies {reach:.1f} um from the nearest set with a free {master}")
    if reaches:
        worst = max(reaches, key=lambda master: reaches[master][0])
        reach, x, y = reaches[worst]
        types = "every cell type" if len(set(reaches.values())) == 1 else worst
        print(f"farthest core point from a set that holds a free cell of each type: {reach:.1f} um at "
              f"({x:.1f}, {y:.1f}) um, for {types} (at most {REACH_UM:.0f} um)")

    for line in failed:
        print(f"FAIL  {line}")
    print(f"SPARES {'FAIL' if failed else 'PASS'}: {len(failed)} faults")
    sys.exit(1 if failed else 0)


try:
    main()
except (OSError, RuntimeError) as error:
    sys.exit(f"spare check: {error}")
