"""Small databases and files that the project's own checks must fail, run as openroad -python -exit."""

import argparse
import os

import odb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]


def new_block(name, width, height, rows):
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.path.join(PLATFORM, "asap7_tech_1x_201209.lef"))
    for lef in LEFS:
        odb.read_lef(db, os.path.join(PLATFORM, lef))
    chip = odb.dbChip.create(db, db.getTech())
    block = odb.dbBlock.create(chip, name)
    block.setDieArea(odb.Rect(0, 0, width, height))
    site = None
    for lib in db.getLibs():
        site = site or lib.findSite("asap7sc7p5t")
    for index in range(rows):
        orient = "R0" if index % 2 == 0 else "MX"
        odb.dbRow_create(block, f"row{index}", site, 0, index * site.getHeight(), orient, "HORIZONTAL",
                         width // site.getWidth(), site.getWidth())
    return db, block, site


def master(db, name):
    for lib in db.getLibs():
        found = lib.findMaster(name)
        if found is not None:
            return found
    raise RuntimeError(f"no master {name}")


def place(block, db, master_name, name, x, y, orient="R0"):
    inst = odb.dbInst_create(block, master(db, master_name), name)
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    return inst


# a partition with 40% SLVT cells, placed four times in a top
def slvt_cases(out):
    db, block, site = new_block("ifu_part", 20000, 2160, 2)
    names = ["INVx2_ASAP7_75t_SL"] * 4 + ["INVx2_ASAP7_75t_L"] * 3 + ["INVx2_ASAP7_75t_R"] * 3
    for index, name in enumerate(names):
        place(block, db, name, f"gate{index}", 1000 + index * 1000, 0)
    place(block, db, "TAPCELL_ASAP7_75t_R", "tap0", 500, 0)
    odb.write_db(db, os.path.join(out, "slvt_part.odb"))

    db, block, site = new_block("ifu", 100000, 4320, 4)
    lib = odb.dbLib.create(db, "partition", db.getTech(), "/")
    part = odb.dbMaster.create(lib, "ifu_part")
    part.setType("BLOCK")
    part.setWidth(20000)
    part.setHeight(2160)
    part.setFrozen()
    for index in range(4):
        inst = odb.dbInst_create(block, part, f"u_part{index}")
        inst.setLocation(index * 24000, 0)
        inst.setPlacementStatus("FIRM")
    for index in range(10):
        place(block, db, "INVx2_ASAP7_75t_L", f"top_gate{index}", 2000 + index * 1000, 3240)
    odb.write_db(db, os.path.join(out, "slvt_top.odb"))


def utilization_cases(out):
    # 40 rows of 10.8 um, and flops that fill 70% of them once swapped for scan flops
    db, block, site = new_block("ifu_part", 10800, 40 * 270, 40)
    block.setCoreArea(odb.Rect(0, 0, 10800, 40 * 270))
    rows = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows())
    odb.write_db(db, os.path.join(out, "utilization_floorplan.odb"))

    db, block, site = new_block("ifu_part", 10800, 40 * 270, 0)
    flop = master(db, "DFFHQNx1_ASAP7_75t_L")
    scan = master(db, "SDFHx1_ASAP7_75t_L")
    count = int(0.70 * rows / (scan.getWidth() * scan.getHeight()))
    for index in range(count):
        odb.dbInst_create(block, flop, f"flop{index}")
    odb.write_db(db, os.path.join(out, "utilization_synth.odb"))


def wire(block, tech, net, paths):
    created = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(created)
    for layer_name, points in paths:
        encoder.newPath(tech.findLayer(layer_name), "ROUTED")
        for x, y in points:
            encoder.addPoint(x, y)
    encoder.end()


# a signal wire on reserved M7 track 3, a clock trunk wire on M3, and a scan
# flop that abuts a gate
def rules_case(out):
    db, block, site = new_block("ifu", 20000, 4320, 4)
    tech = db.getTech()

    # M7 tracks as the platform lays them, from 16 nm at a 64 nm pitch
    grid = odb.dbTrackGrid_create(block, tech.findLayer("M7"))
    grid.addGridPatternX(16, 312, 64)

    # a signal net on track 3, which is reserved, and one on track 2
    for name, x in (("bus_reserved", 16 + 3 * 64), ("bus_free", 16 + 2 * 64)):
        net = odb.dbNet_create(block, name)
        wire(block, tech, net, [("M7", [(x, 500), (x, 3800)])])

    # clock: port, root buffer, a trunk net to a second buffer, and a leaf net
    clock = odb.dbNet_create(block, "clk_core")
    clock.setSigType("CLOCK")
    port = odb.dbBTerm_create(clock, "clk_core")
    port.setIoType("INPUT")
    root = place(block, db, "BUFx4_ASAP7_75t_R", "clock_root", 2000, 1080)
    branch = place(block, db, "BUFx4_ASAP7_75t_R", "clock_branch", 8000, 1080)
    flop = place(block, db, "SDFHx1_ASAP7_75t_R", "flop", 12000, 1080)
    place(block, db, "NAND2xp5_ASAP7_75t_R", "gate", 12000 + flop.getMaster().getWidth(), 1080)
    trunk = odb.dbNet_create(block, "clock_trunk")
    leaf = odb.dbNet_create(block, "clock_leaf")
    for net in (trunk, leaf):
        net.setSigType("CLOCK")
    root.findITerm("A").connect(clock)
    root.findITerm("Y").connect(trunk)
    branch.findITerm("A").connect(trunk)
    branch.findITerm("Y").connect(leaf)
    flop.findITerm("CLK").connect(leaf)
    wire(block, tech, clock, [("M6", [(0, 1300), (2000, 1300)])])
    wire(block, tech, trunk, [("M3", [(2300, 1200), (2300, 2400)]), ("M6", [(2300, 2400), (8300, 2400)])])
    wire(block, tech, leaf, [("M2", [(8300, 1200), (12100, 1200)])])
    odb.write_db(db, os.path.join(out, "rules.odb"))


# parasitics recorded as estimated, which flat timing must refuse for sign-off
def flat_case(out):
    folder = os.path.join(out, "flat")
    os.makedirs(folder, exist_ok=True)
    for level in ("ifu", "ifu_part"):
        with open(os.path.join(folder, f"{level}.v"), "w") as handle:
            handle.write(f"module {level} ();\nendmodule\n")
        with open(os.path.join(folder, f"{level}.spef"), "w") as handle:
            handle.write(f'*SPEF "ieee 1481-1999"\n*DESIGN "{level}"\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n')
        with open(os.path.join(folder, f"{level}.source"), "w") as handle:
            handle.write(f"parasitics estimated\ndatabase {level}.odb\nmethod estimate_parasitics -placement\n"
                         "wired_nets 0\nclock_tree_nets 12\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    slvt_cases(args.out)
    utilization_cases(args.out)
    rules_case(args.out)
    flat_case(args.out)
    print(f"bad cases written to {args.out}")


if __name__ == "__main__":
    main()
