import os
import sys

import odb

# each fault is one damage to a copy of a good floorplan and placement, and the rule that must catch it
floorplan_db, placed_db, out = sys.argv[1:]
os.makedirs(out, exist_ok=True)


def move(inst, x, y, orient=None):
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    if orient:
        inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus(status)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def cell(block):
    return next(inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced())


def bterm_box(block, name):
    return block.findBTerm(name).getBPins()[0].getBoxes()[0]


def notch(block):
    die = block.getDieArea()
    points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    return next((x, y) for x, y in points if 0 < x < die.xMax() and 0 < y < die.yMax())


def empty_floorplan(block):
    for inst in list(block.getInsts()):
        if not inst.getMaster().isBlock():
            odb.dbInst.destroy(inst)


def cell_in_notch(block):
    x, y = notch(block)
    cell(block).setLocation(x + 100000, y + 100000)


def strap_in_notch(block):
    x, y = notch(block)
    wire = block.findNet("VDD").getSWires()[0]
    odb.dbSBox.create(wire, block.getTech().findLayer("TopMetal1"), x + 50000, y, x + 52200, y + 300000, "STRIPE")


def macros_overlap(block):
    survivors = [inst for inst in block.getInsts() if inst.getMaster().getName() == "RM_IHPSG13_2P_256x32_c2_bm_bist"]
    move(survivors[1], survivors[0].getBBox().xMin() + 10000, survivors[0].getBBox().yMin() + 10000)


def macro_turned(block):
    bank = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "RM_IHPSG13_1P_2048x64_c2_bm_bist")
    move(bank, bank.getBBox().xMin(), bank.getBBox().yMin(), "R90")


def bank_facing_edge(block):
    bank = next(inst for inst in block.getInsts()
                if inst.getMaster().getName() == "RM_IHPSG13_1P_2048x64_c2_bm_bist" and inst.getOrient() == "MX")
    move(bank, bank.getBBox().xMin(), bank.getBBox().yMin(), "R0")


def cell_in_keep_out(block):
    bank = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "RM_IHPSG13_1P_2048x64_c2_bm_bist")
    cell(block).setLocation(bank.getBBox().xMax() + 2000, bank.getBBox().yMin() + 100000)


def pin_on_wrong_edge(block):
    term = block.findBTerm("sb_data[0]")
    odb.dbBPin.destroy(term.getBPins()[0])
    pin = odb.dbBPin.create(term)
    odb.dbBox.create(pin, block.getTech().findLayer("Metal3"), 0, 900000, 2000, 900200)
    pin.setPlacementStatus("FIRM")


def pin_above_metal5(block):
    term = block.findBTerm("msc_valid")
    box = bterm_box(block, "msc_valid")
    x = box.xMin()
    odb.dbBPin.destroy(term.getBPins()[0])
    pin = odb.dbBPin.create(term)
    odb.dbBox.create(pin, block.getTech().findLayer("TopMetal1"), x, 0, x + 1640, 2000)
    pin.setPlacementStatus("FIRM")


def strap_on_topmetal2(block):
    wire = block.findNet("VSS").getSWires()[0]
    odb.dbSBox.create(wire, block.getTech().findLayer("TopMetal2"), 100000, 100000, 104000, 600000, "STRIPE")


def chain_across_domains(block):
    flops = {}
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("sg13g2_sdf"):
            clock = inst.findITerm("CLK").getNet()
            flops.setdefault(clock.getName() if clock else "", []).append(inst)
    first, second = flops["clk_fec"][0], flops["ring_clk"][0]
    start = odb.dbNet.create(block, "fault_chain_in")
    block.findBTerm("scan_in[0]").connect(start)
    first.findITerm("SCD").connect(start)
    second.findITerm("SCD").connect(first.findITerm("Q").getNet())
    end = block.findBTerm("scan_out[0]")
    end.disconnect()
    end.connect(second.findITerm("Q").getNet())


FAULTS = [
    ("empty_floorplan", "utilization", empty_floorplan, True),
    ("cell_in_notch", "notch", cell_in_notch, False),
    ("strap_in_notch", "notch", strap_in_notch, False),
    ("macros_overlap", "macros", macros_overlap, False),
    ("macro_turned", "macros", macro_turned, False),
    ("bank_facing_edge", "macro_places", bank_facing_edge, False),
    ("cell_in_keep_out", "keep_outs", cell_in_keep_out, False),
    ("pin_on_wrong_edge", "pin_sides", pin_on_wrong_edge, False),
    ("pin_above_metal5", "pin_sides", pin_above_metal5, False),
    ("strap_on_topmetal2", "routing_layers", strap_on_topmetal2, False),
    ("chain_across_domains", "chains", chain_across_domains, False),
]

with open(os.path.join(out, "faults.txt"), "w") as manifest:
    for name, rule, damage, on_floorplan in FAULTS:
        database, block = load(floorplan_db if on_floorplan else placed_db)
        damage(block)
        path = os.path.join(out, f"{name}.odb")
        odb.write_db(database, path)
        pair = (path, placed_db) if on_floorplan else (floorplan_db, path)
        manifest.write(f"{name} {rule} {pair[0]} {pair[1]}\n")
