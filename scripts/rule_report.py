"""Manufacturability rules on a routed database, run as openroad -python -exit."""

import argparse
import os
import re
import sys

import odb

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
LEVELS = {"top": ["M6", "M7"], "partition": ["M5", "M6"]}
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
CLOCK_CELLS = re.compile(r"^(BUF|INV|HB|ICG)")
D = odb.dbWireDecoder


class Report:
    def __init__(self):
        self.lines = []
        self.failures = []

    def say(self, text=""):
        print(text)
        self.lines.append(text)

    def item(self, name, count, text):
        passed = count == 0
        self.say(f"{'pass' if passed else 'FAIL'}  {name:22s} {count:6d}  {text}")
        if not passed:
            self.failures.append(name)


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def decode(wire, tech):
    """Wire segments and vias of one net as (kind, layer, box) with box (x0, y0, x1, y1).

    A patch (RECT) is anchored at the last point, and the Python binding does
    not return its offsets, so it is taken as one wire width around that point.
    """
    shapes = []
    decoder = D()
    decoder.begin(wire)
    layer = None
    width = 0
    last = None
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            break
        if op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            layer = decoder.getLayer()
            width = layer.getWidth()
            last = None
        elif op == D.RULE:
            rule = decoder.getRule()
            if rule is not None and rule.getWidth() > 0:
                width = rule.getWidth()
        elif op in (D.POINT, D.POINT_EXT):
            if op == D.POINT:
                x, y = decoder.getPoint()
                extension = width // 2
            else:
                x, y, extension = decoder.getPoint_ext()
            if last is not None and (x, y) != last[:2]:
                (x0, y0, e0), half = last, width // 2
                if x == x0:
                    box = (x - half, min(y, y0) - max(e0, 0), x + half, max(y, y0) + max(extension, 0))
                else:
                    box = (min(x, x0) - max(e0, 0), y - half, max(x, x0) + max(extension, 0), y + half)
                shapes.append(("wire", layer.getName(), box))
            last = (x, y, extension)
        elif op in (D.VIA, D.TECH_VIA):
            via = decoder.getTechVia() if op == D.TECH_VIA else decoder.getVia()
            if last is None:
                continue
            x, y = last[:2]
            for box in via.getBoxes():
                box_layer = box.getTechLayer()
                if box_layer is not None and box_layer.getType() == "ROUTING":
                    shapes.append(("via", box_layer.getName(),
                                   (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())))
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
            width = layer.getWidth()
            last = (x, y, width // 2)
        elif op == D.RECT:
            if last is not None and layer is not None:
                x, y = last[:2]
                shapes.append(("patch", layer.getName(), (x - width, y - width, x + width, y + width)))
    return shapes


def m7_frames(block, tech, top_odb, master_name):
    """The x offsets and mirroring under which this block's M7 wires are judged against the top's tracks."""
    layer = tech.findLayer("M7")
    if top_odb:
        top = odb.read_db(odb.dbDatabase.create(), top_odb).getChip().getBlock()
        grid = top.findTrackGrid(top.getDataBase().getTech().findLayer("M7"))
        copies = [inst for inst in top.getInsts() if inst.getMaster().getName() == master_name]
        if not copies:
            raise RuntimeError(f"{top_odb} has no instance of {master_name}")
        frames = []
        for inst in copies:
            box = inst.getBBox()
            mirrored = inst.getOrient() in ("MY", "R180", "MX")
            if inst.getOrient() not in ("R0", "MY"):
                raise RuntimeError(f"{inst.getName()} is placed {inst.getOrient()}, not R0 or MY")
            frames.append((inst.getName(), box.xMax() if mirrored else box.xMin(), -1 if mirrored else 1))
        die = top.getDieArea()
    else:
        grid = block.findTrackGrid(layer)
        frames = [("own outline", 0, 1)]
        die = block.getDieArea()
    if grid is None:
        raise RuntimeError("no M7 track grid")
    origins = [grid.getGridPatternX(index)[0] for index in range(grid.getNumGridPatternsX())]
    if not origins:
        raise RuntimeError("the M7 track grid has no tracks in x")
    # the flow takes the reserved tracks out of the grid, so the first track
    # and the layer pitch define the numbering
    first = min(origins)
    pitch = layer.getPitch()
    if not die.xMin() <= first < die.xMin() + pitch:
        raise RuntimeError(f"first M7 track at {first} is not within one pitch of the west edge {die.xMin()}")
    return first, pitch, frames


def reserved_hits(box, first, pitch, half, offset, direction):
    """Reserved tracks (k mod 4 = 3) that the x extent of box overlaps."""
    low, high = sorted((offset + direction * box[0], offset + direction * box[2]))
    hits = []
    start = (low - half - first) // pitch
    stop = (high + half - first) // pitch + 1
    for track in range(max(start, 0), stop + 1):
        centre = first + track * pitch
        if track % 4 == 3 and low < centre + half and high > centre - half:
            hits.append(track)
    return hits


def check_reserved(report, block, tech, args):
    first, pitch, frames = m7_frames(block, tech, args.top_odb, block.getName())
    half = tech.findLayer("M7").getWidth() // 2
    segments, vias = [], []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        for kind, layer, box in decode(net.getWire(), tech):
            if layer != "M7":
                continue
            for name, offset, direction in frames:
                tracks = reserved_hits(box, first, pitch, half, offset, direction)
                if tracks:
                    entry = f"{net.getName()} track {tracks[0]} ({name}) at x {um(block, box[0]):.3f}"
                    (vias if kind == "via" else segments).append(entry)
    report.say(f"      M7 tracks from {um(block, first):.3f} um at a pitch of {um(block, pitch):.3f} um,"
               f" judged in {', '.join(name for name, _, _ in frames)}")
    report.item("reserved M7 segments", len(segments), "; ".join(segments[:5]))
    report.item("reserved M7 vias", len(vias), "; ".join(vias[:5]))


def clock_trunks(block, roots, hierarchical):
    """Clock nets from each root whose loads are all clock buffers, inverters, gates or partition clock pins."""
    trunks = []
    seen = set()
    queue = []
    for name in roots:
        bterm = block.findBTerm(name)
        if bterm is not None and bterm.getNet() is not None:
            queue.append(bterm.getNet())
    leaves = 0
    while queue:
        net = queue.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        loads = [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]
        onward = []
        trunk = bool(loads)
        for iterm in loads:
            master = iterm.getInst().getMaster()
            if master.getName() in hierarchical:
                continue
            if CLOCK_CELLS.match(master.getName()) and not master.isBlock():
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        onward.append(output.getNet())
            else:
                trunk = False
        if trunk:
            trunks.append(net)
        else:
            leaves += 1
        queue += onward
    return trunks, leaves, len(seen)


def check_trunks(report, block, tech, args):
    allowed = LEVELS[args.level]
    hierarchical = set(args.partition_master) if args.level == "top" else set()
    roots = [name for name in args.clocks if block.findBTerm(name) is not None]
    if not roots:
        raise RuntimeError(f"none of the clock ports {args.clocks} exists")
    trunks, leaves, total = clock_trunks(block, roots, hierarchical)
    report.say(f"      clock nets from {', '.join(roots)}: {total}, of which {len(trunks)} trunk nets"
               f" and {leaves} leaf nets; trunk layers {allowed[0]}-{allowed[-1]}")
    if not trunks:
        report.say("FAIL  no clock trunk net found, so the trunk layers can't be judged")
        report.failures.append("trunks")
        return
    off, stubs, unwired = [], [], []
    offenders = {}
    reach = int(args.stub_reach * block.getDbUnitsPerMicron())
    for net in trunks:
        if net.getWire() is None:
            unwired.append(net.getName())
            continue
        pins = [iterm.getBBox() for iterm in net.getITerms()]
        for kind, layer, box in decode(net.getWire(), tech):
            if layer in allowed:
                continue
            # the shape's farthest reach outside the nearest pin of the net
            distance = min(max(pin.xMin() - box[0], box[2] - pin.xMax(), pin.yMin() - box[1], box[3] - pin.yMax(), 0)
                           for pin in pins)
            entry = (um(block, distance), net.getName(), layer, kind)
            if distance <= reach:
                stubs.append(entry)
            else:
                off.append(entry)
                offenders.setdefault(net.getName(), set()).add(layer)
    report.item("trunk nets unrouted", len(unwired), " ".join(unwired[:5]))
    longest = max(stubs) if stubs else None
    report.say(f"      pin access: {len(stubs)} shapes below {allowed[0]} within {args.stub_reach} um of a pin"
               + (f", the farthest {longest[0]:.3f} um ({longest[1]} {longest[2]})" if longest else ""))
    listed = ", ".join(f"{name} ({' '.join(sorted(layers))})" for name, layers in sorted(offenders.items())[:20])
    farthest = max(off) if off else None
    report.item("trunk segments off", len(off),
                f"on {len(offenders)} nets, the farthest {farthest[0]:.3f} um from a pin: {listed}" if off else "")


def listed_masters(block):
    names = set()
    for lib in block.getDataBase().getLibs():
        for master in lib.getMasters():
            if not master.isCore():
                continue
            signals = sum(1 for mterm in master.getMTerms() if mterm.getSigType() in ("SIGNAL", "CLOCK"))
            stem = master.getName()
            if signals >= 5 or stem.startswith("SDF") or stem.startswith("ICG"):
                names.add(stem)
    return names


def check_padding(report, block, args):
    listed = listed_masters(block)
    rows = {}
    blocks = []
    physical = 0
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock() or not master.isCore():
            blocks.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            continue
        if PHYSICAL.match(master.getName()):
            physical += 1
            continue
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst))
    site = block.getRows()[0].getSite().getWidth() if block.getRows() else 0
    if not site:
        raise RuntimeError("no rows")
    bare, checked, at_edge = [], 0, 0
    row_spans = {}
    for row in block.getRows():
        box = row.getBBox()
        span = row_spans.setdefault(box.yMin(), [box.xMin(), box.xMax()])
        span[0], span[1] = min(span[0], box.xMin()), max(span[1], box.xMax())
    for y, cells in rows.items():
        cells.sort(key=lambda cell: cell[0])
        for index, (x0, x1, inst) in enumerate(cells):
            if inst.getMaster().getName() not in listed:
                continue
            checked += 1
            sides = []
            left = cells[index - 1][1] if index > 0 else None
            right = cells[index + 1][0] if index + 1 < len(cells) else None
            if left is not None and left > x0 - site:
                sides.append("west")
            if right is not None and right < x1 + site:
                sides.append("east")
            height = inst.getBBox().yMax()
            for bx0, by0, bx1, by1 in blocks:
                if by0 < height and by1 > y:
                    if bx1 > x0 - site and bx0 < x0:
                        sides.append("west")
                    if bx0 < x1 + site and bx1 > x1:
                        sides.append("east")
            span = row_spans.get(y)
            if span and (x0 - site < span[0] or x1 + site > span[1]):
                at_edge += 1
            if sides:
                bare.append(f"{inst.getName()} ({inst.getMaster().getName()}, {'+'.join(sorted(set(sides)))})")
    report.say(f"      {checked} listed cells ({len(listed)} masters), {physical} fill, tap and decap cells,"
               f" {at_edge} listed cells against a row end, which counts as padded")
    report.item("listed cells unpadded", len(bare), "; ".join(bare[:5]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="routed database")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--top-odb", help="for a partition: the top whose copies place it on the M7 tracks")
    parser.add_argument("--partition-master", nargs="+", default=["ifu_part"])
    parser.add_argument("--clocks", nargs="+", default=["clk_core", "clk_ring"])
    parser.add_argument("--stub-reach", type=float, default=1.0,
                        help="um from a cell pin of the net within which a trunk shape on a lower layer is pin access")
    parser.add_argument("--placed", action="store_true",
                        help="a trial on a placed database: padding and trunk nets only, and never a pass")
    parser.add_argument("--report", help="file for a copy of the report")
    parser.add_argument("--run", help="the run that made the database, named on the report's first line")
    args = parser.parse_args()

    report = Report()
    if args.run:
        report.say(f"generated by scripts/rule_report.py for {args.run}: {args.level}, {os.path.basename(args.odb)}")
    report.say(f"rule report of {args.odb} ({args.level})")
    try:
        if not os.path.exists(args.odb):
            raise RuntimeError(f"{args.odb} is missing")
        db = odb.read_db(odb.dbDatabase.create(), args.odb)
        block = db.getChip().getBlock()
        tech = db.getTech()
        wired = sum(1 for net in block.getNets() if net.getWire() is not None)
        report.say(f"      {block.getName()}: {len(block.getInsts())} instances, {wired} routed nets")
        if args.placed:
            report.say("FAIL  placed database: wiring not judged, so no rule result")
            report.failures.append("placed")
        elif not wired:
            raise RuntimeError("no net is routed, so this is no routed database")
        else:
            check_reserved(report, block, tech, args)
        check_trunks(report, block, tech, args)
        check_padding(report, block, args)
    except RuntimeError as error:
        report.say(f"FAIL  could not run: {error}")
        report.failures.append("run")
    report.say(f"{len(report.failures)} rules failed" if report.failures else "every rule met")
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(report.lines) + "\n")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
