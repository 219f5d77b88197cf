#!/usr/bin/env python3
"""Rewrite a routed DEF so that KLayout streams every wire as the database holds it.

The router ends some wires with a short stub whose end point carries an
explicit extension, as in ( 60990 53577 ) ( 60993 * 0 ). The database builds
each segment with its own end extensions, but KLayout's DEF reader draws the
statement as one path and applies the last point's extension to the whole
end, so the GDS loses the earlier segment's default extension (partition run
6: eight M2 ends, found by signoff's lvs check). Here each point with an
explicit extension ends a statement of its own, which gives KLayout the same
rectangles as the database. Nothing else in the file changes.
"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")
VIA = re.compile(r"^[A-Za-z_]*VIA(\d)(\d)")
PASSED = {"TAPER"}


def other_layer(via, layer):
    match = VIA.match(via)
    if not match:
        raise ValueError(f"via {via}: no layer pair in its name")
    low, high = f"M{match.group(1)}", f"M{match.group(2)}"
    if layer not in (low, high):
        raise ValueError(f"via {via} does not touch {layer}")
    return high if layer == low else low


def tokens(text):
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        if text[position] == "(":
            end = text.index(")", position)
            yield text[position:end + 1]
            position = end + 1
            continue
        end = position
        while end < len(text) and not text[end].isspace() and text[end] != "(":
            end += 1
        yield text[position:end]
        position = end


def split_statement(layer, body):
    """Pieces (layer, [tokens]) of one ROUTED or NEW statement, split at extension points."""
    pieces = [(layer, [])]
    points = 0
    x = y = None
    previous = None
    after_extension = False
    for token in tokens(body):
        if token.startswith("("):
            match = POINT.fullmatch(token)
            if not match:
                raise ValueError(f"unread point {token}")
            x = x if match.group(1) == "*" else match.group(1)
            y = y if match.group(2) == "*" else match.group(2)
            extension = match.group(3)
            point = f"( {x} {y} {extension} )" if extension else f"( {x} {y} )"
            if previous and points and (extension or after_extension):
                if pieces[-1][1] == [previous]:
                    pieces.pop()
                pieces.append((layer, [previous]))
            pieces[-1][1].append(point)
            points += 1
            previous = point
            after_extension = bool(extension)
        elif token in PASSED:
            pieces[-1][1].append(token)
        elif VIA.match(token):
            pieces[-1][1].append(token)
            layer = other_layer(token, layer)
            after_extension = False
        else:
            raise ValueError(f"unread routing word {token}")
    return pieces


def rewrite(lines):
    split = 0
    in_nets = False
    statement = re.compile(r"^(\s*)(\+ ROUTED|NEW) (M\d+)\s+(.*?)(\s*;?)$")
    for line in lines:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        match = statement.match(line.rstrip("\n")) if in_nets else None
        if not match or not re.search(r"\(\s*\S+\s+\S+\s+\S+\s*\)", match.group(4)):
            yield line
            continue
        indent, keyword, layer, body, end = match.groups()
        pieces = split_statement(layer, body)
        if len(pieces) == 1:
            yield line
            continue
        split += 1
        for index, (piece_layer, piece) in enumerate(pieces):
            head = keyword if index == 0 else "NEW"
            tail = end if index == len(pieces) - 1 else ""
            yield f"{indent}{head} {piece_layer} {' '.join(piece)}{tail}\n"
    print(f"def_split_extensions: {split} statements split", file=sys.stderr)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    args = parser.parse_args()
    with open(args.def_in) as handle:
        lines = handle.readlines()
    try:
        result = list(rewrite(lines))
    except ValueError as error:
        sys.exit(f"{args.def_in}: {error}")
    with open(args.def_out, "w") as handle:
        handle.writelines(result)
    return 0


if __name__ == "__main__":
    sys.exit(main())
