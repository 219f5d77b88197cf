"""Skew and insertion delay of clk_core over every register and SRAM clock pin of the flat chip at SS."""

import argparse
import os
import re
import subprocess
import sys

import flat_timing

ROOT = flat_timing.ROOT


def measure(args, top_spef, clock_tree):
    """Run sta on the flat chip and return the path of its sink listing."""
    listing = os.path.join(args.out, "clock_sinks.txt")
    log_path = os.path.join(args.out, "clock_report.log")
    if os.path.exists(listing):
        os.remove(listing)
    env = dict(os.environ, FLOW_HOME=flat_timing.FLOW_HOME, FLAT_MODE="func", FLAT_CORNER="slow",
               FLAT_FIGURES=listing, FLAT_TOP_NETLIST=args.top_netlist, FLAT_PART_NETLIST=args.part_netlist,
               FLAT_TOP_SPEF=top_spef, FLAT_PART_SPEF=args.part_spef, FLAT_CLOCK_TREE="1" if clock_tree else "0")
    with open(log_path, "w") as log:
        code = subprocess.call(["sta", "-no_init", "-exit", os.path.join(ROOT, "scripts", "clock_report.tcl")],
                               cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    problems = [] if code == 0 else [f"sta exited with {code} (see {log_path})"]
    with open(log_path) as handle:
        problems += [line.strip() for line in handle if re.match(r"^(Error|\[ERROR)", line)][:3]
    return listing, problems


def read_listing(path):
    figures = {}
    sinks = []
    problems = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "FIGURE":
                figures[words[1]] = words[2:]
            elif len(words) == 5 and words[0] == "SINK":
                kind, pin, late, early = words[1:]
                if late == "none":
                    problems.append(f"{pin} has no clk_core arrival")
                    continue
                sinks.append((kind, pin, float(late), float(early)))
            else:
                problems.append(f"unparsed line '{line.strip()}' in {path}")
    for name in ("partitions", "unannotated", "propagated"):
        if name not in figures:
            problems.append(f"{path} has no figure {name}")
    return figures, sinks, problems


def group_of(pin):
    match = re.match(r"^(u_part\d+)/", pin)
    return match.group(1) if match else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist")
    parser.add_argument("--part-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--part-spef")
    parser.add_argument("--sinks", help="judge this sink listing instead of running sta")
    parser.add_argument("--out", required=True, help="folder for the log and the report")
    parser.add_argument("--skew-limit", type=float, default=100.0, help="ps")
    parser.add_argument("--insertion-limit", type=float, default=600.0, help="ps")
    parser.add_argument("--estimate", action="store_true",
                        help="accept estimated parasitics; the figures are then no sign-off")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the sta session")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    lines = []
    failures = []

    def say(text=""):
        print(text)
        lines.append(text)

    say("clk_core skew and insertion delay, flat, SS corner, functional mode")
    estimated = []
    if args.sinks:
        say(f"  sink listing       {args.sinks}")
        listing = args.sinks
        if not os.path.exists(listing):
            failures.append(f"{listing} is missing")
    else:
        for name in ("top_netlist", "part_netlist", "top_spef", "part_spef"):
            path = getattr(args, name)
            if not path or not os.path.exists(path):
                failures.append(f"--{name.replace('_', '-')} {path} is missing")
        sources = {}
        if not failures:
            for level, spef in (("top", args.top_spef), ("partition", args.part_spef)):
                try:
                    sources[level] = flat_timing.read_source(spef)
                except flat_timing.SpefError as error:
                    failures.append(str(error))
        say(f"  top netlist        {args.top_netlist}")
        say(f"  partition netlist  {args.part_netlist}")
        for level, record in sources.items():
            say(f"  {level + ' parasitics':20s} {record['parasitics']} from {record['database']}")
        estimated = [level for level, record in sources.items() if record["parasitics"] == "estimated"]
        ideal = [level for level, record in sources.items() if int(record["clock_tree_nets"]) == 0]
        if estimated and not args.estimate:
            failures.append(f"parasitics of {', '.join(estimated)} are estimated; no sign-off figure is given")
        if ideal:
            failures.append(f"{', '.join(ideal)} has no clock tree, so skew and insertion can't be measured")
        if not failures:
            stitched = os.path.join(args.out, "ifu_stitched.spef")
            try:
                flat_timing.stitch(args.top_spef, args.part_spef, stitched)
            except (flat_timing.SpefError, OSError) as error:
                failures.append(f"stitching the parasitics failed: {error}")
        if not failures:
            try:
                listing, problems = measure(args, stitched, clock_tree=True)
                failures += problems
            except subprocess.TimeoutExpired:
                failures.append(f"sta ran past {args.timeout} s")

    sinks = []
    if not failures:
        figures, sinks, problems = read_listing(listing)
        failures += problems
        if not problems:
            if figures["propagated"][0] != "1":
                failures.append("clk_core is not propagated")
            if int(figures["unannotated"][0]) > 0:
                failures.append(f"{figures['unannotated'][0]} loaded drivers without parasitics")
            if int(figures["partitions"][0]) != 4:
                failures.append(f"{figures['partitions'][0]} partitions linked, not 4")
        if not sinks:
            failures.append("no clock sinks found")

    if sinks:
        say("")
        say("late arrival of the rising edge at each sink, with the 5% late derate (ps)")
        say(f"{'group':9s} {'registers':>9s} {'SRAM pins':>9s} {'min':>8s} {'max':>8s} {'spread':>8s}")
        groups = sorted({group_of(pin) for _, pin, _, _ in sinks}, key=lambda name: (name != "top", name))
        for group in groups + ["all"]:
            chosen = [sink for sink in sinks if group == "all" or group_of(sink[1]) == group]
            late = [sink[2] for sink in chosen]
            registers = sum(1 for sink in chosen if sink[0] == "register")
            srams = len(chosen) - registers
            say(f"{group:9s} {registers:9d} {srams:9d} {min(late):8.1f} {max(late):8.1f}"
                f" {max(late) - min(late):8.1f}")
        earliest = min(sinks, key=lambda sink: sink[2])
        latest = max(sinks, key=lambda sink: sink[2])
        skew = latest[2] - earliest[2]
        say("")
        say(f"earliest  {earliest[2]:8.1f}  {earliest[1]}")
        say(f"latest    {latest[2]:8.1f}  {latest[1]}")
        say(f"skew      {skew:8.1f} ps, limit {args.skew_limit:.0f}")
        say(f"insertion {latest[2]:8.1f} ps, limit {args.insertion_limit:.0f}")
        if skew > args.skew_limit:
            failures.append(f"skew {skew:.1f} ps over {args.skew_limit:.0f} ps")
        if latest[2] > args.insertion_limit:
            failures.append(f"insertion {latest[2]:.1f} ps over {args.insertion_limit:.0f} ps")

    if estimated:
        say("ESTIMATE: parasitics estimated from placement; these figures are not a sign-off result")
    for failure in failures:
        say(f"FAIL  {failure}")
    say("clock targets failed" if failures else "clock targets met")
    with open(os.path.join(args.out, "clock_report.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
