#!/usr/bin/env python3
"""Scan shift simulation of a gate-level netlist through every stitched chain."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACROS = sorted((ROOT / "tb" / "macros").glob("*.sv"))
CYCLES_BEYOND = 256


class ScanError(Exception):
    pass


def read_chains(path, first=0):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise ScanError(f"{path}:{number}: unparsed line: {line}")
        chain = int(fields[0]) + first
        position = int(fields[1])
        flops = chains.setdefault(chain, [])
        if position != len(flops) + 1:
            raise ScanError(f"{path}:{number}: chain {chain} position {position} follows {len(flops)}")
        flops.append(fields[2].replace("\\", ""))
    if not chains:
        raise ScanError(f"{path}: no chain")
    return chains


def read_modules(paths):
    """Ports and instances (name: master) of every module in the netlists."""
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            ports = []
            for port in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", body, re.M):
                width = 1 if port.group(2) is None else abs(int(port.group(2)) - int(port.group(3))) + 1
                ports.append((port.group(1), port.group(4).lstrip("\\"), width))
            instances = {}
            for cell in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\.", body, re.M):
                instances[cell.group(2).lstrip("\\")] = cell.group(1)
            modules[name] = {"ports": ports, "instances": instances}
    return modules


def escaped(name):
    return "\\" + name + " "


def polarity_of(chain, flops, module, level):
    """Inversions from scan_in to scan_out: one per scan flop, one for an INV end cell."""
    end = module["instances"].get(f"scan_end_{chain}")
    if end is None:
        raise ScanError(f"{level}: no end cell scan_end_{chain} in the netlist")
    if end.startswith("INV"):
        end_inversions = 1
    elif end.startswith(("BUF", "HB")):
        end_inversions = 0
    else:
        raise ScanError(f"{level}: scan_end_{chain} is a {end}, neither buffer nor inverter")
    return (len(flops) + end_inversions) % 2


def write_bench_files(out, top, modules, chains, cycles):
    count = len(chains)
    longest = max(len(flops) for flops in chains.values())
    lines = [
        f"localparam int CHAINS = {count};",
        f"localparam int CYCLES = {cycles};",
        f"localparam int LONGEST = {longest};",
        "",
        "logic [LONGEST-1:0] flop_qn [CHAINS];",
        "",
    ]
    for chain in range(count):
        flops = chains[chain]
        terms = []
        for flop in reversed(flops):
            terms.append(f"dut.{flop_path(flop)}.QN")
        pad = longest - len(flops)
        if pad:
            terms.insert(0, f"{pad}'b0")
        lines.append(f"assign flop_qn[{chain}] = {{")
        lines.append(",\n".join("  " + term for term in terms))
        lines.append("};")
    (out / "scan_chains.svh").write_text("\n".join(lines) + "\n")

    connections = []
    for direction, name, width in modules[top]["ports"]:
        if name.startswith("clk_"):
            value = "clk"
        elif name in ("scan_en", "scan_in", "scan_out"):
            if name != "scan_en" and width != count:
                raise ScanError(f"{top}: {name} has {width} bits for {count} listed chains")
            value = name
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"  .{name}({value})")
    (out / "scan_dut.svh").write_text(f"{top} dut (\n" + ",\n".join(connections) + "\n);\n")


def flop_path(flop):
    instance, cell = flop
    return f"{instance}.{escaped(cell)}" if instance else escaped(cell)


def read_dump(path, count, cycles, longest):
    vectors = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or fields[0] not in ("in", "out", "flops") or not fields[1].isdigit():
            raise ScanError(f"{path}: unparsed line: {line[:80]}")
        if fields[0] == "in" and fields[2].strip("01"):
            raise ScanError(f"{path}: input bits of chain {fields[1]} are not all known")
        vectors[(fields[0], int(fields[1]))] = fields[2][::-1].lower()
    for chain in range(count):
        for kind, width in (("in", cycles), ("out", cycles), ("flops", longest)):
            if len(vectors.get((kind, chain), "")) != width:
                raise ScanError(f"{path}: no {kind} vector of {width} bits for chain {chain}")
    return vectors


def expected_output(in_bits, length, invert):
    """Output after edge e is input bit e + 1 - length, from edge length on."""
    flip = {"0": "1", "1": "0"} if invert else {"0": "0", "1": "1"}
    return "".join(flip[bit] for bit in in_bits[:len(in_bits) + 1 - length])


def mismatches(out_bits, in_bits, length, invert):
    expected = expected_output(in_bits, length, invert)
    return sum(1 for got, want in zip(out_bits[length - 1:], expected) if got != want)


def measured_length(out_bits, in_bits):
    for length in range(1, len(out_bits) - 32):
        for invert in (0, 1):
            if out_bits[length - 1:] == expected_output(in_bits, length, invert):
                return length, invert
    return None, None


# A chain passes when its output follows its input after exactly its listed
# length with the expected polarity, and every listed flop holds the bit
# that its position predicts.
def check(vectors, chains, polarity):
    failed = 0
    for chain in range(len(chains)):
        length = len(chains[chain])
        in_bits = vectors[("in", chain)]
        out_bits = vectors[("out", chain)]
        flop_bits = vectors[("flops", chain)][:length]
        cycles = len(in_bits)
        output_errors = mismatches(out_bits, in_bits, length, polarity[chain])

        # each stage inverts, so the flop at position k holds input bit
        # cycles - k, inverted when k is odd
        flop_errors = 0
        first_wrong = None
        for position in range(1, length + 1):
            expected = int(in_bits[cycles - position]) ^ (position % 2)
            bit = flop_bits[position - 1]
            if bit not in "01" or int(bit) != expected:
                flop_errors += 1
                if first_wrong is None:
                    first_wrong = position

        status = "pass" if output_errors == 0 and flop_errors == 0 else "FAIL"
        text = (f"chain {chain}: {length} flops listed, {'inverting' if polarity[chain] else 'non-inverting'}, "
                f"{output_errors} output errors, {flop_errors} flop errors")
        if output_errors:
            found, invert = measured_length(out_bits, in_bits)
            if found is None:
                text += ", no length fits the output"
            else:
                text += f", output fits {found} flops {'inverting' if invert else 'non-inverting'}"
        if first_wrong is not None:
            text += f", first wrong flop at position {first_wrong} ({'.'.join(filter(None, chains[chain][first_wrong - 1]))})"
        print(f"{text}: {status}")
        if status != "pass":
            failed += 1
    return failed


def run(command, log, cwd, timeout=3600):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise ScanError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-20:]
        raise ScanError(f"{command[0]} failed ({result.returncode}), see {log}:\n" + "\n".join(tail))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="module of the netlist under test")
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, the top's first")
    parser.add_argument("--chains", action="append", default=[], help="the top's own chain lists")
    parser.add_argument("--sub", action="append", default=[],
                        help="INSTANCE:MODULE:FIRST:LIST, a hardened block's chains as top chains FIRST on")
    parser.add_argument("--cells", required=True, help="standard cell models")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()
    try:
        modules = read_modules(args.netlist)
        if args.top not in modules:
            raise ScanError(f"no module {args.top} in {args.netlist}")

        chains = {}
        polarity = {}
        sources = [(path, "", args.top, 0) for path in args.chains]
        for sub in args.sub:
            instance, module, first, path = sub.split(":", 3)
            if module not in modules:
                raise ScanError(f"no module {module} for {instance}")
            if modules[args.top]["instances"].get(instance) != module:
                raise ScanError(f"{args.top} has no instance {instance} of {module}")
            sources.append((path, instance, module, int(first)))
        for path, instance, module, first in sources:
            listed = read_chains(path, first=first)
            for chain, flops in listed.items():
                if chain in chains:
                    raise ScanError(f"{path}: chain {chain} is listed twice")
                local = chain - first
                polarity[chain] = polarity_of(local, flops, modules[module], module)
                for flop in flops:
                    if flop not in modules[module]["instances"]:
                        raise ScanError(f"{path}: {flop} is not in the {module} netlist")
                    if not modules[module]["instances"][flop].startswith("SDF"):
                        raise ScanError(f"{path}: {flop} is a {modules[module]['instances'][flop]}")
                chains[chain] = [(instance, flop) for flop in flops]
        if sorted(chains) != list(range(len(chains))):
            raise ScanError(f"chains listed: {sorted(chains)}, not 0 to {len(chains) - 1}")

        # a scan flop on no list has its scan input left open or in an unknown place
        for path, instance, module, first in sources:
            listed = {flop for chain in chains.values() for owner, flop in chain if owner == instance}
            unlisted = [name for name, master in modules[module]["instances"].items()
                        if master.startswith("SDF") and name not in listed]
            if unlisted:
                raise ScanError(f"{module}: {len(unlisted)} scan flops on no chain list, {unlisted[:3]}")

        cycles = max(len(flops) for flops in chains.values()) + CYCLES_BEYOND
        write_bench_files(out, args.top, modules, chains, cycles)

        dump = out / "scan_dump.txt"
        dump.unlink(missing_ok=True)
        sources = [ROOT / "tb/gate/scan_tb.sv", ROOT / "tb/gate/asap7_icg.v", Path(args.cells).resolve()]
        sources += [Path(path).resolve() for path in args.netlist] + MACROS
        if args.simulator == "verilator":
            command = ["verilator", "--binary", "--timing", "--top-module", "scan_tb", "-Wno-fatal", "-Wno-lint",
                       "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-LATCH", "--x-initial", "unique", "--x-assign", "unique",
                       "-O1", "--build-jobs", str(args.threads), "-I" + str(out), f"+define+SCAN_DUMP=\"{dump}\"",
                       "--Mdir", str(out / "obj"), "-o", "scan_tb"] + [str(source) for source in sources]
            run(command, out / "build.log", out)
            run([str(out / "obj" / "scan_tb"), "+verilator+rand+reset+2", "+verilator+seed+7"], out / "sim.log", out)
        else:
            command = ["iverilog", "-g2012", "-s", "scan_tb", "-I", str(out), f"-DSCAN_DUMP=\"{dump}\"",
                       "-o", str(out / "scan_tb.vvp")] + [str(source) for source in sources]
            run(command, out / "build.log", out)
            run(["vvp", "-n", str(out / "scan_tb.vvp")], out / "sim.log", out)

        vectors = read_dump(dump, len(chains), cycles, max(len(flops) for flops in chains.values()))
        failed = check(vectors, chains, polarity)
    except (ScanError, OSError, ValueError) as error:
        print(f"SCAN FAIL: {error}")
        return 1

    seconds = time.time() - started
    flops = sum(len(flops) for flops in chains.values())
    if failed:
        print(f"SCAN FAIL: {failed} of {len(chains)} chains, {flops} flops, {cycles} shift cycles, {seconds:.0f} s")
        return 1
    print(f"SCAN PASS: {len(chains)} chains, {flops} flops, {cycles} shift cycles, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
