"""Clock trunk nets routed again, each alone between the other nets' wires.

Run as openroad -python -exit on a routed database, after the ECO rounds and
before fill. The detailed router's maze cost has no layer preference, so
where tree buffers stand side by side it hops between their pins on the
layers below the trunk range (partition run 17: 580 shapes on 62 nets more
than 1.0 um from any pin of their net, most on M4). A trunk net whose wiring
runs below its range farther than TRUNK_REROUTE_REACH from its own pins is
therefore routed again in a copy of the database in which:

- every other signal net is set aside: its cell pins are disconnected and it
  is made special, so that the router neither routes nor moves it, and its
  wires and vias stand as obstructions, shape by shape;
- the layers below the trunk range are obstructed outside a window of
  TRUNK_REROUTE_WINDOW um around each pin of the nets routed in the round.

A net routed so can only pass the lower layers inside its own windows, or
inside another routed net's window where the two touch. A round therefore
takes only nets whose windows keep apart (in name order, each net that comes
near no net taken before it); the others are set aside with the rest and
wait for a later round. Windows of pins of one net are kept apart too, unless
the pins stand too close. The new wires of each net that meets the reach go
into the stage's database, which keeps every other wire as it was. One run
is one round (TRUNK_REROUTE_ROUND), a session of its own: a second round
in the session of the first stopped at 900 violations on M1 (partition run
17), for a cause not found, and routed clean in a session of its own. The stage runs again on its own result
until a round leaves no net too far (it writes REPORTS_DIR/5_2_trunk.done),
up to TRUNK_REROUTE_ROUNDS rounds. A net that a round leaves with a routing
violation other than spacing to a fence where no set-aside net has metal
keeps its old wires and tries again in a later round with a wider window.
Nets still too far when the stage ends (after its last round, or when a
round keeps nothing and each net left has had several tries) keep their
wires; the stage names them, and the rule report counts them.

Environment: TRUNK_REROUTE_IN and TRUNK_REROUTE_OUT (databases; as a stage
of the flow, RESULTS_DIR/5_2_route.odb for both), TRUNK_CLOCKS,
TRUNK_LAYERS (lowest and highest trunk layer), TRUNK_PARTITIONS (masters
whose clock pins end the trunk), TRUNK_REROUTE_REPORTS (folder; REPORTS_DIR),
TRUNK_REROUTE_THREADS (NUM_CORES), and optionally TRUNK_REROUTE_REACH (um, 0.9),
TRUNK_REROUTE_WINDOW (um, 0.4), TRUNK_REROUTE_ROUNDS (32),
TRUNK_REROUTE_END_ITER (10).
"""

import os
import re
import shutil
import sys
import time

import odb
from openroad import Design, Tech

CLOCK_CELLS = re.compile(r"^(BUF|INV|HB|ICG)")
D = odb.dbWireDecoder


def env(name, default=None):
    value = os.environ.get(name, default)
    if value is None:
        sys.exit(f"trunk reroute: {name} is not set")
    return value


def say(text):
    print(f"trunk reroute: {text}", flush=True)


def clock_trunk_nets(block, clocks, partitions):
    """Nets from each clock port whose loads are all clock buffers, inverters, gates or partition clock pins."""
    queue = [block.findBTerm(name).getNet() for name in clocks
             if block.findBTerm(name) is not None and block.findBTerm(name).getNet() is not None]
    seen, trunks = set(), []
    while queue:
        net = queue.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        loads = [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]
        trunk = bool(loads)
        for iterm in loads:
            master = iterm.getInst().getMaster()
            if master.getName() in partitions:
                continue
            if CLOCK_CELLS.match(master.getName()) and not master.isBlock():
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        queue.append(output.getNet())
            else:
                trunk = False
        if trunk:
            trunks.append(net)
    return trunks


def wire_shapes(wire):
    """Every shape of a wire as (layer, (x0, y0, x1, y1)): segments with their end
    extensions, each box of each via (cut layers included) and patches.

    The rule report (scripts/rule_report.py) reads wires with a decoder of its
    own, so that a mistake here can't hide from the check that judges the
    stage."""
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
                ext = None
            else:
                x, y, ext = decoder.getPoint_ext()
            if last is not None and (x, y) != (last[0], last[1]):
                x0, y0, ext0 = last
                horizontal = y == y0
                preferred = layer.getDirection() == ("HORIZONTAL" if horizontal else "VERTICAL")
                seg_width = width if preferred else max(width, layer.getWrongWayWidth())
                half = seg_width // 2
                e0 = half if ext0 is None else ext0
                e1 = half if ext is None else ext
                if horizontal:
                    low, high = (x0 - e0, x + e1) if x0 < x else (x - e1, x0 + e0)
                    shapes.append((layer, (low, y - half, high, y + half)))
                else:
                    low, high = (y0 - e0, y + e1) if y0 < y else (y - e1, y0 + e0)
                    shapes.append((layer, (x - half, low, x + half, high)))
            last = (x, y, ext)
        elif op in (D.VIA, D.TECH_VIA):
            via = decoder.getTechVia() if op == D.TECH_VIA else decoder.getVia()
            if last is None:
                continue
            x, y = last[0], last[1]
            for box in via.getBoxes():
                box_layer = box.getTechLayer()
                if box_layer is not None:
                    shapes.append((box_layer, (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())))
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
            width = layer.getWidth()
            last = (x, y, None)
        elif op == D.RECT:
            if last is not None and layer is not None:
                index = decoder.getJunctionId()
                dx0, dy0, dx1, dy1 = (wire.getData(index + k) for k in range(4))
                x, y = last[0], last[1]
                shapes.append((layer, (x + dx0, y + dy0, x + dx1, y + dy1)))
    return shapes


def farthest_shape(net, shapes, low_number):
    """The routing-layer shape below the trunk range that lies farthest outside
    the nearest pin of the net, as (distance, layer name, box), or None."""
    pins = [iterm.getBBox() for iterm in net.getITerms()]
    pins += [bterm.getBBox() for bterm in net.getBTerms()]
    farthest = None
    for layer, box in shapes:
        if layer.getType() != "ROUTING" or layer.getNumber() >= low_number:
            continue
        distance = min(max(pin.xMin() - box[0], box[2] - pin.xMax(), pin.yMin() - box[1], box[3] - pin.yMax(), 0)
                       for pin in pins)
        if farthest is None or distance > farthest[0]:
            farthest = (distance, layer.getName(), box)
    return farthest


def reach_of(net, shapes, low_number):
    """The farthest that a routing-layer shape below the trunk range lies outside the nearest pin of the net."""
    farthest = farthest_shape(net, shapes, low_number)
    return farthest[0] if farthest else 0


def copy_wire(source_wire, target_net, tech, block):
    """Copy a wire into a net of another database of the same design."""
    if target_net.getWire() is not None:
        odb.dbWire_destroy(target_net.getWire())
    decoder = D()
    decoder.begin(source_wire)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(target_net))
    junctions = {}
    wire_type = "ROUTED"
    while True:
        op = decoder.next()
        jid = decoder.getJunctionId()
        if op == D.END_DECODE:
            break
        if op == D.PATH:
            encoder.newPath(tech.findLayer(decoder.getLayer().getName()), wire_type)
        elif op == D.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()])
        elif op == D.POINT:
            junctions[jid] = encoder.addPoint(*decoder.getPoint())
        elif op == D.POINT_EXT:
            junctions[jid] = encoder.addPoint(*decoder.getPoint_ext())
        elif op == D.TECH_VIA:
            junctions[jid] = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif op == D.VIA:
            via = block.findVia(decoder.getVia().getName())
            if via is None:
                via = odb.dbVia_copy(block, decoder.getVia())
            junctions[jid] = encoder.addVia(via)
        elif op == D.RECT:
            encoder.addRect(*(source_wire.getData(jid + k) for k in range(4)))
        elif op == D.ITERM:
            iterm = decoder.getITerm()
            inst = block.findInst(iterm.getInst().getName())
            encoder.addITerm(inst.findITerm(iterm.getMTerm().getName()))
        elif op == D.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        elif op != D.RULE:
            raise RuntimeError(f"net {target_net.getName()}: wire opcode {op} can't be copied")
    encoder.end()


def fences(die, windows):
    """Rectangles that cover the die except the windows, strip by strip between the windows' y edges."""
    edges = sorted({die.yMin(), die.yMax()} | {w[1] for w in windows} | {w[3] for w in windows})
    result = []
    for y0, y1 in zip(edges, edges[1:]):
        spans = sorted((w[0], w[2]) for w in windows if w[1] <= y0 and w[3] >= y1)
        x = die.xMin()
        for s0, s1 in spans:
            if s0 > x:
                result.append((x, y0, s0, y1))
            x = max(x, s1)
        if x < die.xMax():
            result.append((x, y0, die.xMax(), y1))
    # merge rectangles that continue one another upwards
    merged = {}
    for x0, y0, x1, y1 in sorted(result, key=lambda r: (r[0], r[2], r[1])):
        key = (x0, x1)
        if key in merged and merged[key][-1][3] == y0:
            merged[key][-1] = (x0, merged[key][-1][1], x1, y1)
        else:
            merged.setdefault(key, []).append((x0, y0, x1, y1))
    return [rect for rects in merged.values() for rect in rects]


# From the second round on, windows of neighbouring pins are kept apart by
# TRUNK_WINDOW_GAP (um), so that no wire runs along a row of pins inside
# their windows: with touching windows, partition run 17's second round left
# 15 nets with M4 runs of up to 8.2 um between the pins of leaf buffers that
# stand side by side. A window keeps at least TRUNK_WINDOW_KEEP (um) on each
# side of its pin, and pins closer than that leave their windows joined: cut
# on all 66 nets of the first round, the router was left with 27 violations
# that it could not remove, and passed 40 GB.
TRUNK_WINDOW_GAP = 0.1
TRUNK_WINDOW_KEEP = 0.2
TRUNK_WINDOW_STEP = 0.2
TRUNK_WINDOW_MOST = 0.8
TRUNK_STALL_TRIES = 4


def pin_windows(pins, margins, gap, die, keep=0):
    """A window of the pin's margin around each pin, cut back where two would
    come closer than the gap: on the axis along which the pins lie farther
    apart, each stops half the gap short of the middle between them, unless
    that leaves less than keep beside a pin."""
    boxes = [(p.xMin(), p.yMin(), p.xMax(), p.yMax()) for p in pins]
    windows = [[max(b[0] - m, die.xMin()), max(b[1] - m, die.yMin()),
                min(b[2] + m, die.xMax()), min(b[3] + m, die.yMax())] for b, m in zip(boxes, margins)]
    if gap <= 0:
        return [tuple(w) for w in windows]
    first = [w[0] for w in windows]
    last = [w[2] for w in windows]
    order = sorted(range(len(boxes)), key=lambda i: first[i])
    for position, i in enumerate(order):
        for j in order[position + 1:]:
            if first[j] > last[i] + gap:
                break
            a, b = windows[i], windows[j]
            if a[0] > b[2] + gap or b[0] > a[2] + gap or a[1] > b[3] + gap or b[1] > a[3] + gap:
                continue
            pa, pb = boxes[i], boxes[j]
            apart_x = max(pb[0] - pa[2], pa[0] - pb[2])
            apart_y = max(pb[1] - pa[3], pa[1] - pb[3])
            if max(apart_x, apart_y) < gap + 2 * keep:
                continue  # pins too close to cut between: the windows stay joined
            if apart_x >= apart_y:
                west, east = (i, j) if pa[2] <= pb[0] else (j, i)
                middle = (boxes[west][2] + boxes[east][0]) // 2
                windows[west][2] = min(windows[west][2], middle - gap // 2)
                windows[east][0] = max(windows[east][0], middle + gap // 2)
            else:
                south, north = (i, j) if pa[3] <= pb[1] else (j, i)
                middle = (boxes[south][3] + boxes[north][1]) // 2
                windows[south][3] = min(windows[south][3], middle - gap // 2)
                windows[north][1] = max(windows[north][1], middle + gap // 2)
    return [tuple(w) for w in windows]


def apart(block, names, windows, gap, die):
    """The nets of a round: in name order, each net whose pin windows come
    within the gap of no window of a net taken before it. The others wait for
    a later round, since a net can pass below the trunk range through
    another net's windows where the two touch (partition run 17's second
    round: 12 of 23 nets, where the leaf buffers of the align stage's line
    clocks stand in columns)."""
    bucket = max(10 * max(windows.values()), 1)
    taken = {}
    chosen = []
    for name in names:
        net = block.findNet(name)
        window = windows[name]
        boxes = [(max(b.xMin() - window, die.xMin()), max(b.yMin() - window, die.yMin()),
                  min(b.xMax() + window, die.xMax()), min(b.yMax() + window, die.yMax()))
                 for b in (iterm.getBBox() for iterm in net.getITerms())]
        clash = False
        for x0, y0, x1, y1 in boxes:
            for bx in range((x0 - gap) // bucket, (x1 + gap) // bucket + 1):
                for by in range((y0 - gap) // bucket, (y1 + gap) // bucket + 1):
                    for ox0, oy0, ox1, oy1 in taken.get((bx, by), ()):
                        if ox0 < x1 + gap and x0 < ox1 + gap and oy0 < y1 + gap and y0 < oy1 + gap:
                            clash = True
                            break
                    if clash:
                        break
                if clash:
                    break
            if clash:
                break
        if clash:
            continue
        chosen.append(name)
        for box in boxes:
            for bx in range(box[0] // bucket, box[2] // bucket + 1):
                for by in range(box[1] // bucket, box[3] // bucket + 1):
                    taken.setdefault((bx, by), []).append(box)
    return chosen


def read_violations(path, units, held, touches, routed):
    """The router's violations, split into those that may touch real metal and
    those whose only other party is an obstruction that no set-aside shape
    touches, which can only be a fence. The fences stand where the real
    layout has no metal of the routed nets' own, so spacing to them is no rule."""
    if not os.path.exists(path):
        raise RuntimeError(f"the router wrote no report {path}")
    text = open(path).read()
    entries = re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", text)
    if len(entries) != len(re.findall(r"violation type:", text)):
        raise RuntimeError(f"{path}: a violation could not be read")
    real, fence_only = [], []
    for kind, sources, x0, y0, x1, y1, layer in entries:
        box = tuple(round(float(v) * units) for v in (x0, y0, x1, y1))
        box = (box[0] - 1, box[1] - 1, box[2] + 1, box[3] + 1)
        parties = sources.split()
        others = [p for p in parties if p.startswith("net:") and p[4:].replace("\\", "") not in
                  {name.replace("\\", "") for name in routed}]
        only_obstructions = not others and all(p in ("obstruction:",) or p.startswith("net:") for p in parties)
        description = f"{kind} on {layer} at ({x0}, {y0}) - ({x1}, {y1}): {sources.strip()}"
        if only_obstructions and kind.strip() in ("Metal Spacing", "EOL", "eolKeepOut", "CutSpcTbl", "Cut Spacing") \
                and layer in held and not touches(held[layer], box):
            fence_only.append(description)
        elif only_obstructions and kind.strip() in ("Metal Spacing", "EOL", "eolKeepOut", "CutSpcTbl", "Cut Spacing") \
                and layer not in held:
            fence_only.append(description)
        else:
            real.append(description)
    return real, fence_only


def main():
    # as a stage of the flow: the routed database, rewritten in place
    results = os.environ.get("RESULTS_DIR")
    routed = os.path.join(results, "5_2_route.odb") if results else None
    source = env("TRUNK_REROUTE_IN", routed)
    target = env("TRUNK_REROUTE_OUT", source)
    clocks = env("TRUNK_CLOCKS").split()
    low_name, high_name = env("TRUNK_LAYERS").split()
    partitions = set(os.environ.get("TRUNK_PARTITIONS", "").split())
    reports = env("TRUNK_REROUTE_REPORTS", os.environ.get("REPORTS_DIR"))
    threads = int(env("TRUNK_REROUTE_THREADS", os.environ.get("NUM_CORES")))
    reach_um = float(env("TRUNK_REROUTE_REACH", "0.9"))
    window_um = float(env("TRUNK_REROUTE_WINDOW", "0.4"))
    rounds = int(env("TRUNK_REROUTE_ROUNDS", "32"))
    end_iter = int(env("TRUNK_REROUTE_END_ITER", "10"))
    os.makedirs(reports, exist_ok=True)

    # the stage's database: only the new trunk wires are copied into it
    keep_db = odb.dbDatabase.create()
    odb.read_db(keep_db, source)
    keep_block = keep_db.getChip().getBlock()
    keep_tech = keep_db.getTech()

    # the working copy, which the router sees
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    db_tech = block.getDataBase().getTech()
    units = block.getDbUnitsPerMicron()
    reach = round(reach_um * units)
    window = round(window_um * units)
    low = db_tech.findLayer(low_name)
    low_number = low.getNumber()
    min_layer = db_tech.findRoutingLayer(block.getMinRoutingLayer())
    fence_layers = [layer for layer in db_tech.getLayers()
                    if layer.getType() == "ROUTING" and min_layer.getNumber() <= layer.getNumber() < low_number]
    say(f"trunk layers {low_name}-{high_name}, fences on {' '.join(l.getName() for l in fence_layers)},"
        f" reach {reach_um} um, window {window_um} um")

    trunks = clock_trunk_nets(block, clocks, partitions)
    trunk_ids = {net.getId() for net in trunks}
    far = {}
    for net in trunks:
        if net.getWire() is None:
            raise RuntimeError(f"trunk net {net.getName()} has no wire")
        distance = reach_of(net, wire_shapes(net.getWire()), low_number)
        if distance > reach:
            far[net.getName()] = distance
    say(f"{len(trunks)} trunk nets, {len(far)} reach farther than {reach_um} um below {low_name}"
        + (f" (the farthest {max(far.values()) / units:.3f} um)" if far else ""))
    if not far:
        if os.path.abspath(source) != os.path.abspath(target):
            shutil.copyfile(source, target)
        open(os.path.join(reports, "5_2_trunk.done"), "w").write("nothing to route\n")
        say("nothing to route again")
        return

    round_index = int(env("TRUNK_REROUTE_ROUND", "1"))
    die = block.getDieArea()
    # for a trial: only the nets whose names match this expression
    only = os.environ.get("TRUNK_REROUTE_ONLY")
    if only:
        far = {name: distance for name, distance in far.items() if re.search(only, name)}
        say(f"trial: only {len(far)} nets matching {only}")
    # A net that a round could not keep, for a violation or for its reach,
    # gets a wider window in the next (TRUNK_WINDOW_STEP a try, up to
    # TRUNK_WINDOW_MOST, which stays inside the reach).
    attempts_file = os.path.join(reports, "5_2_trunk_attempts.txt")
    attempts = {}
    if round_index > 1 and os.path.exists(attempts_file):
        for line in open(attempts_file):
            name, count = line.rsplit(None, 1)
            attempts[name] = int(count)
    net_window = {name: min(window + round(TRUNK_WINDOW_STEP * units) * attempts.get(name, 0),
                            round(TRUNK_WINDOW_MOST * units)) for name in far}
    chosen = apart(block, sorted(far), net_window, round(TRUNK_WINDOW_GAP * units), die)
    chosen_names = set(chosen)

    # The nets are routed inside a region around their pins and guides; every
    # routing layer is obstructed outside it.
    region_margin = round(5.0 * units)
    region = []
    for name in chosen:
        net = block.findNet(name)
        boxes = [iterm.getBBox() for iterm in net.getITerms()] + [guide.getBox() for guide in net.getGuides()]
        region.append((max(min(b.xMin() for b in boxes) - region_margin, die.xMin()),
                       max(min(b.yMin() for b in boxes) - region_margin, die.yMin()),
                       min(max(b.xMax() for b in boxes) + region_margin, die.xMax()),
                       min(max(b.yMax() for b in boxes) + region_margin, die.yMax())))
    routing_layers = [layer for layer in db_tech.getLayers()
                      if layer.getType() == "ROUTING" and min_layer.getNumber() <= layer.getNumber()
                      <= db_tech.findRoutingLayer(block.getMaxRoutingLayer()).getNumber()]
    outside = fences(die, region)
    for layer in routing_layers:
        for rect in outside:
            odb.dbObstruction_create(block, layer, *rect)
    say(f"region of {len(region)} boxes, {len(outside)} obstructions a layer outside it")

    # Every other signal net is set aside. Its shapes inside the region stand
    # as obstructions: on the trunk layers and above everywhere there, below
    # them only near a pin of a trunk net, since the fences cover the rest of
    # those layers.
    bucket = round(10.0 * units)

    def add(grid, box):
        for bx in range(box[0] // bucket, box[2] // bucket + 1):
            for by in range(box[1] // bucket, box[3] // bucket + 1):
                grid.setdefault((bx, by), []).append(box)

    def index(boxes):
        grid = {}
        for box in boxes:
            add(grid, box)
        return grid

    def touches(grid, box):
        for bx in range(box[0] // bucket, box[2] // bucket + 1):
            for by in range(box[1] // bucket, box[3] // bucket + 1):
                for x0, y0, x1, y1 in grid.get((bx, by), ()):
                    if x1 >= box[0] and x0 <= box[2] and y1 >= box[1] and y0 <= box[3]:
                        return True
        return False

    trunk_pins = [iterm.getBBox() for net in trunks for iterm in net.getITerms()]
    margin = round(1.5 * units)
    near = index([(p.xMin() - margin, p.yMin() - margin, p.xMax() + margin, p.yMax() + margin) for p in trunk_pins])
    inside = index([(x0 - margin, y0 - margin, x1 + margin, y1 + margin) for x0, y0, x1, y1 in region])

    def near_a_trunk_pin(box):
        return touches(near, box)

    # the real shapes set aside, by layer, to tell a violation against them
    # from one against a fence
    held = {}

    obstructions = 0
    aside = 0
    below_cut = low_number - 1  # the cut layer under the trunk range

    def set_aside(net):
        nonlocal obstructions
        wire = net.getWire()
        if wire is not None:
            for layer, box in wire_shapes(wire):
                if not touches(inside, box):
                    continue
                if layer.getNumber() >= below_cut or near_a_trunk_pin(box):
                    odb.dbObstruction_create(block, layer, *box)
                    add(held.setdefault(layer.getName(), {}), box)
                    obstructions += 1
            odb.dbWire_destroy(wire)
        for iterm in list(net.getITerms()):
            iterm.disconnect()
        net.clearGuides()
        net.setSpecial()

    design.evalTclString(f"set_thread_count {threads}")
    start = time.time()
    for net in list(block.getNets()):
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getName() in chosen_names:
            continue
        set_aside(net)
        aside += 1
    say(f"{aside} nets set aside as {obstructions} obstructions ({time.time() - start:.0f} s)")

    nets = [block.findNet(name) for name in chosen]
    pins = []
    margins = []
    for net in nets:
        odb.dbWire_destroy(net.getWire())
        for iterm in net.getITerms():
            pins.append(iterm.getBBox())
            margins.append(net_window[net.getName()])
    windows = pin_windows(pins, margins, round(TRUNK_WINDOW_GAP * units), die, round(TRUNK_WINDOW_KEEP * units))
    rects = fences(die, windows)
    for layer in fence_layers:
        for rect in rects:
            odb.dbObstruction_create(block, layer, *rect)
    say(f"round {round_index}: {len(nets)} of {len(far)} nets, the rest wait for their neighbours;"
        f" {len(windows)} pin windows, {len(rects)} fences a layer")

    drc = os.path.join(reports, f"5_2_trunk_{round_index}_drc.rpt")
    if os.path.exists(drc):
        os.remove(drc)
    start = time.time()
    design.evalTclString(f"detailed_route -output_drc {drc} -droute_end_iter {end_iter} -verbose 1")
    real, fence_only = read_violations(drc, units, held, touches, {net.getName() for net in nets})
    say(f"round {round_index}: routed in {time.time() - start:.0f} s, {len(real)} violations,"
        f" {len(fence_only)} more against fences only")
    for text in fence_only:
        say(f"  against fences only: {text}")
    if os.environ.get("TRUNK_REROUTE_SCRATCH"):
        odb.write_db(block.getDataBase(), os.environ["TRUNK_REROUTE_SCRATCH"])

    # a net with a violation keeps its old wires and tries again
    violated = set()
    for text in real:
        say(f"  violation: {text}")
        named = [name for name in re.findall(r"net:(\S+)", text) if name in chosen_names]
        if not named:
            raise RuntimeError(f"round {round_index}: a violation names no net of the round: {text}")
        violated.update(named)

    left = {}
    kept = []
    for net in nets:
        name = net.getName()
        if net.getWire() is None:
            raise RuntimeError(f"round {round_index} left {name} unrouted")
        if name in violated:
            left[name] = far[name]
            attempts[name] = attempts.get(name, 0) + 1
            continue
        distance, layer_name, box = farthest_shape(net, wire_shapes(net.getWire()), low_number) or (0, "", ())
        if distance > reach:
            left[name] = distance
            attempts[name] = attempts.get(name, 0) + 1
            say(f"  {name}: {layer_name} shape ({', '.join(f'{v / units:.3f}' for v in box)})"
                f" {distance / units:.3f} um from its nearest pin")
            continue
        kept.append(net)
    # A net left with its old wires gets them back in the stage's database,
    # where no new wire of the round must come near them: such a kept net
    # waits too.
    if violated:
        clearance = round(0.1 * units)
        old = {}
        for name in violated:
            for layer, box in wire_shapes(keep_block.findNet(name).getWire()):
                add(old.setdefault(layer.getName(), {}), box)
        for net in list(kept):
            for layer, box in wire_shapes(net.getWire()):
                grid = old.get(layer.getName())
                if grid and touches(grid, (box[0] - clearance, box[1] - clearance, box[2] + clearance, box[3] + clearance)):
                    kept.remove(net)
                    left[net.getName()] = far[net.getName()]
                    say(f"  {net.getName()} waits: its new wires come near the old ones of a net left for a violation")
                    break
    with open(attempts_file, "w") as handle:
        for name in sorted(attempts):
            handle.write(f"{name} {attempts[name]}\n")
    say(f"round {round_index}: {len(kept)} nets kept, {len(left)} left ({len(violated)} for violations)")
    for net in kept:
        copy_wire(net.getWire(), keep_block.findNet(net.getName()), keep_tech, keep_block)
    odb.write_db(keep_db, target)
    say(f"written {target}")
    # The stage ends when no net is left, after its last round, or when a
    # round kept nothing and every net left has had TRUNK_STALL_TRIES tries
    # (top run 24's trial: 6 nets, 5 of them with violations against the M7
    # supply straps along the south edge, unchanged from its 5th to its 10th
    # round). Nets left keep their wires, and the rule report counts them.
    remaining = sorted(set(far) - {net.getName() for net in kept})
    stalled = remaining and not kept and all(attempts.get(name, 0) >= TRUNK_STALL_TRIES for name in remaining)
    done = os.path.join(reports, "5_2_trunk.done")
    if not remaining:
        open(done, "w").write(f"round {round_index}: every trunk net within the reach\n")
    elif round_index >= rounds or stalled:
        why = "stalled" if stalled else f"after its last round ({rounds})"
        open(done, "w").write(f"round {round_index}: {why}, {len(remaining)} nets left: {' '.join(remaining)}\n")
        say(f"stage ends {why}: {len(remaining)} trunk nets still reach farther than {reach_um} um"
            f" and keep their wires: {', '.join(remaining)}")


if __name__ == "__main__":
    try:
        main()
    except RuntimeError as error:
        print(f"trunk reroute: FAIL {error}", flush=True)
        sys.exit(1)
