"""A copy of a SPEF, with its record, whose resistors and capacitors are all scaled by one factor."""

import argparse
import os
import re
import shutil

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("spef")
parser.add_argument("out")
parser.add_argument("--factor", type=float, default=20.0)
args = parser.parse_args()

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
section = None
with open(args.spef) as source, open(args.out, "w") as target:
    for line in source:
        words = line.split()
        if words and words[0] in ("*CAP", "*RES", "*CONN", "*END") or line.startswith("*D_NET"):
            section = words[0]
        elif section in ("*CAP", "*RES") and len(words) >= 3 and re.match(r"^\d+$", words[0]):
            words[-1] = f"{float(words[-1]) * args.factor:.6g}"
            line = " ".join(words) + "\n"
        target.write(line)
shutil.copy(re.sub(r"\.spef$", ".source", args.spef), re.sub(r"\.spef$", ".source", args.out))
