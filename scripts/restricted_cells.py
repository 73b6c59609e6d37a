#!/usr/bin/env python3
# ============================================================================
# restricted_cells.py : derive the restricted sky130_fd_sc_hd cell list
# ============================================================================

import argparse
import glob
import itertools
import os
import re
import sys

PREFIX = "sky130_fd_sc_hd__"
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ANTENNACELL", "ENDCAP"}
CORE_SUPPLIES = {"VPWR", "VGND", "VPB", "VNB"}


class LibertyError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(
    r'\s*(?:'
    r'(?P<close>\})'
    r'|(?P<group>[A-Za-z_][\w.]*)\s*\((?P<args>(?:"[^"]*"|[^)"])*)\)\s*(?P<end>\{|;)'
    r'|(?P<attr>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;]*?)\s*;'
    r')', re.S)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")

    root = Group("file", path)
    stack = [root]
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"{path}:{line}: unreadable Liberty text")
        position = match.end()
        if match.group("close"):
            if len(stack) == 1:
                raise LibertyError(f"{path}: unbalanced braces")
            stack.pop()
        elif match.group("group"):
            if match.group("end") == "{":
                group = Group(match.group("group"), match.group("args").strip().strip('"'))
                stack[-1].groups.append(group)
                stack.append(group)
        else:
            stack[-1].attrs[match.group("attr")] = match.group("value").strip('"')
    if len(stack) != 1:
        raise LibertyError(f"{path}: unbalanced braces")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: expected one library group")
    return libraries[0]


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------

def parse_function(text):
    """Liberty function text to its input names and an evaluator."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()&*|+^']|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def starts_operand(token):
        return token is not None and (token in "!(" or re.fullmatch(r"[A-Za-z_]\w*|[01]", token))

    def either():
        terms = [exclusive()]
        while peek() in ("|", "+"):
            take()
            terms.append(exclusive())
        return lambda values: any(term(values) for term in terms)

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return lambda values: sum(term(values) for term in terms) % 2 == 1

    def product():
        terms = [factor()]
        while peek() in ("&", "*") or starts_operand(peek()):
            if peek() in ("&", "*"):
                take()
            terms.append(factor())
        return lambda values: all(term(values) for term in terms)

    def factor():
        token = take() if peek() is not None else None
        if token == "!":
            inner = factor()
            result = lambda values: not inner(values)
        elif token == "(":
            result = either()
            if take() != ")":
                raise LibertyError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            result = (lambda constant: lambda values: constant)(token == "1")
        elif token is not None and re.fullmatch(r"[A-Za-z_]\w*", token):
            result = (lambda name: lambda values: values[name])(token)
        else:
            raise LibertyError(f"unreadable function {text!r}")
        while peek() == "'":
            take()
            result = (lambda inner: lambda values: not inner(values))(result)
        return result

    evaluator = either()
    if position != len(tokens):
        raise LibertyError(f"unreadable function {text!r}")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    return names, evaluator


def truth_table(names, evaluator):
    table = {}
    for values in itertools.product((False, True), repeat=len(names)):
        table[values] = bool(evaluator(dict(zip(names, values))))
    return table


def is_parity(names, table):
    if len(names) < 2:
        return False
    for values, result in table.items():
        if result != (sum(values) % 2 == 1):
            break
    else:
        return True
    return all(result == (sum(values) % 2 == 0) for values, result in table.items())


def is_four_way_select(names, table):
    if len(names) != 6:
        return False
    for selects in itertools.combinations(range(6), 2):
        data = [index for index in range(6) if index not in selects]
        chosen = set()
        for pick in itertools.product((False, True), repeat=2):
            rows = {values: result for values, result in table.items()
                    if values[selects[0]] == pick[0] and values[selects[1]] == pick[1]}
            follows = [index for index in data if all(result == values[index] for values, result in rows.items())]
            if len(follows) != 1:
                break
            chosen.add(follows[0])
        else:
            if len(chosen) == 4:
                return True
    return False


def is_complex_unate(names, table):
    """True for AND-OR and OR-AND gates (inverting or not): unate, several cubes, one of them wide."""
    polarity = []
    for index in range(len(names)):
        rising = falling = False
        for values, result in table.items():
            if not values[index]:
                other = table[values[:index] + (True,) + values[index + 1:]]
                rising |= other and not result
                falling |= result and not other
        if rising and falling:
            return False
        polarity.append(falling)

    def value(literals):
        return table[tuple(literals[index] != polarity[index] for index in range(len(names)))]

    minimal = []
    for literals in itertools.product((False, True), repeat=len(names)):
        if not value(literals):
            continue
        ones = [index for index, bit in enumerate(literals) if bit]
        if all(not value(tuple(False if position == index else bit for position, bit in enumerate(literals)))
               for index in ones):
            minimal.append(ones)
    return len(minimal) > 1 and any(len(cube) > 1 for cube in minimal)


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

def signal_pins(cell):
    pins = list(cell.children("pin"))
    for bus in cell.children("bus"):
        pins.extend(bus.children("pin"))
    return pins


def classify(cell, lef_class):
    """The reasons that remove a cell, and the reasons that reserve it for special use."""
    base = cell.name[len(PREFIX):]
    pins = signal_pins(cell)
    inputs = [pin for pin in pins if pin.attrs.get("direction") == "input"]
    outputs = [pin for pin in pins if pin.attrs.get("direction") == "output" and "function" in pin.attrs]
    sequential = bool(cell.children("ff") or cell.children("latch") or cell.children("statetable"))
    clock_gate = "clock_gating_integrated_cell" in cell.attrs

    if lef_class in PHYSICAL_CLASSES and not outputs:
        return "physical", [], []

    removed = []
    if cell.children("latch") and not clock_gate:
        removed.append("latch")

    tables = []
    if not sequential:
        for pin in outputs:
            names, expression = parse_function(pin.attrs["function"])
            tables.append((names, truth_table(names, expression)))
    parity_outputs = [names for names, table in tables if is_parity(names, table)]
    if len(outputs) >= 2 and parity_outputs:
        removed.append("adder")
    elif len(tables) == 1:
        names, table = tables[0]
        if parity_outputs and len(names) >= 3:
            removed.append("xor3")
        if is_four_way_select(names, table):
            removed.append("mux4")
        if len(names) >= 4 and is_complex_unate(names, table):
            removed.append("complex_aoi_oai")

    clock_buffer = (len(inputs) == 1 and len(tables) == 1 and len(tables[0][0]) == 1
                    and re.match(r"(lpflow_)?clk(buf|inv)", base))
    if re.search(r"_(0|16)$", base) and not clock_buffer:
        removed.append("drive")

    reserved = []
    supplies = {group.name for group in cell.children("pg_pin")}
    if cell.attrs.get("is_isolation_cell") == "true" or cell.attrs.get("is_level_shifter") == "true":
        reserved.append("power_management")
    elif cell.attrs.get("always_on") == "true" or any(pin.attrs.get("always_on") == "true" for pin in pins):
        reserved.append("power_management")
    elif supplies - CORE_SUPPLIES:
        reserved.append("power_management")
    if re.search(r"__(probe|sparecell)$", cell.attrs.get("cell_footprint", "")):
        reserved.append("probe_or_spare")
    return "logic", removed, reserved


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    classes[macro] = "CORE"
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    classes[macro] = words[2] if len(words) > 2 and words[2] != ";" else words[1]
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return classes


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    pdk = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd")
    parser = argparse.ArgumentParser(description="Derive the restricted sky130_fd_sc_hd cell list.")
    parser.add_argument("--liberty", nargs="+", default=sorted(glob.glob(os.path.join(pdk, "lib", "*.lib"))))
    parser.add_argument("--lef", nargs="+", default=sorted(glob.glob(os.path.join(pdk, "lef", "*.lef"))))
    parser.add_argument("--out", default="build/lib")
    options = parser.parse_args()

    if not options.liberty or not options.lef:
        sys.exit("restricted_cells: no Liberty or LEF found")
    lef_classes = read_lef_classes(options.lef)

    verdicts = {}
    for path in options.liberty:
        try:
            library = read_liberty(path)
        except (OSError, LibertyError) as error:
            sys.exit(f"restricted_cells: {error}")
        for cell in library.children("cell"):
            if not cell.name.startswith(PREFIX):
                continue
            verdict = classify(cell, lef_classes.get(cell.name))
            if verdicts.setdefault(cell.name, verdict) != verdict:
                sys.exit(f"restricted_cells: {cell.name} is classed differently in {path}")

    # Cells with a layout but no timing view
    for name, lef_class in lef_classes.items():
        if name not in verdicts and lef_class in PHYSICAL_CLASSES:
            verdicts[name] = ("physical", [], [])
        elif name not in verdicts:
            verdicts[name] = ("logic", ["no_liberty"], [])
    for name in verdicts:
        if name not in lef_classes:
            verdicts[name][1].append("no_lef")

    allowed = sorted(name for name, (_, removed, _) in verdicts.items() if not removed)
    dont_use = sorted(name for name, (_, removed, reserved) in verdicts.items() if removed or reserved)
    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, "allowed_cells.txt"), "w") as handle:
        handle.writelines(name + "\n" for name in allowed)
    with open(os.path.join(options.out, "dont_use.txt"), "w") as handle:
        handle.writelines(name + "\n" for name in dont_use)
    with open(os.path.join(options.out, "cell_classes.txt"), "w") as handle:
        for name in sorted(verdicts):
            kind, removed, reserved = verdicts[name]
            status = "excluded" if removed else "reserved" if reserved else "allowed"
            handle.write(f"{name:48} {kind:9} {status:9} {','.join(removed + reserved)}\n")

    # Counts
    excluded = [name for name, (_, removed, _) in verdicts.items() if removed]
    reserved = [name for name, (_, removed, kept) in verdicts.items() if kept and not removed]
    physical = [name for name, (kind, _, _) in verdicts.items() if kind == "physical"]
    print(f"cells_read        {len(verdicts)}")
    print(f"cells_physical    {len(physical)}")
    print(f"cells_allowed     {len(allowed)}")
    print(f"cells_excluded    {len(excluded)}")
    for reason in ("complex_aoi_oai", "xor3", "mux4", "adder", "latch", "drive", "no_liberty", "no_lef"):
        count = sum(1 for _, removed, _ in verdicts.values() if reason in removed)
        print(f"  {reason:16}{count}")
    print(f"cells_reserved    {len(reserved)}")
    print(f"cells_dont_use    {len(dont_use)}")


if __name__ == "__main__":
    main()
