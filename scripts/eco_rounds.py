#!/usr/bin/env python3
"""Further ECO rounds on a level's routed database, while the last round left
timing or slew unmet.

The route stage runs the first round (POST_DETAIL_ROUTE_TCL). This script
reads the figures that the last round printed ("eco after: setup WNS ... ps,
hold WNS ... ps" and "eco after: N slew violations"), and while any of them
misses and rounds remain, runs the given command (make part-eco or top-eco),
which loads the routed database, runs a round and writes it back. Each
round's log is kept as 5_2_eco_round<N>.log. A log without both figures, or
a round that fails, fails the script: no figure is taken for a pass.

usage: eco_rounds.py LOG_DIR MAX_ROUNDS -- COMMAND...

MAX_ROUNDS counts the route stage's round.
"""
import os
import re
import shutil
import subprocess
import sys

TIMING = re.compile(r"^eco after: setup WNS (-?[0-9.]+) ps, hold WNS (-?[0-9.]+) ps$", re.M)
SLEW = re.compile(r"^eco after: ([0-9]+) slew violations$", re.M)


def figures(path):
    """(setup, hold, slew) from the last round's log, or an error."""
    try:
        text = open(path, errors="replace").read()
    except OSError as err:
        raise SystemExit(f"eco rounds: cannot read {path}: {err}")
    timing = TIMING.findall(text)
    slew = SLEW.findall(text)
    if not timing or not slew:
        raise SystemExit(f"eco rounds: {path} has no 'eco after' figures")
    setup, hold = (float(v) for v in timing[-1])
    return setup, hold, int(slew[-1])


def main(argv):
    if len(argv) < 4 or argv[2] != "--":
        raise SystemExit(__doc__)
    log_dir, max_rounds, command = argv[0], int(argv[1]), argv[3:]
    route_log = os.path.join(log_dir, "5_2_route.log")
    eco_log = os.path.join(log_dir, "5_2_eco.log")
    last = route_log
    round_number = 1
    # rounds already run on this route stage's database count
    if os.path.exists(route_log):
        while True:
            kept = os.path.join(log_dir, f"5_2_eco_round{round_number + 1}.log")
            if not os.path.exists(kept) or os.path.getmtime(kept) < os.path.getmtime(route_log):
                break
            round_number += 1
            last = kept
    while True:
        setup, hold, slew = figures(last)
        print(f"eco rounds: after round {round_number} ({os.path.basename(last)}): "
              f"setup {setup:.1f} ps, hold {hold:.1f} ps, {slew} slew violations")
        if setup >= 0 and hold >= 0 and slew == 0:
            print("eco rounds: met, no further round")
            return 0
        if round_number >= max_rounds:
            print(f"eco rounds: still unmet after {max_rounds} rounds; sign-off judges the database")
            return 0
        round_number += 1
        print(f"eco rounds: round {round_number}: {' '.join(command)}", flush=True)
        if os.path.exists(eco_log):
            os.remove(eco_log)
        result = subprocess.run(command)
        if result.returncode != 0:
            print(f"eco rounds: round {round_number} failed ({result.returncode})")
            return 1
        last = os.path.join(log_dir, f"5_2_eco_round{round_number}.log")
        shutil.copyfile(eco_log, last)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
