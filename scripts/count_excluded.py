#!/usr/bin/env python3
# ============================================================================
# count_excluded.py : count instances outside the restricted cell list
# ============================================================================

import argparse
import collections
import gzip
import re
import sys

KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "tri0", "tri1", "wand", "wor",
            "supply0", "supply1", "assign", "parameter", "localparam", "defparam", "genvar", "integer"}


class NetlistError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------

def verilog_modules(text):
    """{module: [(master, instance)]} from a structural netlist."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"`[^\n]*", " ", text)
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|\S", text)

    modules = {}
    current = None
    statement = []
    for token in tokens:
        if current is None:
            statement.append(token)
            if token != ";":
                continue
            if statement[0] != "module" or len(statement) < 3:
                raise NetlistError(f"text outside a module: {' '.join(statement[:8])}")
            current = statement[1].lstrip("\\")
            modules[current] = []
            statement = []
        elif token == "endmodule" and not statement:
            current = None
        else:
            statement.append(token)
            if token != ";":
                continue
            instance = instance_of(statement)
            if instance:
                modules[current].append(instance)
            statement = []
    if current is not None or statement:
        raise NetlistError("netlist ends inside a module")
    return modules


def instance_of(statement):
    """(master, name) of an instance statement, None for a declaration; anything else is an error."""
    head = statement[0]
    if head in KEYWORDS:
        return None
    position = 1
    if statement[position] == "#":
        position = skip_parentheses(statement, position + 1)
    if position >= len(statement) or not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", statement[position]):
        raise NetlistError(f"unparsed statement: {' '.join(statement[:8])}")
    name = statement[position].lstrip("\\")
    position += 1
    if statement[position] == "[":
        position = statement.index("]", position) + 1
    if statement[position] != "(":
        raise NetlistError(f"unparsed statement: {' '.join(statement[:8])}")
    if skip_parentheses(statement, position) != len(statement) - 1:
        raise NetlistError(f"unparsed statement: {' '.join(statement[:8])}")
    return head.lstrip("\\"), name


def skip_parentheses(statement, position):
    if statement[position] != "(":
        raise NetlistError(f"unparsed statement: {' '.join(statement[:8])}")
    depth = 0
    for index in range(position, len(statement)):
        depth += {"(": 1, ")": -1}.get(statement[index], 0)
        if depth == 0:
            return index + 1
    raise NetlistError(f"unbalanced parentheses: {' '.join(statement[:8])}")


def flatten(modules, top):
    leaves = collections.Counter()

    def visit(name, path):
        if name in path:
            raise NetlistError(f"module {name} instantiates itself")
        for master, _ in modules[name]:
            if master in modules:
                visit(master, path | {name})
            else:
                leaves[master] += 1

    visit(top, frozenset())
    return leaves


def verilog_counts(path, top):
    modules = verilog_modules(read_text(path))
    if not modules:
        raise NetlistError("no module found")
    if top is None:
        used = {master for instances in modules.values() for master, _ in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise NetlistError(f"top module unclear ({', '.join(tops) or 'none'}): give --top")
        top = tops[0]
    if top not in modules:
        raise NetlistError(f"top module {top} not found")
    return flatten(modules, top)


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def def_counts(path):
    text = read_text(path)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise NetlistError("no COMPONENTS section")
    counts = collections.Counter()
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise NetlistError(f"unparsed component: {' '.join(words[:6])}")
        counts[words[2]] += 1
    if sum(counts.values()) != int(section.group(1)):
        raise NetlistError(f"COMPONENTS declares {section.group(1)} and holds {sum(counts.values())}")
    return counts


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Count instances whose master is outside the allowed cell list.")
    parser.add_argument("netlist", help="Verilog netlist or DEF (.gz accepted)")
    parser.add_argument("--allowed", default="build/lib/allowed_cells.txt")
    parser.add_argument("--macro", action="append", default=[], help="master of a hard macro, counted apart")
    parser.add_argument("--top")
    options = parser.parse_args()

    try:
        with open(options.allowed) as handle:
            allowed = {line.strip() for line in handle if line.strip()}
        if not allowed:
            raise NetlistError(f"{options.allowed} is empty")
        is_def = re.search(r"\.def(\.gz)?$", options.netlist)
        counts = def_counts(options.netlist) if is_def else verilog_counts(options.netlist, options.top)
        if not counts:
            raise NetlistError("no instances found")
    except (OSError, UnicodeDecodeError, NetlistError) as error:
        print(f"count_excluded: {options.netlist}: {error}", file=sys.stderr)
        print("excluded_cells unknown")
        return 2

    excluded = {master: count for master, count in counts.items()
                if master not in allowed and master not in options.macro}
    macros = sum(count for master, count in counts.items() if master in options.macro)
    print(f"instances_total   {sum(counts.values())}")
    print(f"instances_macro   {macros}")
    for master, count in sorted(excluded.items(), key=lambda item: (-item[1], item[0])):
        print(f"  excluded {master:40} {count}")
    print(f"excluded_cells {sum(excluded.values())}")
    return 1 if excluded else 0


if __name__ == "__main__":
    sys.exit(main())
