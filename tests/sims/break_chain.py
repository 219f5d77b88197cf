#!/usr/bin/env python3
"""Copy a netlist with the scan inputs of two listed flops swapped.

The flops sit at different positions of two chains, so both chains change
length and their lists no longer match the netlist. The scan shift
simulation must fail on the copy.
"""

import argparse
import re
import sys
from pathlib import Path


def listed_flop(chains, chain, position):
    for line in Path(chains).read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == str(chain) and fields[1] == str(position):
            return fields[2].replace("\\", "")
    sys.exit(f"{chains}: no flop at chain {chain} position {position}")


def scan_input(text, flop):
    start = re.search(r"^\s+\S+\s+" + re.escape("\\" + flop) + r"\s+\(", text, re.M)
    if start is None:
        sys.exit(f"no instance {flop} in the netlist")
    end = text.index(");", start.end())
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, start.end(), end + 2)
    if pin is None:
        sys.exit(f"{flop} has no SI connection")
    return pin


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--first", default="2:100", help="CHAIN:POSITION")
    parser.add_argument("--second", default="5:300", help="CHAIN:POSITION")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    first = scan_input(text, listed_flop(args.chains, *args.first.split(":")))
    second = scan_input(text, listed_flop(args.chains, *args.second.split(":")))
    if first.start() > second.start():
        first, second = second, first
    text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
            + first.group(1) + text[second.end(1):])

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    print(f"{args.output}: SI nets {first.group(1).strip()} and {second.group(1).strip()} swapped")


if __name__ == "__main__":
    main()
