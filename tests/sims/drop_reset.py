#!/usr/bin/env python3
"""Copy the RTL with the reset of one control register removed.

The op queue's output buffer count (spare_count) loses its reset, so
op_valid of every SIMD stays unknown after reset. The four-state reset
simulation must fail on the copy.
"""

import argparse
import shutil
import sys
from pathlib import Path

TARGET = "ifu_op_queue.sv"
RESET_LINE = "      spare_count <= '0;\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("rtl", help="folder of the RTL")
    parser.add_argument("output", help="folder of the copy")
    args = parser.parse_args()

    output = Path(args.output)
    if output.exists():
        shutil.rmtree(output)
    shutil.copytree(args.rtl, output)

    text = (output / TARGET).read_text()
    if text.count(RESET_LINE) != 1:
        sys.exit(f"{TARGET}: the reset of spare_count is not found exactly once")
    (output / TARGET).write_text(text.replace(RESET_LINE, ""))
    print(f"{output / TARGET}: spare_count has no reset")


if __name__ == "__main__":
    main()
