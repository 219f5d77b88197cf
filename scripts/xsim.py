#!/usr/bin/env python3
"""Four-state reset simulation of ifu in Icarus, on the RTL or a netlist."""

import argparse
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACROS = sorted((ROOT / "tb" / "macros").glob("*.sv"))
CLOCK_GATES = ROOT / "tb" / "gate" / "asap7_icg.v"
BENCH = ROOT / "tb" / "gate" / "xsim_tb.sv"


class SimError(Exception):
    pass


def run(command, log, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise SimError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-20:]
        raise SimError(f"{command[0]} failed ({result.returncode}), see {log}:\n" + "\n".join(tail))


def rtl_sources(folder):
    files = sorted(Path(folder).glob("*.sv"))
    package = [path for path in files if path.name == "ifu_pkg.sv"]
    if not package:
        raise SimError(f"{folder}: no ifu_pkg.sv")
    return package + [path for path in files if path.name != "ifu_pkg.sv"]


def elaborate_rtl(folder, out, timeout):
    # Icarus cannot elaborate writes at variable indices into packed arrays
    # (ifu_icache, ifu_icache_park), so it runs the RTL as read_slang
    # elaborates it, with the SRAMs and clock gates left as cells. An if
    # statement becomes a multiplexer there, which is more pessimistic about
    # an unknown select than the source.
    netlist = out / "ifu_rtl.v"
    script = "; ".join([
        "read_verilog -lib " + str(CLOCK_GATES),
        "read_verilog -sv -lib " + " ".join(str(path) for path in MACROS),
        "read_slang " + " ".join(str(path) for path in rtl_sources(folder)) + " --top ifu",
        "hierarchy -top ifu",
        "bwmuxmap",
        "demuxmap",
        "write_verilog -noattr " + str(netlist),
    ])
    run(["yosys", "-q", "-p", script], out / "elaborate.log", timeout)
    return [netlist]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", help="folder of the RTL")
    source.add_argument("--netlist", action="append", help="netlist files of ifu and ifu_part")
    parser.add_argument("--cells", help="standard cell models, for a netlist")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()
    try:
        if args.rtl:
            design = elaborate_rtl(args.rtl, out, args.timeout)
        else:
            if not args.cells:
                raise SimError("a netlist needs --cells")
            design = [Path(args.cells).resolve()] + [Path(path).resolve() for path in args.netlist]
        for path in design:
            if not path.is_file():
                raise SimError(f"no file {path}")

        sources = [BENCH, CLOCK_GATES] + design + MACROS
        image = out / "xsim_tb.vvp"
        run(["iverilog", "-g2012", "-s", "xsim_tb", "-o", str(image)] + [str(path) for path in sources],
            out / "build.log", args.timeout)
        run(["vvp", "-n", str(image)], out / "sim.log", args.timeout)
        lines = (out / "sim.log").read_text().splitlines()
    except (SimError, OSError) as error:
        print(f"XSIM FAIL: {error}")
        return 1

    seconds = time.time() - started
    for line in lines:
        if line.startswith(("XSIM", "core live", "before the reset")) or "checked" in line:
            print(line)
    verdicts = [line for line in lines if line.startswith(("XSIM PASS", "XSIM FAIL"))]
    if verdicts != ["XSIM PASS"]:
        print(f"XSIM FAIL: {out / 'sim.log'}, {seconds:.0f} s")
        return 1
    print(f"{seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
