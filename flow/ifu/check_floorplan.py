"""Holds a placed top to its floorplan and scan targets; run with openroad -python."""

import argparse
import os
import re
import sys

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--odb", required=True)
parser.add_argument("--config", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "config.mk"))
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
failures = []


def um(value):
    return value / dbu


def fail(text):
    failures.append(text)


def on_grid(value, grid):
    return abs(value / grid - round(value / grid)) < 1e-6


# outline, derived from the partition's size
parts = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "ifu_part"),
               key=lambda inst: inst.getName())
if not parts:
    sys.exit("no ifu_part instance")
part_master = parts[0].getMaster()
die_width, die_height, sram_y = floorplan.outline((um(part_master.getWidth()), um(part_master.getHeight())))
if abs(um(die.dx()) - die_width) > 1e-6 or abs(um(die.dy()) - die_height) > 1e-6:
    fail(f"die {um(die.dx())} x {um(die.dy())} um, not {die_width} x {die_height}")
else:
    print(f"die {die_width} x {die_height} um ({die_width / die_height:.3f}:1)")

# partitions in a row along the south edge, channels kept free of cells
if [inst.getName() for inst in parts] != [f"u_part{n}" for n in range(4)]:
    fail("partitions are not u_part0 to u_part3")
blockages = [blockage.getBBox() for blockage in block.getBlockages()]
for west, east in zip(parts, parts[1:]):
    if west.getBBox().xMin() >= east.getBBox().xMin():
        fail(f"{west.getName()} is not west of {east.getName()}")
    gap = um(east.getBBox().xMin() - west.getBBox().xMax())
    if gap > 10.0:
        fail(f"channel east of {west.getName()} is {gap:.3f} um")
    if not any(box.xMin() <= west.getBBox().xMax() and box.xMax() >= east.getBBox().xMin() for box in blockages):
        fail(f"channel east of {west.getName()} has no placement blockage")
for inst in parts:
    x, y = (um(value) for value in inst.getLocation())
    if inst.getOrient() != "R0" or not on_grid(x, floorplan.STEP) or abs(y - floorplan.PART_Y) > 1e-6:
        fail(f"{inst.getName()} at {x} {y} {inst.getOrient()}")

# SRAM row along the north edge, none rotated
srams = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("fakeram")]
if len(srams) != 10:
    fail(f"{len(srams)} cache SRAMs")
for inst in srams:
    box = inst.getBBox()
    if inst.getOrient() not in ("R0", "MY"):
        fail(f"{inst.getName()} is rotated ({inst.getOrient()})")
    if abs(um(box.yMin()) - sram_y) > 1e-6:
        fail(f"{inst.getName()} is not in the north row")

# utilization of the rows that the macros and keep-outs leave
row_area = sum(um(row.getBBox().dx()) * um(row.getBBox().dy()) for row in block.getRows())
cells = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and inst.getMaster().getType() not in ("CORE_WELLTAP", "ENDCAP")]
cell_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in cells)
print(f"utilization {100 * cell_area / row_area:.1f}% ({cell_area:.0f} um2 of {len(cells)} cells over "
      f"{row_area:.0f} um2 of rows)")

# pins on their sides, both clocks on M6
CLOCK_PINS = ("clk_core", "clk_ring")
part_span = {n: (inst.getBBox().xMin(), inst.getBBox().xMax()) for n, inst in enumerate(parts)}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    pins = bterm.getBPins()
    if not pins:
        fail(f"{name} is not placed")
        continue
    box = pins[0].getBBox()
    layer = pins[0].getBoxes()[0].getTechLayer().getName()
    simd = re.match(r"simd(\d)_", name)
    if simd:
        low, high = part_span[int(simd.group(1))]
        if box.yMin() != die.yMin() or not low <= box.xMin() <= high:
            fail(f"{name} is not on the south edge within its partition's span")
    elif name.startswith("l2_"):
        if box.yMax() != die.yMax():
            fail(f"{name} is not on the north edge")
    elif box.xMin() != die.xMin():
        fail(f"{name} is not on the west edge")
    if name in CLOCK_PINS and layer != "M6":
        fail(f"{name} is on {layer}")
missing = [name for name in CLOCK_PINS if block.findBTerm(name) is None]
if missing:
    fail(f"no clock pin {', '.join(missing)}")

# reserved M7 tracks: k mod 4 = 3 from the west edge, out of the grid and obstructed
m7 = db.getTech().findLayer("M7")
remaining = set(block.findTrackGrid(m7).getGridX())
pitch = m7.getPitch()
first = min(remaining) - die.xMin()
reserved = [die.xMin() + first + k * pitch for k in range(3, die.dx() // pitch, 4)]
on_reserved = [x for x in reserved if x in remaining]
if on_reserved:
    fail(f"{len(on_reserved)} reserved M7 tracks are still in the grid")
obstructed = {(box.xMin() + box.xMax()) // 2 for box in (obs.getBBox() for obs in block.getObstructions())
              if box.getTechLayer() and box.getTechLayer().getName() == "M7"}
if len(set(reserved) - obstructed):
    fail(f"{len(set(reserved) - obstructed)} reserved M7 tracks have no obstruction")

# routing layers
settings = open(args.config).read()
if not re.search(r"^export MAX_ROUTING_LAYER = M7$", settings, re.M):
    fail("MAX_ROUTING_LAYER is not M7")


# scan chains: 3 on clk_core from scan_in[32], 1 on clk_ring at scan_in[35]
def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(8):
        if net is None:
            return ""
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return ""
        source = drivers[0].getInst()
        term = source.findITerm("CLK") or source.findITerm("A")
        net = term.getNet() if term else None
    return ""


def next_stages(net, depth=12):
    """SI pins fed by the net, also through the buffers and inverters that repair adds."""
    found = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "SI"]
    if depth == 0:
        return found
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
            output = inst.findITerm("Y").getNet()
            if output is not None:
                found += next_stages(output, depth - 1)
    return found


for index, clock in ((32, "clk_core"), (33, "clk_core"), (34, "clk_core"), (35, "clk_ring")):
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    length, clocks, seen = 0, set(), set()
    while net is not None:
        nexts = next_stages(net)
        if len(nexts) != 1:
            break
        inst = nexts[0].getInst()
        if inst.getName() in seen:
            break
        seen.add(inst.getName())
        clocks.add(clock_port(inst))
        length += 1
        net = inst.findITerm("QN").getNet()
    if length == 0:
        fail(f"chain {index} is not stitched")
    elif clocks != {clock}:
        fail(f"chain {index} has flops on {sorted(clocks)}")
    else:
        print(f"chain {index}: {length} flops on {clock}")
unstitched = [inst.getName() for inst in block.getInsts()
              if inst.getMaster().getName().startswith("SDF") and inst.findITerm("SI").getNet() is None]
if unstitched:
    fail(f"{len(unstitched)} scan flops are on no chain")

for text in failures:
    print(f"FAIL {text}")
print("FLOORPLAN CHECK " + ("FAILED" if failures else "PASSED"))
sys.exit(1 if failures else 0)
