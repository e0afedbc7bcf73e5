# Floorplan targets of amasya_chip, held against a saved layout and the flow's settings.
# Run with OpenROAD's Python: openroad -python -exit scripts/floorplan_check.py --def LAYOUT.def

import argparse
import os
import re
import subprocess
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db  # noqa: E402

SETTINGS = (
    "core_utilization notch_fraction notch_keepout_um scan_growth_um2 pinless_halo_um spare_rows signal_layers "
    "tech_lef cell_lefs physical_cells"
).split()
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = {"Metal1", "Metal5", "TopMetal1", "TopMetal2"}
UTILIZATION_TOLERANCE = 1.0


class Checks:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def expect(self, name, ok, detail=""):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'pass' if ok else 'FAIL'}  {name}{': ' + detail if detail else ''}")


def read_settings(path):
    """Sources the flow's settings in tclsh and returns the values that the checks use."""
    script = f"source {path}\n" + "".join(f"puts [list {name} ${name}]\n" for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(" ")
        values[name] = value.strip("{}")
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise RuntimeError(f"settings lack {missing}")
    return values


def load(settings, def_path):
    db = odb.dbDatabase.create()
    odb.read_lef(db, settings["tech_lef"])
    for lef in settings["cell_lefs"].split():
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), def_path)
    if chip is None:
        raise RuntimeError(f"cannot read {def_path}")
    return chip.getBlock()


def bbox(item):
    box = item.getBBox()
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def bbox_of_shape(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def contains(outer, inner):
    return (outer.xMin() <= inner.xMin() and inner.xMax() <= outer.xMax()
            and outer.yMin() <= inner.yMin() and inner.yMax() <= outer.yMax())


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def rect(x0, y0, x1, y1):
    return odb.Rect(int(x0), int(y0), int(x1), int(y1))


def wire_segments(wire):
    """Yields the layer and box of each straight piece of a routed signal wire."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = last = None
    while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer, last = decoder.getLayer(), None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            if last is not None and layer is not None:
                yield layer, rect(min(last[0], point[0]), min(last[1], point[1]),
                                  max(last[0], point[0]) + 1, max(last[1], point[1]) + 1)
            last = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer()


def area_um2(box, dbu):
    return box.dx() * box.dy() / dbu / dbu


def notch_of(block):
    """The core area is the L's bounding box; the notch is its north-east corner, held by a hard
    placement blockage."""
    core = block.getCoreArea()
    corner = [bbox(b) for b in block.getBlockages()
              if not b.isSoft() and bbox(b).xMax() >= core.xMax() and bbox(b).yMax() >= core.yMax()]
    if not corner:
        raise RuntimeError("no hard placement blockage in the core's north-east corner")
    return core, rect(corner[0].xMin(), corner[0].yMin(), core.xMax(), core.yMax())


def netlist_cells(settings, def_path):
    """Names of the instances in a floorplan: the synthesized netlist's cells."""
    return {inst.getName() for inst in load(settings, def_path).getInsts()}


def check_utilization(checks, block, settings, dbu, core, notch, netlist, given_core=False):
    """Cells after scan replacement, before buffering, tree and fill: those of the netlist, and
    plain flops counted at their scan size."""
    physical = settings["physical_cells"].split()
    cell_area = macro_area = 0.0
    flops = 0
    for inst in block.getInsts():
        if netlist is not None and inst.getName() not in netlist:
            continue
        master = inst.getMaster()
        box = rect(0, 0, master.getWidth(), master.getHeight())
        if master.isBlock():
            macro_area += area_um2(box, dbu)
        elif master.isCore() and not any(re.fullmatch(p.replace("*", ".*"), master.getName()) for p in physical):
            cell_area += area_um2(box, dbu)
            if re.match(r"sg13g2_df", master.getName()):
                flops += 1
    scan_area = cell_area + float(settings["scan_growth_um2"]) * flops
    l_area = area_um2(core, dbu) - area_um2(notch, dbu)
    utilization = 100.0 * (scan_area + macro_area) / l_area
    target = 100.0 * float(settings["core_utilization"])
    if given_core:
        # A core box kept from an earlier die may hold less than the target, never more
        checks.expect("utilization over the given L at most the target", utilization <= target + UTILIZATION_TOLERANCE,
                      f"{utilization:.2f}% (cells {cell_area:.0f} um2 with {flops} flops to replace, "
                      f"macros {macro_area:.0f} um2, L {l_area:.0f} um2), target {target:.0f}%")
        return
    checks.expect("utilization over the L", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  f"{utilization:.2f}% (cells {cell_area:.0f} um2 with {flops} flops to replace, "
                  f"macros {macro_area:.0f} um2, L {l_area:.0f} um2), target {target:.0f}%")


def check_notch(checks, block, settings, core, notch):
    fraction = float(settings["notch_fraction"])
    width = notch.dx() / core.dx()
    height = notch.dy() / core.dy()
    checks.expect("notch size", abs(width - fraction) < 0.005 and abs(height - fraction) < 0.005,
                  f"{100 * width:.1f}% of the core's width by {100 * height:.1f}% of its height")
    rows = [row.getName() for row in block.getRows() if overlaps(bbox(row), notch)]
    checks.expect("no rows in the notch", not rows, ", ".join(rows[:5]))
    insts = [inst.getName() for inst in block.getInsts() if overlaps(bbox(inst), notch)]
    checks.expect("no cells or macros in the notch", not insts, ", ".join(insts[:5]))

    # Rows of the north arm end at the notch's west edge. Those of the east strip end at its south
    # edge, or one row below it, where the row along the notch line is cut. A keep-out strip beside
    # the notch moves both ends back by its width.
    dbu = block.getDbUnitsPerMicron()
    keepout = round(float(settings["notch_keepout_um"]) * dbu)
    core_rows = [bbox(row) for row in block.getRows() if row.getSite().getClass() != "PAD"]
    row_height = core_rows[0].dy()
    arm_end = max(box.xMax() for box in core_rows if box.yMax() == core.yMax())
    strip_top = max(box.yMax() for box in core_rows if box.xMax() == core.xMax())
    checks.expect("rows meet the notch's hard placement blockage",
                  arm_end == notch.xMin() - keepout
                  and notch.yMin() - keepout - row_height <= strip_top <= notch.yMin() - keepout,
                  f"north arm rows end at x {arm_end / dbu:.2f} um, east strip rows at y {strip_top / dbu:.2f} um, "
                  f"blockage from ({notch.xMin() / dbu:.2f}, {notch.yMin() / dbu:.2f}) um")

    routing = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    blocked = {o.getBBox().getTechLayer().getName() for o in block.getObstructions()
               if o.getBBox().getTechLayer() is not None and contains(bbox(o), notch)}
    missing = [name for name in routing if name not in blocked]
    checks.expect("notch is a routing blockage on every layer", not missing, " ".join(missing))
    shapes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if overlaps(bbox_of_shape(box), notch):
                    shapes.append(net.getName())
        wire = net.getWire()
        if wire is not None and any(overlaps(box, notch) for _, box in wire_segments(wire)):
            shapes.append(net.getName())
    checks.expect("no grid or routing in the notch", not shapes, " ".join(sorted(set(shapes))[:5]))


def pad_side(box, die):
    if box.xMax() <= die.xMin() + (die.dx() // 4) and box.dx() > box.dy():
        return "west"
    if box.xMin() >= die.xMax() - (die.dx() // 4) and box.dx() > box.dy():
        return "east"
    if box.yMax() <= die.yMin() + (die.dy() // 4):
        return "south"
    return "north"


def check_pads(checks, block, core, notch, west_half=False):
    die = block.getDieArea()
    pads = {}
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("sg13g2_IOPad"):
            pads[inst.getName()] = (inst, pad_side(bbox(inst), die))
    checks.expect("84 pads", len(pads) == 84, f"{len(pads)}")
    wrong = []
    for name, (inst, side) in sorted(pads.items()):
        box = bbox(inst)
        port = name.removeprefix("pad_")
        bit = re.fullmatch(r"cmd_data_(\d+)", port)
        if bit and int(bit.group(1)) >= 20:
            ok = side == "north" and box.xMax() <= notch.xMin()
        elif port.startswith("cmd_"):
            ok = side == "west"
        elif port.startswith("rsp_"):
            ok = side == "east" and box.yMax() <= notch.yMin()
        elif re.fullmatch(r"(vdd|vss)_\d", port):
            faces_notch = (side == "north" and box.xMax() > notch.xMin()) or side == "east"
            ok = not faces_notch
        elif re.fullmatch(r"io(vdd|vss)_\d", port):
            ok = True
        else:
            ok = side == "south"
        if not ok:
            wrong.append(f"{name} on the {side}")
    checks.expect("pad sides", not wrong, ", ".join(wrong[:6]))
    if west_half:
        middle = (die.xMin() + die.xMax()) / 2
        east = [name for name, (inst, side) in sorted(pads.items())
                if name.startswith("pad_cmd_") and side == "north" and bbox(inst).xMax() > middle]
        checks.expect("north command pads in the west half of the die", not east, ", ".join(east[:6]))
    for kind in ("vdd", "vss", "iovdd", "iovss"):
        count = sum(1 for name in pads if re.fullmatch(rf"pad_{kind}_\d", name))
        checks.expect(f"{kind} pads", count == (6 if kind in ("vdd", "vss") else 4), f"{count}")

    east_low = sorted((bbox(inst).yMin(), name) for name, (inst, side) in pads.items()
                      if side == "east" and bbox(inst).yMax() <= notch.yMin())
    others = [name for _, name in east_low if not name.startswith("pad_rsp_")]
    checks.expect("exactly the 19 response pads face the core on the east",
                  len(east_low) == 19 and not others, f"{len(east_low)} pads, others: {' '.join(others)}")
    above = sorted((bbox(inst).yMin(), name) for name, (inst, side) in pads.items()
                   if side == "east" and bbox(inst).yMin() >= notch.yMin())
    top_pair = {re.sub(r"_\d$", "", name) for _, name in above[:2]}
    checks.expect("I/O supply pair above the response pads", top_pair == {"pad_iovdd", "pad_iovss"},
                  " ".join(name for _, name in above[:2]))
    south = sorted((bbox(inst).xMin(), name) for name, (inst, side) in pads.items() if side == "south")
    end_pair = {re.sub(r"_\d$", "", name) for _, name in south[-2:]}
    checks.expect("I/O supply pair below the response pads, at the south-east corner",
                  end_pair == {"pad_iovdd", "pad_iovss"}, " ".join(name for _, name in south[-2:]))
    clock, side = pads.get("pad_clk", (None, None))
    centre = (die.xMin() + die.xMax()) / 2
    offset = abs(bbox(clock).xCenter() - centre) / die.dx() if clock else 1.0
    checks.expect("clock pad south of centre", side == "south" and offset < 0.1,
                  f"{100 * offset:.1f}% of the die's width from its centre")


def pin_edges(inst):
    """The macro's pin edge: south in R0, north in MX."""
    return "south" if inst.getOrient() == "R0" else "north"


def check_macros(checks, block, dbu, core, notch, settings):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    checks.expect("nine macros", len(macros) == 9, f"{len(macros)}")
    turned = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if inst.getOrient() not in ("R0", "MX")]
    checks.expect("macros flat (R0 or MX)", not turned, ", ".join(turned))
    unplaced = [inst.getName() for inst in macros if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    checks.expect("macros fixed", not unplaced, ", ".join(unplaced))
    grid = block.getTech().getManufacturingGrid()
    off_grid = [inst.getName() for inst in macros
                if inst.getLocation()[0] % grid or inst.getLocation()[1] % grid]
    checks.expect("macros on the manufacturing grid", not off_grid, ", ".join(off_grid))
    outside = [inst.getName() for inst in macros
               if not contains(core, bbox(inst)) or overlaps(bbox(inst), notch)]
    checks.expect("macros inside the L", not outside, ", ".join(outside))

    def unit(pattern):
        found = [inst for inst in macros if re.search(pattern, inst.getName())]
        return found[0] if len(found) == 1 else None
    tables = [unit(rf"(^|\.)u_table{i}\.") for i in range(4)]
    gathers = [unit(rf"(^|\.)u_gather{i}\.") for i in range(4)]
    context = unit(r"(^|\.)u_context\.")
    if None in tables or None in gathers or context is None:
        checks.expect("macros found by wrapper", False)
        return
    order = [inst.getOrient() for inst in tables + gathers] + [context.getOrient()]
    checks.expect("pin edges face the channels", order == ["MX", "R0"] * 4 + ["R0"], " ".join(order))
    column = [bbox(inst) for inst in tables]
    checks.expect("tables in one column, west of centre",
                  len({box.xMin() for box in column}) == 1
                  and all(column[i].yMax() < column[i + 1].yMin() for i in range(3))
                  and column[0].xCenter() < core.xCenter())
    checks.expect("column reaches above the notch line, west of the notch",
                  column[3].yMax() > notch.yMin() and column[3].xMax() < notch.xMin())
    checks.expect("context memory at the top of the north arm",
                  bbox(context).yMin() > column[3].yMax() and bbox(context).xMax() < notch.xMin())
    for pair, (low, high) in (("A", (0, 1)), ("B", (2, 3))):
        channel = (column[low].yMax() + column[high].yMin()) / 2
        merge_low, merge_high = bbox(gathers[low]).yMax(), bbox(gathers[high]).yMin()
        checks.expect(f"merge channel {pair} level with engine channel {pair}",
                      merge_low < channel < merge_high and bbox(gathers[low]).xMin() > column[low].xMax(),
                      f"engine channel at {channel / dbu:.1f} um, merge channel {merge_low / dbu:.1f} "
                      f"to {merge_high / dbu:.1f} um")

    halo = int(float(settings["pinless_halo_um"]) * dbu)
    cells = [inst for inst in block.getInsts() if inst.getMaster().isCore()]
    intruders = []
    for macro in macros:
        box = bbox(macro)
        pins = pin_edges(macro)
        keepout = rect(box.xMin() - halo, box.yMin() - (0 if pins == "south" else halo),
                       box.xMax() + halo, box.yMax() + (0 if pins == "north" else halo))
        intruders += [f"{cell.getName()} by {macro.getName()}" for cell in cells
                      if cell.getPlacementStatus() != "NONE" and overlaps(bbox(cell), keepout)]
    checks.expect(f"no cell within {settings['pinless_halo_um']} um of a pinless edge", not intruders,
                  ", ".join(intruders[:4]))

    spare_height = int(settings["spare_rows"]) * block.getRows()[0].getSite().getHeight()
    strips = {"below T0": rect(column[0].xMin(), core.yMin(), column[0].xMax(), column[0].yMin() - halo),
              "between T1 and T2": rect(column[1].xMin(), column[1].yMax() + halo,
                                        column[1].xMax(), column[2].yMin() - halo)}
    for name, strip in strips.items():
        rows = [bbox(row) for row in block.getRows()]
        covered = sum(box.dy() for box in rows if box.xMin() <= strip.xMin() and box.xMax() >= strip.xMax()
                      and strip.yMin() <= box.yMin() and box.yMax() <= strip.yMax())
        checks.expect(f"spare rows {name}", covered >= spare_height,
                      f"{covered / dbu:.2f} um of rows across the column")


def placed(inst, shape):
    """A shape of a flat macro's master where the macro stands: R0 as drawn, MX mirrored north to south."""
    box = bbox(inst)
    if inst.getOrient() == "MX":
        return rect(box.xMin() + shape.xMin(), box.yMax() - shape.yMax(),
                    box.xMin() + shape.xMax(), box.yMax() - shape.yMin())
    return rect(box.xMin() + shape.xMin(), box.yMin() + shape.yMin(),
                box.xMin() + shape.xMax(), box.yMin() + shape.yMax())


def check_grid(checks, block, dbu, settings):
    vdd, vss = block.findNet("VDD"), block.findNet("VSS")
    if vdd is None or vss is None or not vdd.getSWires():
        print("note  no power grid in this layout: grid checks left out")
        return
    layers = set()
    straps = {"VDD": [], "VSS": []}
    for net in (vdd, vss):
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                layers.add(box.getTechLayer().getName())
                if box.getTechLayer().getName() == "Metal5":
                    straps[net.getName()].append(bbox_of_shape(box))
    checks.expect("grid on Metal1, Metal5, TopMetal1 and TopMetal2 only", layers <= GRID_LAYERS,
                  " ".join(sorted(layers)))
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    halo = int(float(settings["pinless_halo_um"]) * dbu)
    keepouts = [rect(b.xMin() - halo, b.yMin(), b.xMax() + halo, b.yMax()) for b in map(bbox, macros)]
    outside = [box for boxes in straps.values() for box in boxes
               if not any(contains(keepout, box) for keepout in keepouts)]
    checks.expect("Metal5 straps over macros and their side halos only", not outside, f"{len(outside)} elsewhere")
    missed = []
    for inst in macros:
        for mterm in inst.getMaster().getMTerms():
            if mterm.getSigType() not in ("POWER", "GROUND"):
                continue
            net = "VSS" if mterm.getSigType() == "GROUND" else "VDD"
            for mpin in mterm.getMPins():
                for geometry in mpin.getGeometry():
                    if geometry.getTechLayer().getName() != "Metal4":
                        continue
                    box = placed(inst, geometry)
                    if not any(overlaps(box, strap) for strap in straps[net]):
                        missed.append(f"{inst.getName()}/{mterm.getName()}")
    checks.expect("every Metal4 supply pin of every macro crossed by a Metal5 strap", not missed,
                  f"{len(missed)} missed, first {', '.join(sorted(set(missed))[:3])}")

    # A Metal1 rail along each edge of every row: VSS below and VDD above an upright row, the
    # other way round in a flipped one. A gap narrower than a site is bridged by any cell's pins.
    rails = {}
    for net in (vdd, vss):
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "Metal1":
                    key = (net.getName(), (box.yMin() + box.yMax()) // 2)
                    rails.setdefault(key, []).append((box.xMin(), box.xMax()))
    gaps = []
    for row in block.getRows():
        if row.getSite().getClass() == "PAD":
            continue
        box, site = bbox(row), row.getSite().getWidth()
        upright = row.getOrient() == "R0"
        for net, edge in (("VSS" if upright else "VDD", box.yMin()), ("VDD" if upright else "VSS", box.yMax())):
            x = box.xMin()
            for low, high in sorted(rails.get((net, edge), [])) + [(box.xMax(), box.xMax())]:
                if min(low, box.xMax()) - x >= site:
                    gaps.append(f"{row.getName()} without {net} from x {x / dbu:.2f} to "
                                f"{min(low, box.xMax()) / dbu:.2f} um")
                x = max(x, high)
                if x >= box.xMax():
                    break
    checks.expect("a VSS and a VDD rail along every row", not gaps,
                  f"stretches without one: {len(gaps)}, such as {gaps[0]}" if gaps else f"{len(block.getRows())} rows")


def check_layers(checks, block, settings):
    low, _, high = settings["signal_layers"].partition("-")
    checks.expect("signal layers of the flow within Metal1 to Metal5",
                  low in SIGNAL_LAYERS and high in SIGNAL_LAYERS, settings["signal_layers"])
    high_wires = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is not None and any(layer.getName() not in SIGNAL_LAYERS for layer, _ in wire_segments(wire)):
            high_wires.add(net.getName())
    checks.expect("signal wires on Metal1 to Metal5", not high_wires, " ".join(sorted(high_wires)[:5]))


SCAN_CHAINS = {"clk": 6, "cmd_clk": 1, "spi_sclk": 1}
SCAN_BALANCE = 2
FIRST_STAGE = re.compile(r"(^|\.)stage1(\\?\[|\$|$)")
# Cells with one input that pass their input on: buffers and inverters, and the delay cells that
# hold repair puts on scan paths
PASSING = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_\d+$")


def driver_of(net):
    """The output pin that drives a net, behind any buffers, delay cells and inverter pairs, as
    (pin, inverted)."""
    inverted = False
    for _ in range(64):
        if net is None:
            return None, inverted
        outputs = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(outputs) != 1:
            return None, inverted
        inst = outputs[0].getInst()
        master = inst.getMaster().getName()
        if not PASSING.match(master):
            return outputs[0], inverted
        inverted ^= master.startswith("sg13g2_inv")
        net = inst.findITerm("A").getNet()
    return None, inverted


def driven_by(iterm, inst_name, pin):
    """Whether an input pin is driven, through buffers, delay cells and inverter pairs, by that pin
    of that cell."""
    if iterm is None:
        return False
    source, inverted = driver_of(iterm.getNet())
    return (source is not None and not inverted and source.getInst().getName() == inst_name
            and source.getMTerm().getName() == pin)


def clock_of(inst):
    """The clock pad behind a flop's clock pin, through buffers, delay cells, inverters and clock
    gates."""
    net = inst.findITerm("CLK").getNet()
    inversions = 0
    for _ in range(64):
        source, inverted = driver_of(net)
        if source is None:
            return None
        inversions += inverted
        driver = source.getInst()
        master = driver.getMaster().getName()
        if "lgcp" in master:
            net = driver.findITerm("CLK").getNet()
        elif "IOPadIn" in master:
            return driver.getName().removeprefix("pad_") + ("_falling" if inversions % 2 else "")
        else:
            return None
    return None


def first_stage(inst, clocks):
    """A synchronizer's first stage: its register is named stage1, or it is loaded from another clock."""
    source, _ = driver_of(inst.findITerm("D").getNet())
    foreign = (source is not None and source.getInst().getName() in clocks
               and clocks[source.getInst().getName()] != clocks[inst.getName()])
    return bool(FIRST_STAGE.search(inst.getName())) or foreign


def read_chains(path):
    """The chain list of the scan stitching: {number: (header fields, [flop names])}."""
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            header = re.fullmatch(r"chain (\d+) clock (\S+) in (\S+) out (\S+) length (\d+)", text)
            flop = re.fullmatch(r"(\d+) (\S+)", text)
            if header:
                fields = {"clock": header.group(2), "in": header.group(3), "out": header.group(4),
                          "length": int(header.group(5))}
                if int(header.group(1)) in chains:
                    raise RuntimeError(f"{path}:{number}: chain {header.group(1)} again")
                current = chains[int(header.group(1))] = (fields, [])
            elif flop and current is not None and int(flop.group(1)) == len(current[1]):
                current[1].append(flop.group(2))
            else:
                raise RuntimeError(f"{path}:{number} cannot be read: {text}")
    return chains


def check_scan(checks, block, chains_path):
    """Scan chains of the stitching's list against the layout: count, ports, clocks, wiring, balance
    and ends."""
    scan_flops = {inst.getName(): inst for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("sg13g2_sdf")}
    # A spare flop that a metal-only change has taken is a working flop and belongs in a chain
    spares = layout_db.free_spares(block) & set(scan_flops)
    plain_flops = [inst.getName() for inst in block.getInsts()
                   if inst.getMaster().getName().startswith("sg13g2_df")]
    if not scan_flops:
        print("note  no scan flops in this layout: scan checks left out")
        return
    chains = read_chains(chains_path)
    count = sum(SCAN_CHAINS.values())
    checks.expect(f"{count} scan chains", sorted(chains) == list(range(count)), f"{sorted(chains)}")
    checks.expect("every flop a scan flop", not plain_flops, ", ".join(plain_flops[:3]))

    clocks = {name: clock_of(inst) for name, inst in scan_flops.items()}
    listed = {}
    lengths = {}
    for number, (fields, flops) in sorted(chains.items()):
        name = f"chain {number}"
        checks.expect(f"{name} from cmd_data[{number}] to rsp_data[{number}]",
                      fields["in"] == f"cmd_data[{number}]" and fields["out"] == f"rsp_data[{number}]",
                      f"listed from {fields['in']} to {fields['out']}")
        unknown = [flop for flop in flops if flop not in scan_flops]
        checks.expect(f"{name} lists {fields['length']} scan flops",
                      len(flops) == fields["length"] > 0 and not unknown,
                      f"{len(flops)} listed, {len(unknown)} not in the layout, such as {' '.join(unknown[:1])}"
                      if unknown or len(flops) != fields["length"] else "")
        spare = [flop for flop in flops if flop in spares]
        checks.expect(f"{name} takes no free spare flop", not spare, " ".join(spare[:3]))
        if unknown or not flops:
            continue
        lengths.setdefault(fields["clock"], []).append(len(flops))
        for flop in flops:
            listed[flop] = listed.get(flop, 0) + 1
        other = [flop for flop in flops if clocks[flop] != fields["clock"]]
        checks.expect(f"{name} on {fields['clock']} alone", not other,
                      f"{len(other)} flops elsewhere, such as {other[0]} on {clocks[other[0]]}" if other else "")

        # Wiring from the scan input through every flop to the scan output
        broken = []
        if not driven_by(scan_flops[flops[0]].findITerm("SCD"), f"pad_cmd_data_{number}", "p2c"):
            broken.append(f"{flops[0]}/SCD")
        broken += [f"{flop}/SCD" for previous, flop in zip(flops, flops[1:])
                   if not driven_by(scan_flops[flop].findITerm("SCD"), previous, "Q")]
        broken += [f"{flop}/SCE" for flop in flops
                   if not driven_by(scan_flops[flop].findITerm("SCE"), "pad_scan_en", "p2c")]
        pad = block.findInst(f"pad_rsp_data_{number}")
        source, inverted = driver_of(pad.findITerm("c2p").getNet()) if pad else (None, True)
        mux = source.getInst() if source is not None and not inverted else None
        if mux is None or not mux.getMaster().getName().startswith("sg13g2_mux2"):
            broken.append(f"pad_rsp_data_{number}/c2p")
        else:
            if not driven_by(mux.findITerm("A1"), flops[-1], "Q"):
                broken.append(f"{mux.getName()}/A1")
            if not driven_by(mux.findITerm("S"), "pad_test_mode", "p2c"):
                broken.append(f"{mux.getName()}/S")
        checks.expect(f"{name} wired in its listed order", not broken,
                      f"{len(broken)} pins off the chain, such as {' '.join(broken[:2])}" if broken else "")

        # A synchronizer's first stage at the end would feed the scan output as well as its
        # second stage, and one at the start would take the scan input
        ends = [flop for flop in (flops[0], flops[-1]) if first_stage(scan_flops[flop], clocks)]
        checks.expect(f"{name} starts and ends on no synchronizer first stage", not ends, " ".join(ends))

    missing = [flop for flop in scan_flops if flop not in listed and flop not in spares]
    twice = [flop for flop, times in listed.items() if times > 1]
    checks.expect(f"every scan flop in exactly one chain, {len(spares)} free spare flops apart",
                  not missing and not twice,
                  f"{len(missing)} in none, such as {' '.join(missing[:1])}, and {len(twice)} in several"
                  if missing or twice else "")
    for clock, planned in SCAN_CHAINS.items():
        found = lengths.get(clock, [])
        checks.expect(f"{planned} chains on {clock}, balanced within {SCAN_BALANCE} flops",
                      len(found) == planned and max(found) - min(found) <= SCAN_BALANCE,
                      f"lengths {' '.join(map(str, found))}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="saved layout (DEF)")
    parser.add_argument("--floorplan", help="the floorplan's DEF, whose cells are the netlist's; "
                        "without it every placed cell counts towards utilization")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--command-pads-west-half", action="store_true",
                        help="hold the north command pads to the die's west half, as a new ring must")
    parser.add_argument("--given-core", action="store_true",
                        help="the core box is given by the settings rather than derived from the cell area")
    parser.add_argument("--chains", default="build/place/scan_chains.txt",
                        help="chain list of the scan stitching, checked where the layout has scan flops")
    args = parser.parse_args()
    checks = Checks()
    try:
        if not os.path.exists(args.layout):
            raise RuntimeError(f"{args.layout} is missing")
        settings = read_settings(args.settings)
        block = load(settings, args.layout)
        dbu = block.getDbUnitsPerMicron()
        core, notch = notch_of(block)
        netlist = netlist_cells(settings, args.floorplan) if args.floorplan else None
        check_utilization(checks, block, settings, dbu, core, notch, netlist, args.given_core)
        check_notch(checks, block, settings, core, notch)
        check_pads(checks, block, core, notch, args.command_pads_west_half)
        check_macros(checks, block, dbu, core, notch, settings)
        check_grid(checks, block, dbu, settings)
        check_layers(checks, block, settings)
        check_scan(checks, block, args.chains)
    except Exception as error:  # a check that cannot run fails
        checks.expect("checks ran", False, f"{type(error).__name__}: {error}")
    print(f"{checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


main()
