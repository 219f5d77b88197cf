#!/usr/bin/env python3
"""Outline, partition row, SRAM row and keep-outs of the top ifu.

The four partitions stand in a row along the south edge and the cache SRAMs
in a row along the north edge, with the lookup band between them. The outline
follows from the partition's size in its LEF.
"""

import argparse
import math
import os
import re
import sys

# grid (um): partition origins, widths and channels are whole steps of the
# least common multiple of the site and the M1 to M7 pitches
STEP = 1.728
SITE = 0.054
ROW = 0.27
M4_PITCH = 0.048

CORE_MARGIN_X = 20 * SITE
CORE_MARGIN_Y = 4 * ROW

# partition row
PARTITIONS = 4
PART_X = 3 * STEP
PART_Y = 4 * STEP
CHANNEL = 5 * STEP
EAST_MARGIN = 2 * STEP

# SRAM row: bottom edge on the M4 grid, 11 steps above the partitions' top
# edge, facing pairs across pin channels
BAND = 11 * STEP
SRAM_HEIGHT = 84.0
SRAM_HALO = 1.08
ROW_HALO = 1.08

# West to east; a pair is (way 0 in MY, way 1 in R0), the data SRAM of way w
# and chunk c being index 4w + c. Each pair's pin channel and the gap west of
# it are given in um. The tag pair's column also holds the valid and LRU
# state and the hit logic that every chunk reads, and global routing of top
# run 9 overflowed there with 8.64 um channels and 2.16 um gaps, so that
# column is the widest.
SRAM_ROW = [
    # role, master, way 0 index, way 1 index, pin channel, gap to the west
    ("chunk 0", "fakeram_256x128", 0, 4, 10.8, 0.0),
    ("chunk 1", "fakeram_256x128", 1, 5, 10.8, 8.64),
    ("tags", "fakeram7_256x34", 0, 1, 17.28, 17.28),
    ("chunk 2", "fakeram_256x128", 2, 6, 10.8, 17.28),
    ("chunk 3", "fakeram_256x128", 3, 7, 10.8, 8.64),
]


def lef_size(path, macro):
    text = open(path).read()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)" % re.escape(macro), text, re.S)
    if not match:
        sys.exit(f"{path}: no SIZE for {macro}")
    return float(match.group(1)), float(match.group(2))


def snap(value, grid, up=False):
    steps = value / grid
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(steps * grid, 4)


def outline(part_size):
    """Die width, die height and SRAM row height (y) for a partition of part_size."""
    width, height = part_size
    for value in part_size:
        if abs(value / STEP - round(value / STEP)) > 1e-6:
            sys.exit(f"partition size {width} x {height} is not on the {STEP} um grid")
    die_width = round(PART_X + PARTITIONS * width + (PARTITIONS - 1) * CHANNEL + EAST_MARGIN, 4)
    sram_y = round(PART_Y + height + BAND, 4)
    die_height = snap(sram_y + SRAM_HEIGHT + SRAM_HALO + CORE_MARGIN_Y, STEP, up=True)
    return die_width, die_height, sram_y


def core_box(die_width, die_height):
    return (CORE_MARGIN_X, CORE_MARGIN_Y, round(die_width - CORE_MARGIN_X, 4),
            round(die_height - CORE_MARGIN_Y, 4))


def partition_sites(part_size):
    pitch = round(part_size[0] + CHANNEL, 4)
    return [(f"u_part{n}", round(PART_X + n * pitch, 4), PART_Y) for n in range(PARTITIONS)]


def sram_sites(sizes, die_width, sram_y):
    """(role, master, index, x, y, orientation) of every SRAM, the row centred on the die."""
    row = sum(2 * sizes[master][0] + channel + gap for _, master, _, _, channel, gap in SRAM_ROW)
    x = snap((die_width - row) / 2, SITE)
    sites = []
    for role, master, west, east, channel, gap in SRAM_ROW:
        width = sizes[master][0]
        x = snap(x + gap, SITE, up=True)
        sites.append((f"{role} way 0", master, west, x, sram_y, "MY"))
        sites.append((f"{role} way 1", master, east, snap(x + width + channel, SITE, up=True), sram_y, "R0"))
        x = x + 2 * width + channel
    return sites, row


def blockages(part_size, part_sites, core):
    """Placement blockages: the channels between partitions and the margins beside the row.

    They reach the top of the last row that the partitions' row halo cuts, so
    that every row piece left beside a partition lies wholly inside one.
    """
    width, height = part_size
    core_lx, core_ly, core_ux, _ = core
    top = round(core_ly + snap(PART_Y + height + ROW_HALO - core_ly, ROW, up=True), 4)
    boxes = [("west margin", core_lx, core_ly, PART_X, top)]
    for (_, x, _), (_, next_x, _) in zip(part_sites, part_sites[1:]):
        boxes.append(("channel", round(x + width, 4), core_ly, next_x, top))
    boxes.append(("east margin", round(part_sites[-1][1] + width, 4), core_ly, core_ux, top))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-lef", required=True, help="abstract of ifu_part")
    parser.add_argument("--die", action="store_true", help="print DIE_AREA")
    parser.add_argument("--core", action="store_true", help="print CORE_AREA")
    parser.add_argument("--summary", action="store_true", help="print the outline's figures")
    parser.add_argument("--platform", default=os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    parser.add_argument("--macro-tcl", help="write the partition and SRAM placement script")
    args = parser.parse_args()

    part_size = lef_size(args.partition_lef, "ifu_part")
    die_width, die_height, sram_y = outline(part_size)
    core = core_box(die_width, die_height)
    if args.die:
        print(f"0 0 {die_width:.4f} {die_height:.4f}")
    if args.core:
        print(" ".join(f"{value:.4f}" for value in core))
    if args.summary:
        print(f"partition {part_size[0]} x {part_size[1]} um, die {die_width:.3f} x {die_height:.3f} um "
              f"({die_width / STEP:.0f} x {die_height / STEP:.0f} steps, {die_width / die_height:.3f}:1), "
              f"SRAM row at y = {sram_y:.3f} um")
    if not args.macro_tcl:
        return 0

    sizes = {master: lef_size(os.path.join(args.platform, "lef", f"{master}.lef"), master)
             for master in {group[1] for group in SRAM_ROW}}
    if sizes["fakeram_256x128"][1] != SRAM_HEIGHT:
        sys.exit(f"data SRAM is {sizes['fakeram_256x128'][1]} um tall, not {SRAM_HEIGHT}")
    parts = partition_sites(part_size)
    srams, row = sram_sites(sizes, die_width, sram_y)
    with open(args.macro_tcl, "w") as out:
        out.write("# generated by flow/ifu/floorplan.py\n")
        for name, x, y in parts:
            out.write(f"place_partition {name} {x:.4f} {y:.4f}\n")
        for role, master, index, x, y, orientation in srams:
            out.write(f"place_sram {master} {index} {x:.4f} {y:.4f} {orientation} {{{role}}}\n")
        for role, lx, ly, ux, uy in blockages(part_size, parts, core):
            out.write(f"block_placement {lx:.4f} {ly:.4f} {ux:.4f} {uy:.4f} {{{role}}}\n")
        band = (PART_Y + part_size[1], sram_y - SRAM_HALO)
        for name, x, _ in parts:
            out.write(f"guide_return_register {name} {x:.4f} {band[0]:.4f} {x + part_size[0]:.4f} {band[1]:.4f}\n")
    print(f"SRAM row {row:.2f} um wide, band {sram_y - SRAM_HALO - PART_Y - part_size[1]:.2f} um tall")
    return 0


if __name__ == "__main__":
    sys.exit(main())
