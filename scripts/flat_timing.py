"""Flat setup and hold of the top with its four partitions, one sta session for each mode and corner."""

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
FIGURES = ["partitions", "unannotated", "unconstrained_endpoints",
           "max_wns_ps", "max_tns_ps", "max_failing_endpoints",
           "min_wns_ps", "min_tns_ps", "min_failing_endpoints"]


DIVIDER = re.compile(r"(?<!\\)/")
ALLOW_LIST = os.path.join(ROOT, "scripts", "flat_timing_unconstrained.txt")


class SpefError(Exception):
    pass


def read_source(spef):
    """The record that extract_parasitics.tcl leaves beside each SPEF."""
    path = re.sub(r"\.spef$", "", spef) + ".source"
    if not os.path.exists(path):
        raise SpefError(f"{path} is missing, so it is not known how {spef} was made")
    record = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            record[key] = value
    for key in ("parasitics", "database", "method", "clock_tree_nets"):
        if key not in record:
            raise SpefError(f"{path} has no line '{key}'")
    if record["parasitics"] not in ("extracted", "estimated"):
        raise SpefError(f"{path}: unknown parasitics '{record['parasitics']}'")
    return record


def spef_sections(path):
    """Header lines, the name map, and the D_NET blocks of a SPEF, each block as its lines."""
    header = []
    names = {}
    block = None
    nets = 0
    with open(path) as handle:
        for raw in handle:
            line = raw.rstrip("\n")
            if block is not None:
                block.append(line)
                if line.startswith("*END"):
                    nets += 1
                    yield header, names, block
                    block = None
            elif line.startswith("*D_NET"):
                block = [line]
            elif nets:
                if line.strip():
                    raise SpefError(f"{path}: unparsed line between nets: {line}")
            elif line.startswith("*NAME_MAP"):
                continue
            elif re.match(r"^\*\d+\s", line):
                key, value = line.split(None, 1)
                names[key] = value.strip()
            else:
                header.append(expand(line, names))
    if block is not None:
        raise SpefError(f"{path}: the last net has no *END")


def expand(token, names):
    if not names or "*" not in token:
        return token
    return re.sub(r"\*\d+", lambda match: names.get(match.group(0), match.group(0)), token)


def units(header):
    found = {}
    for line in header:
        match = re.match(r"^\*(T_UNIT|C_UNIT|R_UNIT|DIVIDER|DELIMITER)\s+(.*)$", line)
        if match:
            found[match.group(1)] = match.group(2).strip()
    return found


def parse_net(block, names):
    """Name, total capacitance, connections, capacitors and resistors of one D_NET block."""
    head = block[0].split()
    net = {"name": expand(head[1], names), "total": float(head[2]), "conn": [], "cap": [], "res": []}
    section = None
    for line in block[1:]:
        words = line.split()
        if not words:
            continue
        if words[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = words[0]
            continue
        if words[0].startswith("*") and section != "*CONN":
            continue
        if section == "*CONN":
            if words[0] in ("*P", "*I"):
                net["conn"].append([words[0], expand(words[1], names)] + words[2:])
        elif section == "*CAP":
            net["cap"].append([expand(word, names) for word in words[1:]])
        elif section == "*RES":
            net["res"].append([expand(word, names) for word in words[1:]])
        else:
            raise SpefError(f"unparsed line in net {net['name']}: {line}")
    return net


def stitch(top_spef, part_spef, out_path):
    """Join each partition port net to the top net at its pin.

    OpenSTA keeps one parasitic network for the highest net of a flat net, so
    the part of a boundary net inside a partition, read with -path, is never
    used. The top's SPEF is therefore rewritten with every boundary net
    extended by the partition's port net, once for each copy, with the
    partition's nodes renamed into the top net and its coupling capacitors
    grounded, as sta would read them.
    """
    ports = {}
    part_units = None
    for header, names, block in spef_sections(part_spef):
        part_units = part_units or units(header)
        net = parse_net(block, names)
        port_names = [entry[1] for entry in net["conn"] if entry[0] == "*P"]
        if len(port_names) > 1:
            raise SpefError(f"{part_spef}: net {net['name']} joins ports {port_names}")
        if port_names:
            ports[port_names[0].replace("\\", "")] = (port_names[0], net)

    stitched = 0
    top_units = None
    with open(out_path, "w") as out:
        wrote_header = False
        for header, names, block in spef_sections(top_spef):
            if not wrote_header:
                top_units = units(header)
                for key in ("T_UNIT", "C_UNIT", "R_UNIT"):
                    if top_units.get(key) != (part_units or {}).get(key):
                        raise SpefError(f"{key} differs: {top_units.get(key)} in {top_spef},"
                                        f" {(part_units or {}).get(key)} in {part_spef}")
                out.write("\n".join(header) + "\n\n")
                wrote_header = True
            net = parse_net(block, names)
            top_name = net["name"]
            joins = [entry for entry in net["conn"] if entry[0] == "*I" and "*D" in entry
                     and entry[entry.index("*D") + 1] == "ifu_part"]
            total = net["total"]
            for copy, entry in enumerate(joins, start=1):
                instance, _, pin = entry[1].rpartition(":")
                if pin.replace("\\", "") not in ports:
                    continue
                port, inner = ports[pin.replace("\\", "")]
                inner_nodes = {item[1] for item in inner["conn"]}
                offset = 1000000 * copy

                def rename(node, inner=inner, instance=instance, offset=offset, pin=pin, port=port):
                    if node == port:
                        return f"{instance}:{pin}"
                    stem, _, index = node.rpartition(":")
                    if stem == inner["name"] and index.isdigit():
                        return f"{top_name}:{offset + int(index)}"
                    if stem:
                        # the partition's netlist is flat, so a divider in its names is part of the name
                        escaped = DIVIDER.sub(r"\\/", stem)
                        return f"{instance}/{escaped}:{index}"
                    raise SpefError(f"{part_spef}: node {node} of net {inner['name']} not understood")

                for item in inner["conn"]:
                    if item[0] == "*I":
                        net["conn"].append(["*I", rename(item[1])] + item[2:])
                for item in inner["cap"]:
                    if len(item) == 2:
                        net["cap"].append([rename(item[0]), item[1]])
                    elif len(item) == 3:
                        mine = [node for node in item[:2] if node in inner_nodes
                                or node.startswith(inner["name"] + ":")]
                        if not mine:
                            raise SpefError(f"{part_spef}: capacitor {item} touches no node of {inner['name']}")
                        net["cap"].append([rename(mine[0]), item[2]])
                    else:
                        raise SpefError(f"{part_spef}: capacitor {item} not understood")
                for item in inner["res"]:
                    net["res"].append([rename(item[0]), rename(item[1]), item[2]])
                total += inner["total"]
                stitched += 1
            out.write(f"*D_NET {top_name} {total:.6g}\n*CONN\n")
            for item in net["conn"]:
                out.write(" ".join(item) + "\n")
            out.write("*CAP\n")
            for index, item in enumerate(net["cap"], start=1):
                out.write(f"{index} " + " ".join(item) + "\n")
            out.write("*RES\n")
            for index, item in enumerate(net["res"], start=1):
                out.write(f"{index} " + " ".join(item) + "\n")
            out.write("*END\n\n")
    if not wrote_header:
        raise SpefError(f"{top_spef} holds no net")
    return stitched, len(ports)


def read_allow_list(path):
    """Endpoints that check_setup may call unconstrained, each with its reason."""
    allowed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split(None, 1)
            if len(words) < 2:
                raise ValueError(f"{path} line {number}: {words[0]} has no reason")
            allowed[words[0]] = words[1]
    return allowed


def read_unconstrained(path):
    """The endpoint names of a check_setup listing, checked against the count that it states."""
    names = []
    stated = 0
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.", line)
            if match:
                stated = int(match.group(1))
            elif line.startswith("  ") and line.strip():
                names.append(line.strip())
            elif line.strip():
                raise ValueError(f"{path}: unparsed line '{line.strip()}'")
    if stated != len(names):
        raise ValueError(f"{path} states {stated} unconstrained endpoints but lists {len(names)}")
    return names


def run_session(args, mode, corner, top_spef, clock_tree, work, allowed):
    figures_path = os.path.join(work, f"{mode}_{corner}.figures")
    for stale in (figures_path, figures_path + ".annotation", figures_path + ".unconstrained"):
        if os.path.exists(stale):
            os.remove(stale)
    log_path = os.path.join(work, f"{mode}_{corner}.log")
    env = dict(os.environ, FLOW_HOME=FLOW_HOME, FLAT_MODE=mode, FLAT_CORNER=corner,
               FLAT_FIGURES=figures_path, FLAT_TOP_NETLIST=args.top_netlist,
               FLAT_PART_NETLIST=args.part_netlist, FLAT_TOP_SPEF=top_spef,
               FLAT_PART_SPEF=args.part_spef, FLAT_CLOCK_TREE="1" if clock_tree else "0",
               FLAT_ALLOWED=" ".join(allowed))
    with open(log_path, "w") as log:
        code = subprocess.call(["sta", "-no_init", "-exit", os.path.join(ROOT, "scripts", "flat_timing.tcl")],
                               cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT,
                               timeout=args.timeout)
    figures = {}
    paths = {}
    problems = []
    if code != 0:
        problems.append(f"sta exited with {code}")
    if os.path.exists(figures_path):
        with open(figures_path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 3 and words[0] == "ALLOWED":
                    paths[words[1]] = words[2]
                elif len(words) >= 3 and words[0] == "FIGURE":
                    figures[words[1]] = words[2:]
                else:
                    problems.append(f"unparsed line '{line.strip()}'")
    with open(log_path) as handle:
        errors = [line.strip() for line in handle if re.match(r"^(Error|\[ERROR)", line)]
    problems += errors[:3]
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        problems.append(f"no figure {', '.join(missing)} (see {log_path})")
    unconstrained = []
    if not problems:
        try:
            unconstrained = read_unconstrained(figures_path + ".unconstrained")
        except (ValueError, OSError) as error:
            problems.append(str(error))
    return figures, paths, unconstrained, problems, log_path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--part-spef", required=True)
    parser.add_argument("--out", required=True, help="folder for the logs and the report")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=["slow", "fast"])
    parser.add_argument("--estimate", action="store_true",
                        help="accept estimated parasitics and ideal clocks; the figures are then no sign-off")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each sta session")
    parser.add_argument("--allow", default=ALLOW_LIST,
                        help="endpoints that may be unconstrained, one a line with its reason")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    lines = []
    failures = []
    notes = []

    def say(text=""):
        print(text)
        lines.append(text)

    for path in (args.top_netlist, args.part_netlist, args.top_spef, args.part_spef, args.allow):
        if not os.path.exists(path):
            failures.append(f"{path} is missing")
    allowed = {}
    if not failures:
        try:
            allowed = read_allow_list(args.allow)
        except ValueError as error:
            failures.append(str(error))
    sources = {}
    if not failures:
        for level, spef in (("top", args.top_spef), ("partition", args.part_spef)):
            try:
                sources[level] = read_source(spef)
            except SpefError as error:
                failures.append(str(error))

    say("flat timing of ifu with its partitions")
    say(f"  top netlist        {args.top_netlist}")
    say(f"  partition netlist  {args.part_netlist}")
    for level, spef in (("top", args.top_spef), ("partition", args.part_spef)):
        record = sources.get(level)
        if record:
            say(f"  {level + ' parasitics':18s} {spef}, {record['parasitics']} from {record['database']}"
                f" by {record['method']}")
        else:
            say(f"  {level + ' parasitics':18s} {spef}")
    say(f"  constraints        constraints/ifu.sdc with SIGNOFF_MODE, partition SRAM derates as in"
        f" constraints/ifu_part.sdc")
    say(f"  allowed            {len(allowed)} unconstrained endpoints listed in {args.allow}")

    estimated = [level for level, record in sources.items() if record["parasitics"] == "estimated"]
    ideal = [level for level, record in sources.items() if int(record["clock_tree_nets"]) == 0]
    if estimated and not args.estimate:
        failures.append(f"parasitics of {', '.join(estimated)} are estimated; no sign-off figure is given"
                        " from them (use --estimate for a trial)")
    if ideal and not args.estimate:
        failures.append(f"{', '.join(ideal)} has no clock tree; no sign-off figure is given with ideal clocks")
    clock_tree = not ideal

    results = []
    seen = set()
    if not failures:
        stitched_path = os.path.join(args.out, "ifu_stitched.spef")
        try:
            stitched, ports = stitch(args.top_spef, args.part_spef, stitched_path)
            say(f"  stitched           {stitched} partition port nets (of {ports} a copy) into {stitched_path}")
        except (SpefError, OSError) as error:
            failures.append(f"stitching the parasitics failed: {error}")
    if not failures:
        say(f"  clocks             {'propagated' if clock_tree else 'ideal (no clock tree)'}, 5% derate"
            " early and late, 10% on the SRAMs")
        say("")
        say(f"{'mode':6s} {'corner':7s} {'setup WNS':>10s} {'setup TNS':>11s} {'fail':>6s}"
            f" {'hold WNS':>9s} {'hold TNS':>10s} {'fail':>6s} {'uncon':>6s} {'sta':>6s}  (ps, s)")
        for mode in args.modes:
            for corner in args.corners:
                started = time.monotonic()
                try:
                    figures, paths, unconstrained, problems, log_path = run_session(
                        args, mode, corner, stitched_path, clock_tree, args.out, allowed)
                except subprocess.TimeoutExpired:
                    figures, paths, unconstrained, problems, log_path = {}, {}, [], \
                        [f"sta ran past {args.timeout} s"], ""
                elapsed = time.monotonic() - started
                if problems:
                    failures += [f"{mode} {corner}: {problem}" for problem in problems]
                    say(f"{mode:6s} {corner:7s} no figures {'':55s} {elapsed:6.0f}")
                    continue
                value = {name: float(figures[name][0]) for name in FIGURES
                         if name != "partitions"}
                results.append((mode, corner, value))
                say(f"{mode:6s} {corner:7s} {value['max_wns_ps']:10.1f} {value['max_tns_ps']:11.1f}"
                    f" {int(value['max_failing_endpoints']):6d} {value['min_wns_ps']:9.1f}"
                    f" {value['min_tns_ps']:10.1f} {int(value['min_failing_endpoints']):6d}"
                    f" {len(unconstrained):6d} {elapsed:6.0f}")
                unlisted = [name for name in unconstrained if name not in allowed]
                if unlisted:
                    listing = os.path.join(args.out, f"{mode}_{corner}.figures.unconstrained")
                    failures.append(f"{mode} {corner}: {len(unlisted)} unconstrained"
                                    f" endpoint{'s' if len(unlisted) > 1 else ''} not allowed in {args.allow},"
                                    f" first {', '.join(unlisted[:5])} (all in {listing})")
                for name in unconstrained:
                    if name in allowed and paths.get(name, "none") == "none":
                        failures.append(f"{mode} {corner}: {name} is allowed unconstrained, but no timed path"
                                        " reaches it")
                seen.update(unconstrained)
                copies = int(figures["partitions"][0])
                if copies != 4:
                    failures.append(f"{mode} {corner}: {copies} partitions linked, not 4")
                if value["unannotated"] > 0:
                    failures.append(f"{mode} {corner}: {int(value['unannotated'])} loaded drivers without"
                                    f" parasitics ({' '.join(figures['unannotated'][1:])})")
                if int(value["unconstrained_endpoints"]) != len(unconstrained):
                    failures.append(f"{mode} {corner}: sta counted {int(value['unconstrained_endpoints'])}"
                                    f" unconstrained endpoints, the listing holds {len(unconstrained)}")
                for name in sorted(set(allowed) & set(unconstrained)):
                    notes.append(f"{mode} {corner}: {name} allowed unconstrained, slack {paths.get(name)} ps"
                                 " on its path exception")
                if value["max_wns_ps"] < 0:
                    failures.append(f"{mode} {corner}: setup WNS {value['max_wns_ps']:.1f} ps")
                if value["min_wns_ps"] < 0:
                    failures.append(f"{mode} {corner}: hold WNS {value['min_wns_ps']:.1f} ps")
        for name in sorted(set(allowed) - seen):
            notes.append(f"{name} is allowed unconstrained but was constrained in every session")
        say(f"logs and worst paths in {args.out}")

    if estimated:
        say(f"ESTIMATE: parasitics of {', '.join(estimated)} estimated from placement;"
            " these figures are not a sign-off result")
    if ideal:
        say(f"ESTIMATE: {', '.join(ideal)} has no clock tree, so clocks are ideal;"
            " these figures are not a sign-off result")
    for note in notes:
        say(f"note  {note}")
    for failure in failures:
        say(f"FAIL  {failure}")
    say("flat timing failed" if failures else "flat timing met")
    with open(os.path.join(args.out, "flat_timing.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
