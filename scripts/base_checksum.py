#!/usr/bin/env python3
# ============================================================================
# base_checksum.py : checksum of a base layout against its record
# ============================================================================

import argparse
import hashlib
import os
import re
import sys

import klayout.db as kdb

CHECKSUM_KEYS = ("def_components", "gds_base_layers")
VERSION_KEYS = ("kit", "pnr_version", "klayout_version")

# sky130 GDS numbers of the metal stack that a metal-only change rewrites:
# mcon on layer 67, then met1 to met5 and their vias on 68 to 72, with every
# datatype (drawing, pin, label). Every other layer is a base layer.
MCON = (67, 44)
METAL_STACK = range(68, 73)

# The DEF reader of the GDS merge makes one cell per via of the routing.
VIA_PREFIX = "VIA"


class BaseError(Exception):
    pass


def sha256_lines(lines):
    digest = hashlib.sha256()
    for line in sorted(lines):
        digest.update(line.encode())
        digest.update(b"\n")
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# DEF components
# ----------------------------------------------------------------------------
# One line a component: name, master, status, location and orientation, as
# the DEF writes them. Other attributes (SOURCE, WEIGHT) are left out.
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
UNPLACED = re.compile(r"\+\s*UNPLACED\b")


def def_component_lines(path):
    lines = []
    declared = None
    entry = None
    inside = False
    with open(path) as handle:
        for text in handle:
            stripped = text.strip()
            if not inside:
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", stripped)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if stripped.startswith("END COMPONENTS"):
                inside = False
                break
            if stripped.startswith("-"):
                entry = stripped
            elif entry is not None:
                entry += " " + stripped
            else:
                continue
            if entry.endswith(";"):
                lines.append(component_line(entry))
                entry = None
    if declared is None:
        raise BaseError(f"{path}: no COMPONENTS section")
    if inside or entry is not None:
        raise BaseError(f"{path}: the COMPONENTS section does not end")
    if len(lines) != declared:
        raise BaseError(f"{path}: {len(lines)} components read, {declared} declared")
    return lines


def component_line(entry):
    fields = entry.split()
    if len(fields) < 4:
        raise BaseError(f"unread component: {entry}")
    name, master = fields[1], fields[2]
    match = PLACEMENT.search(entry)
    if match:
        status, x, y, orient = match.groups()
        return f"{name} {master} {status} {x} {y} {orient}"
    if UNPLACED.search(entry):
        return f"{name} {master} UNPLACED - - -"
    raise BaseError(f"component without a placement: {entry}")


# ----------------------------------------------------------------------------
# GDS base layers
# ----------------------------------------------------------------------------
# Each cell is hashed from its own shapes on the base layers and from the
# hashes and transformations of the cells it places, so that equal content
# gives an equal hash whatever the cell indices. The top cell's own shapes and
# its placements of cells count the same way, except the routing's via cells.
def is_base_layer(info):
    if (info.layer, info.datatype) == MCON:
        return False
    return info.layer not in METAL_STACK


def shape_line(shape):
    if shape.is_box():
        return f"box {shape.box}"
    if shape.is_polygon() or shape.is_simple_polygon():
        return f"polygon {shape.polygon}"
    if shape.is_path():
        return f"path {shape.path}"
    if shape.is_text():
        return f"text {shape.text}"
    return f"other {shape}"


def instance_line(instance, name, digest):
    line = f"{name} {digest} {instance.trans}"
    if instance.is_regular_array():
        line += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
    return line


def gds_base_hash(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise BaseError(f"{path}: {len(tops)} top cells")
    top = tops[0]
    layers = [index for index in layout.layer_indexes() if is_base_layer(layout.get_info(index))]
    if not layers:
        raise BaseError(f"{path}: no base layer")

    hashes = {}

    def cell_hash(cell_index):
        if cell_index in hashes:
            return hashes[cell_index]
        cell = layout.cell(cell_index)
        lines = []
        for index in layers:
            info = layout.get_info(index)
            for shape in cell.shapes(index).each():
                lines.append(f"{info.layer}/{info.datatype} {shape_line(shape)}")
        for instance in cell.each_inst():
            child = instance.cell_index
            lines.append(instance_line(instance, layout.cell(child).name, cell_hash(child)))
        hashes[cell_index] = sha256_lines(lines)
        return hashes[cell_index]

    sys.setrecursionlimit(10000)
    lines = []
    for index in layers:
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            lines.append(f"{info.layer}/{info.datatype} {shape_line(shape)}")
    placed = 0
    for instance in top.each_inst():
        child = layout.cell(instance.cell_index)
        if child.name.startswith(VIA_PREFIX):
            continue
        lines.append(instance_line(instance, child.name, cell_hash(instance.cell_index)))
        placed += 1
    if placed == 0:
        raise BaseError(f"{path}: {top.name} places no cell")
    return sha256_lines(lines)


# ----------------------------------------------------------------------------
# Kit files
# ----------------------------------------------------------------------------
def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def kit_hash(paths):
    if not paths:
        raise BaseError("no kit file given")
    return sha256_lines(f"{file_hash(path)} {os.path.basename(path)}" for path in paths)


# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
def read_record(path):
    values = {}
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            line = text.strip()
            if not line or line.startswith("#"):
                continue
            key, _, value = line.partition(" ")
            if key not in CHECKSUM_KEYS + VERSION_KEYS or not value.strip():
                raise BaseError(f"{path} line {number}: unread line '{line}'")
            values[key] = value.strip()
    for key in CHECKSUM_KEYS + VERSION_KEYS:
        if key not in values:
            raise BaseError(f"{path}: no {key} line")
    return values


def compare(record_path, base_path, what):
    record = read_record(record_path)
    base = read_record(base_path)
    for key in VERSION_KEYS:
        if record[key] != base[key]:
            print(f"change: note: {key} differs from the release: '{base[key]}' against '{record[key]}'")
    # A base that differs is refused; a change that differs has failed.
    verdict = "refused" if what == "the base" else "failed"
    differing = [key for key in CHECKSUM_KEYS if record[key] != base[key]]
    for key in differing:
        print(f"change: {verdict}: {what}'s {key} {base[key]} is not the released {record[key]} ({record_path})")
    if differing:
        return 1
    print(f"change: {what} matches the released base ({record_path})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    checksum = commands.add_parser("sum", help="print the checksum lines of a base")
    checksum.add_argument("--def", dest="def_path", required=True)
    checksum.add_argument("--gds", required=True)
    checksum.add_argument("--kit", nargs="+", required=True)
    checksum.add_argument("--pnr-version", required=True)
    checksum.add_argument("--klayout-version", required=True)
    check = commands.add_parser("compare", help="compare a base's lines with the record")
    check.add_argument("record")
    check.add_argument("base")
    check.add_argument("--what", default="the base", help="what the lines were taken from, for the messages")
    arguments = parser.parse_args()

    try:
        if arguments.command == "compare":
            return compare(arguments.record, arguments.base, arguments.what)
        for label, value in (("pnr_version", arguments.pnr_version), ("klayout_version", arguments.klayout_version)):
            if not value.strip() or "\n" in value.strip():
                raise BaseError(f"unread {label} '{value}'")
        lines = [f"def_components {sha256_lines(def_component_lines(arguments.def_path))}",
                 f"gds_base_layers {gds_base_hash(arguments.gds)}",
                 f"kit {kit_hash(arguments.kit)}",
                 f"pnr_version {arguments.pnr_version.strip()}",
                 f"klayout_version {arguments.klayout_version.strip()}"]
    except (BaseError, OSError, RuntimeError) as error:
        if arguments.command == "compare":
            print(f"change: refused: base_checksum: {error}")
        else:
            print(f"base_checksum: {error}", file=sys.stderr)
        return 2
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
