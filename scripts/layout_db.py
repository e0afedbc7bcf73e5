# Layout reading shared by the decap and spare-cell checks, in OpenROAD's Python

import re
import subprocess

import odb


def setting(name, settings="flow/settings.tcl"):
    """One value of the flow's settings."""
    result = subprocess.run(["tclsh"], input=f"source {settings}\nputs ${name}\n", capture_output=True, text=True,
                            check=True)
    return result.stdout.strip()


def lefs(settings="flow/settings.tcl"):
    """The technology LEF and the cell and macro LEFs that the flow reads."""
    script = f"source {settings}\nputs $tech_lef\nputs $cell_lefs\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    lines = result.stdout.splitlines()
    if len(lines) != 2:
        raise RuntimeError(f"{settings} gave no LEF lists")
    return lines[0], lines[1].split()


def load(def_path, settings="flow/settings.tcl"):
    tech_lef, cell_lefs = lefs(settings)
    db = odb.dbDatabase.create()
    odb.read_lef(db, tech_lef)
    for lef in cell_lefs:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), def_path)
    if chip is None:
        raise RuntimeError(f"cannot read {def_path}")
    return chip.getBlock()


def box(item):
    bbox = item.getBBox()
    return (bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())


def core_and_notch(block):
    """The L's bounding box and its empty north-east corner, which no row reaches but for the
    keep-out strip beside it."""
    core = block.getCoreArea()
    keepout = round(float(setting("notch_keepout_um")) * block.getDbUnitsPerMicron())
    rows = [box(row) for row in block.getRows() if row.getSite().getClass() != "PAD"]
    notch_x = max(x1 for x0, y0, x1, y1 in rows if y1 == core.yMax()) + keepout
    notch_y = max(y1 for x0, y0, x1, y1 in rows if x1 == core.xMax()) + keepout
    return (core.xMin(), core.yMin(), core.xMax(), core.yMax()), (notch_x, notch_y, core.xMax(), core.yMax())


def macros(block):
    """Each memory by the wrapper in its instance name: table0 to table3, gather0 to gather3, context."""
    found = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        unit = re.search(r"(?:^|\.)u_(table\d|gather\d|context)\.", inst.getName())
        if unit is None or unit.group(1) in found:
            raise RuntimeError(f"memory {inst.getName()} is not one of a known wrapper")
        found[unit.group(1)] = box(inst)
    expected = {f"table{i}" for i in range(4)} | {f"gather{i}" for i in range(4)} | {"context"}
    if set(found) != expected:
        raise RuntimeError(f"memories found: {sorted(found)}")
    return found


def inside(point, rect):
    return rect[0] <= point[0] < rect[2] and rect[1] <= point[1] < rect[3]


def centre(inst):
    x0, y0, x1, y1 = box(inst)
    return ((x0 + x1) // 2, (y0 + y1) // 2)


# Spare cells by the names that the spare placement gives them: spare_NN_M for cell M of set NN, and
# spare_NN_flops_tie_K or spare_NN_gates_tie_K for its tie cells
SPARE_CELL = re.compile(r"(spare_\d+)_\d+$")
SPARE_TIE = re.compile(r"(spare_\d+)_(?:flops|gates)_tie_\d+$")


def spare_tie_nets(block):
    """{set: names of the nets that its tie cells drive}."""
    nets = {}
    for inst in block.getInsts():
        tie = SPARE_TIE.match(inst.getName())
        if tie is None:
            continue
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                nets.setdefault(tie.group(1), set()).add(iterm.getNet().getName())
    return nets


def spare_use(inst, tie_nets):
    """The pins that show a spare cell taken, as (pin, direction, net or None): inputs off its set's
    tie nets and outputs on any net. A flop's clock pin stays on its leaf of the clk tree either way."""
    pins = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND", "CLOCK") or iterm.getMTerm().getName() == "CLK":
            continue
        net = iterm.getNet()
        if iterm.isInputSignal() and (net is None or net.getName() not in tie_nets):
            pins.append((iterm.getMTerm().getName(), "input", net))
        elif iterm.isOutputSignal() and net is not None:
            pins.append((iterm.getMTerm().getName(), "output", net))
    return pins


def free_spares(block):
    """Names of the spare cells that no change has taken."""
    tie_nets = spare_tie_nets(block)
    free = set()
    for inst in block.getInsts():
        cell = SPARE_CELL.match(inst.getName())
        if cell and not spare_use(inst, tie_nets.get(cell.group(1), set())):
            free.add(inst.getName())
    return free
