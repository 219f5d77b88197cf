"""SLVT share of the logic cells of the partition, the top and the whole chip, run as openroad -python -exit."""

import argparse
import os
import re
import sys

import odb

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = [("fill", re.compile(r"^FILLER")), ("tap", re.compile(r"^TAPCELL")), ("decap", re.compile(r"^DECAP"))]
KINDS = ["SLVT", "LVT", "RVT", "fill", "tap", "decap", "macro"]


def count(path, partition_master):
    """Cells of one level by kind, and the copies of the partition it places."""
    block = odb.read_db(odb.dbDatabase.create(), path).getChip().getBlock()
    counts = dict.fromkeys(KINDS, 0)
    copies = 0
    unknown = set()
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name == partition_master:
            copies += 1
            continue
        if inst.getMaster().isBlock():
            counts["macro"] += 1
            continue
        physical = [kind for kind, pattern in PHYSICAL if pattern.match(name)]
        if physical:
            counts[physical[0]] += 1
            continue
        match = re.match(r"^\w+_ASAP7_75t_(SL|L|R)$", name)
        if not match:
            unknown.add(name)
            continue
        counts[FLAVOURS[match.group(1)]] += 1
    return block.getName(), counts, copies, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part-odb", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--partition-master", default="ifu_part")
    parser.add_argument("--limit", type=float, default=28.0, help="percent of logic cells")
    parser.add_argument("--report", help="file for a copy of the report")
    args = parser.parse_args()

    lines = []
    failures = []

    def say(text=""):
        print(text)
        lines.append(text)

    say("SLVT share of logic cells (fill, tap and decap cells and macros counted apart, not in the share)")
    say(f"  partition  {args.part_odb}")
    say(f"  top        {args.top_odb}")
    levels = []
    for path in (args.part_odb, args.top_odb):
        if not os.path.exists(path):
            failures.append(f"{path} is missing")
    if not failures:
        part_name, part, _, part_unknown = count(args.part_odb, args.partition_master)
        top_name, top, copies, top_unknown = count(args.top_odb, args.partition_master)
        for name in sorted(part_unknown | top_unknown):
            failures.append(f"master {name} has no Vt suffix that is known")
        if copies != 4:
            failures.append(f"the top places {copies} copies of {args.partition_master}, not 4")
        chip = {kind: copies * part[kind] + top[kind] for kind in KINDS}
        levels = [(part_name, part), (f"{top_name} own", top), (f"chip ({copies} x {part_name} + top)", chip)]

    if levels:
        say("")
        say(f"{'level':28s} {'logic':>8s} {'SLVT':>8s} {'LVT':>8s} {'RVT':>8s} {'share':>7s}"
            f" {'fill':>7s} {'tap':>7s} {'decap':>7s} {'macros':>6s}")
        for name, counts in levels:
            logic = counts["SLVT"] + counts["LVT"] + counts["RVT"]
            share = 100.0 * counts["SLVT"] / logic if logic else float("nan")
            say(f"{name:28s} {logic:8d} {counts['SLVT']:8d} {counts['LVT']:8d} {counts['RVT']:8d}"
                f" {share:6.1f}% {counts['fill']:7d} {counts['tap']:7d} {counts['decap']:7d} {counts['macro']:6d}")
            if not logic:
                failures.append(f"{name}: no logic cells")
            elif share > args.limit:
                failures.append(f"{name}: SLVT {share:.1f}% of logic cells, limit {args.limit:.0f}%")
    for failure in failures:
        say(f"FAIL  {failure}")
    say("SLVT share failed" if failures else f"SLVT share within {args.limit:.0f}% at every level")
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
