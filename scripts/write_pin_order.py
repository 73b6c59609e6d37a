#!/usr/bin/env python3
# ============================================================================
# write_pin_order.py : pin order file written from a placed DEF
# ============================================================================

import re
import sys

EDGES = ("west", "east", "north", "south")
NUMBER = r"\s*(-?\d+)\s*"
SHAPE = re.compile(r"\+\s*LAYER\s+(\S+)\s+\(" + NUMBER + NUMBER + r"\)\s*\(" + NUMBER + NUMBER + r"\)")
PLACE = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(" + NUMBER + NUMBER + r"\)\s*([NSEWF]+)")


class PinOrderError(Exception):
    pass


# ----------------------------------------------------------------------------
# Signal pins of the DEF
# ----------------------------------------------------------------------------
def read_def(path):
    design = dbu = die = None
    entries = []
    entry = ""
    in_pins = False
    with open(path) as def_file:
        for line in def_file:
            if not in_pins:
                match = re.match(r"DESIGN\s+(\S+)\s*;", line)
                if match:
                    design = match.group(1)
                match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
                if match:
                    dbu = int(match.group(1))
                if re.match(r"DIEAREA\s", line):
                    die = [int(value) for value in re.findall(r"-?\d+", line)]
                in_pins = bool(re.match(r"PINS\s", line))
                continue
            if re.match(r"END\s+PINS", line):
                break
            entry += " " + line.strip()
            if entry.endswith(";"):
                entries.append(entry)
                entry = ""
    if design is None or dbu is None or die is None or len(die) != 4 or not in_pins:
        raise PinOrderError(f"{path}: no design name, units, rectangular die area or pins")

    pins = []
    for entry in entries:
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            raise PinOrderError(f"{path}: pin entry not understood: {entry}")
        port = match.group(1)
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", entry):
            continue
        shapes = SHAPE.findall(entry)
        if len(shapes) != 1:
            raise PinOrderError(f"{path}: pin {port} has {len(shapes)} shapes, not one")
        layer, x0, y0, x1, y1 = shapes[0]
        place = PLACE.search(entry)
        if not place:
            raise PinOrderError(f"{path}: pin {port} is not placed")
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        pins.append((port, layer, on_die(path, port, orient, x, y, int(x0), int(y0), int(x1), int(y1))))
    return design, dbu, die, pins


def on_die(path, port, orient, x, y, x0, y0, x1, y1):
    corners = {
        "N": (x0, y0, x1, y1),
        "S": (-x1, -y1, -x0, -y0),
        "W": (-y1, x0, -y0, x1),
        "E": (y0, -x1, y1, -x0),
        "FN": (-x1, y0, -x0, y1),
        "FS": (x0, -y1, x1, -y0),
    }
    if orient not in corners:
        raise PinOrderError(f"{path}: pin {port} has orientation {orient}")
    x0, y0, x1, y1 = corners[orient]
    return x + x0, y + y0, x + x1, y + y1


# ----------------------------------------------------------------------------
# Edge and position of each pin
# ----------------------------------------------------------------------------
def position_text(twice, dbu):
    text = f"{twice / (2.0 * dbu):.6f}".rstrip("0")
    while not re.search(r"\.\d\d", text):
        text += "0"
    return text


def pin_order(path):
    design, dbu, die, pins = read_def(path)
    die_x0, die_y0, die_x1, die_y1 = die
    edges = {edge: [] for edge in EDGES}
    for port, layer, (x0, y0, x1, y1) in pins:
        sides = [side for side, touches in (("west", x0 <= die_x0), ("east", x1 >= die_x1),
                                             ("north", y1 >= die_y1), ("south", y0 <= die_y0)) if touches]
        if len(sides) != 1:
            raise PinOrderError(f"{path}: pin {port} touches {' and '.join(sides) or 'no edge'}")
        twice = y0 + y1 if sides[0] in ("west", "east") else x0 + x1
        edges[sides[0]].append((twice, port, layer, position_text(twice, dbu)))
    return design, {edge: sorted(edges[edge]) for edge in EDGES}


# ----------------------------------------------------------------------------
# File text
# ----------------------------------------------------------------------------
# Edges in a fixed order, one layer each. A blank line parts two pins that
# stand further apart than the closest pair on their edge.
def format_pin_order(design, edges):
    rule = "# " + "=" * 76
    lines = [rule, f"# {design}_pins.txt : pin order by die edge", rule, "",
             "# Pin centres along the edge in um, south to north or west to east"]
    for edge in EDGES:
        pins = edges[edge]
        if not pins:
            continue
        layers = sorted({layer for _, _, layer, _ in pins})
        if len(layers) != 1:
            raise PinOrderError(f"edge {edge} has pins on {' and '.join(layers)}")
        closest = min((second[0] - first[0] for first, second in zip(pins, pins[1:])), default=0)
        lines += ["", f"edge {edge} {layers[0]}"]
        for index, (twice, port, _, text) in enumerate(pins):
            if index > 0 and twice - pins[index - 1][0] > closest:
                lines.append("")
            lines.append(f"{port:<18} {text:>8}")
    return "\n".join(lines) + "\n"


def main(arguments):
    if len(arguments) != 2:
        print("usage: write_pin_order.py DEF OUT (OUT - for standard output)", file=sys.stderr)
        return 2
    def_path, out_path = arguments
    try:
        design, edges = pin_order(def_path)
        text = format_pin_order(design, edges)
    except (OSError, PinOrderError) as error:
        print(f"write_pin_order: {error}", file=sys.stderr)
        return 1
    if out_path == "-":
        sys.stdout.write(text)
    else:
        with open(out_path, "w") as out_file:
            out_file.write(text)
        count = sum(len(pins) for pins in edges.values())
        print(f"write_pin_order: {count} pins from {def_path} to {out_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
