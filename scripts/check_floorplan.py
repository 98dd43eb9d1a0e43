#!/usr/bin/env python3
import argparse
import os
import re
import sys

# odb comes with openroad's own Python, so a plain interpreter hands the run over to it.
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", *sys.argv])

ROW = ["u_checker/u_bank_a", "u_checker/u_bank_b", "u_retained", "u_coefficients",
       "u_primary/u_bank_a", "u_primary/u_bank_b"]
BAND = ["u_checker_sums", "u_primary_sums"]
STREAMS = ["sample", "spectrum", "detection"]
WEST = re.compile(r"^(cfg_|fault$|scan_|test_mode$|clk_|rst_)")
RESETS = ["rst_core_n", "rst_cfg_n"]

misses = []


def miss(message):
    print(f"MISS: {message}")
    misses.append(message)


def ok(message):
    print(f"ok: {message}")


def um(dbu):
    return dbu / 1000.0


def load_block(path):
    if not path or not os.path.isfile(path):
        miss(f"no database at '{path}'")
        return None
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def config_value(path, name):
    """The value of a variable in a make fragment, the last assignment winning."""
    value = None
    pattern = re.compile(rf"^\s*(export\s+)?{name}\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as fragment:
        for line in fragment:
            found = pattern.match(line)
            if found:
                value = found.group(2)
    return value


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def path_of(inst):
    return inst.getName().replace(".", "/")


def is_repeater(inst):
    return re.match(r"^(BUF|INV|HB)", inst.getMaster().getName()) is not None


def is_flop(inst):
    return re.match(r"^(DFF|SDF)", inst.getMaster().getName()) is not None


def flops_fed_by(net):
    """Flops whose D is reached from a net through buffers and inverters only."""
    found = []
    nets = [net]
    while nets:
        current = nets.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_flop(inst) and iterm.getMTerm().getName() == "D":
                found.append(inst)
            elif is_repeater(inst):
                nets += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
    return found


def source_port(net):
    """The port that drives a net through buffers, or None."""
    while net:
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = net.getFirstOutput()
        if not driver or not re.match(r"^(BUF|HB)", driver.getInst().getMaster().getName()):
            return None
        net = next((iterm.getNet() for iterm in driver.getInst().getITerms() if iterm.isInputSignal()), None)
    return None


def ports_in_order(block, names):
    ordered = []
    for name in names:
        bits = []
        for bterm in block.getBTerms():
            port = bterm.getName()
            if port == name:
                bits.append((0, port))
            else:
                found = re.match(rf"^{name}\[(\d+)\]$", port)
                if found:
                    bits.append((int(found.group(1)), port))
        ordered += [port for bit, port in sorted(bits)]
    return ordered


def side_of(box, die):
    if box.yMin() == die.yMin():
        return "south"
    if box.xMin() == die.xMin():
        return "west"
    if box.yMax() == die.yMax():
        return "north"
    if box.xMax() == die.xMax():
        return "east"
    return "inside"


def check_utilization(floorplan):
    core = floorplan.getCoreArea()
    core_area = um(core.dx()) * um(core.dy())
    used = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
               for inst in floorplan.getInsts())
    utilization = 100.0 * used / core_area
    if abs(utilization - 54.0) <= 2.0:
        ok(f"utilization at floorplan {utilization:.1f}% (cells, taps and macros over {core_area:.0f} um2 of core)")
    else:
        miss(f"utilization at floorplan {utilization:.1f}%, outside 54 +-2%")


def check_outline(block):
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    if abs(aspect - 1.5) <= 0.015:
        ok(f"die {um(die.dx()):.2f} x {um(die.dy()):.2f} um, {aspect:.3f}:1")
    else:
        miss(f"die is {aspect:.3f}:1, not 1.5:1")


def check_macros(block):
    """Returns the bottom of the macro row."""
    core = block.getCoreArea()
    placed = macros(block)
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    row = []
    row_bottom = core.yMax()
    found_band = {}
    for name in ROW + BAND:
        found = [inst for inst in placed if path_of(inst).startswith(name + "/")]
        if len(found) != 1:
            miss(f"{len(found)} macros under {name}")
            continue
        inst = found[0]
        box = inst.getBBox()
        orientation = inst.getOrient()
        if orientation not in ("R0", "MY"):
            miss(f"{name} is {orientation}, not R0 or MY")
        if name in ROW:
            row.append((box.xMin(), name))
            row_bottom = min(row_bottom, box.yMin())
            if box.yMax() > core.yMax() or core.yMax() - box.yMax() > 1000:
                miss(f"{name} top at {um(box.yMax()):.2f} um, not at the north edge of the core ({um(core.yMax()):.2f} um)")
        else:
            found_band[name] = box

        # the pin edge must face at least 10 um of free core
        pin_x = box.xMax() if orientation == "MY" else box.xMin()
        facing = core.xMax() - pin_x if orientation == "MY" else pin_x - core.xMin()
        for other in placed:
            other_box = other.getBBox()
            if other == inst or other_box.yMax() <= box.yMin() or other_box.yMin() >= box.yMax():
                continue
            if orientation == "MY" and other_box.xMin() >= pin_x:
                facing = min(facing, other_box.xMin() - pin_x)
            if orientation == "R0" and other_box.xMax() <= pin_x:
                facing = min(facing, pin_x - other_box.xMax())
        if facing < 10000:
            miss(f"{name} faces only {um(facing):.1f} um of free core from its pins")

        # halo, and no cell inside it
        halo = inst.getHalo()
        if not halo:
            miss(f"{name} has no halo")
            continue
        if min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) < 1000:
            miss(f"{name} has a halo under 1 um")
        left, bottom = box.xMin() - halo.xMin(), box.yMin() - halo.yMin()
        right, top = box.xMax() + halo.xMax(), box.yMax() + halo.yMax()
        inside = 0
        for cell in cells:
            cell_box = cell.getBBox()
            if cell_box.xMax() > left and cell_box.xMin() < right and cell_box.yMax() > bottom and cell_box.yMin() < top:
                inside += 1
        if inside:
            miss(f"{inside} cells inside the halo of {name}")

    order = [name for x, name in sorted(row)]
    if order == ROW:
        ok(f"north row west to east: {', '.join(order)}")
    else:
        miss(f"north row west to east is {', '.join(order)}")
    for name, box in found_band.items():
        if box.yMax() > row_bottom:
            miss(f"{name} is not in the south band below the macro row")
    return row_bottom


def check_legal_macros(block):
    core = block.getCoreArea()
    placed = macros(block)
    grid = block.getTech().getManufacturingGrid()
    for inst in placed:
        box = inst.getBBox()
        name = inst.getName()
        if not inst.isFixed():
            miss(f"macro {name} is not fixed")
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            miss(f"macro {name} lies outside the core")
        if grid and (box.xMin() % grid or box.yMin() % grid):
            miss(f"macro {name} is off the manufacturing grid")
    for index, first in enumerate(placed):
        for second in placed[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                miss(f"macros {first.getName()} and {second.getName()} overlap")


def check_supplies(block):
    open_pins = 0
    example = ""
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND"):
                continue
            if iterm.getNet() is None:
                open_pins += 1
                example = example or f"{inst.getName()}/{iterm.getMTerm().getName()}"
    if open_pins:
        miss(f"{open_pins} supply pins on no net, e.g. {example}")
    else:
        ok("every supply pin is on a net")


def check_pins(block, row_bottom):
    die = block.getDieArea()
    expected = []
    for stream in STREAMS:
        expected += ports_in_order(block, [f"{stream}_{field}" for field in ("tdata", "tuser", "tlast", "tvalid", "tready")])
    south = []
    west = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins or pins[0].getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            miss(f"port {name} is not placed")
            continue
        box = pins[0].getBBox()
        side = side_of(box, die)
        layer = pins[0].getBoxes()[0].getTechLayer().getName()
        if layer not in ("M2", "M3", "M4", "M5", "M6", "M7"):
            miss(f"port {name} is on {layer}")
        if name in expected:
            if side != "south":
                miss(f"port {name} is on the {side} edge, not south")
            south.append((box.xMin(), name))
        elif WEST.match(name):
            if side != "west":
                miss(f"port {name} is on the {side} edge, not west")
            elif box.yMax() > row_bottom:
                miss(f"port {name} is beside the macro row")
            else:
                west += 1
        else:
            miss(f"port {name} belongs to no edge of the plan")
    order = [name for x, name in sorted(south)]
    if order == expected:
        ok(f"{len(order)} stream pins on the south edge in the DMA's order, {west} pins on the west edge below the macros")
    else:
        position = next((index for index, (a, b) in enumerate(zip(order, expected)) if a != b), min(len(order), len(expected)))
        found = order[position] if position < len(order) else "nothing"
        wanted = expected[position] if position < len(expected) else "nothing"
        miss(f"south pin order differs from the DMA's at position {position}: {found} where {wanted} belongs")


def check_layers(block, config):
    top = config_value(config, "MAX_ROUTING_LAYER")
    bottom = config_value(config, "MIN_ROUTING_LAYER")
    if top == "M7" and bottom in ("M1", "M2"):
        ok(f"signal routing {bottom} to {top}")
    else:
        miss(f"signal routing is set to {bottom} to {top}, not within M1 to M7 with M7 on top")
    layers = set()
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if not net:
            miss(f"no {name} net")
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                shape = box.getWireShapeType()
                layer = box.getTechLayer().getName()
                # the metal patches inside the via stacks are DRCFILL
                if (layer in ("M1", "M2") and shape == "FOLLOWPIN") or shape == "DRCFILL":
                    continue
                layers.add(layer)
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if box.getTechLayer().getName() != "M9":
                        miss(f"{name} pin on {box.getTechLayer().getName()}")
    if layers == {"M8", "M9"}:
        ok("grid straps on M8 and M9, rails on M1 and M2")
    else:
        miss(f"grid straps on {', '.join(sorted(layers))}, not M8 and M9 only")


def check_scan(block):
    synchronizers = set()
    for reset in RESETS:
        bterm = block.findBTerm(reset)
        if not bterm:
            miss(f"no port {reset}")
            continue
        for first in flops_fed_by(bterm.getNet()):
            synchronizers.add(first.getName())
            output = first.findITerm("QN") or first.findITerm("Q")
            synchronizers.update(second.getName() for second in flops_fed_by(output.getNet()))
    if len(synchronizers) != 4:
        miss(f"{len(synchronizers)} reset synchronizer flops found, not 4")
    scan = 0
    plain = []
    unlinked = 0
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE":
            continue
        cells += 1
        name = master.getName()
        if name.endswith("_ASAP7_75t_SL"):
            slvt += 1
        if name.startswith("SDF"):
            scan += 1
            if source_port(inst.findITerm("SE").getNet()) != "scan_en":
                unlinked += 1
        elif name.startswith("DFF") and inst.getName() not in synchronizers:
            plain.append(inst.getName())
    if plain:
        miss(f"{len(plain)} flops other than the reset synchronizers have no scan: {', '.join(plain[:5])}")
    else:
        ok(f"{scan} scan flops, plain flops only in the {len(synchronizers)} reset synchronizer stages")
    if unlinked:
        miss(f"{unlinked} scan flops whose SE does not come from scan_en")
    share = 100.0 * slvt / max(cells, 1)
    if share <= 32.0:
        ok(f"SLVT {share:.1f}% of {cells} cells")
    else:
        miss(f"SLVT {share:.1f}% of {cells} cells, over 32%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed")
    parser.add_argument("--floorplan", help="default: 2_floorplan.odb beside the placed database")
    parser.add_argument("--config", default="flow/config.mk")
    arguments = parser.parse_args()
    floorplan_path = arguments.floorplan or os.path.join(os.path.dirname(arguments.placed), "2_floorplan.odb")

    placed = load_block(arguments.placed)
    floorplan = load_block(floorplan_path)
    if not os.path.isfile(arguments.config):
        miss(f"no flow configuration at '{arguments.config}'")
    if placed and floorplan and not misses:
        check_utilization(floorplan)
        check_outline(placed)
        row_bottom = check_macros(placed)
        check_legal_macros(placed)
        check_supplies(placed)
        check_pins(placed, row_bottom)
        check_layers(placed, arguments.config)
        check_scan(placed)
    print(f"check_floorplan: {len(misses)} misses")
    sys.exit(1 if misses else 0)


main()
