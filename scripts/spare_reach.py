#!/usr/bin/env python3
# ============================================================================
# spare_reach.py : spare-cell drive reach from the slow Liberty
# ============================================================================

import argparse
import bisect
import collections
import glob
import math
import os
import re
import statistics
import sys

from count_excluded import NetlistError, verilog_counts

PREFIX = "sky130_fd_sc_hd__"
PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd")
SLOW_LIBERTY = os.path.join(PDK, "lib", "sky130_fd_sc_hd__ss_100C_1v60.lib")

# Wire model of the plan: met2 and met3 with neighbours, one pin at the far end
WIRE_FF_PER_UM = 0.25
END_PIN_FF = 5.0

GROUP = [("nand2", "nand2_4", 2), ("inv", "inv_4", 2), ("nor2", "nor2_2", 1), ("a21oi", "a21oi_2", 1),
         ("o21ai", "o21ai_2", 1), ("mux2", "mux2_4", 1), ("xor2", "xor2_2", 1), ("buf", "buf_8", 1),
         ("sdfrtp", "sdfrtp_4", 1), ("sdfstp", "sdfstp_2", 1)]
LATTICE_BUFFER = "buf_4"

# Drivers of control, decode, compare and state nets, and the netlist's commonest
TAPPED = ["nand2_1", "nor2_1", "inv_1", "a21oi_1", "o21ai_0", "o21ai_1", "sdfxtp_1", "sdfrtp_1"]
COMMONEST = 10
NOT_TAPPED = re.compile(r"(clk|sdlclkp|dlclkp|conb)")


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""\s*(?:
    (?P<close>\})
  | (?P<name>[A-Za-z_][\w.]*)\s*\((?P<args>(?:"[^"]*"|[^)"])*)\)\s*(?P<end>[{;])?
  | (?P<attr>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;]*?)\s*;
)""", re.X | re.S)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attrs = {}
        self.complex = collections.defaultdict(list)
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
            raise InputError(f"{path}:{line}: unreadable Liberty text")
        position = match.end()
        if match.group("close"):
            if len(stack) == 1:
                raise InputError(f"{path}: unbalanced braces")
            stack.pop()
        elif match.group("name") and match.group("end") == "{":
            group = Group(match.group("name"), match.group("args").strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif match.group("name"):
            stack[-1].complex[match.group("name")].append(match.group("args"))
        else:
            stack[-1].attrs[match.group("attr")] = match.group("value").strip('"')
    if len(stack) != 1:
        raise InputError(f"{path}: unbalanced braces")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise InputError(f"{path}: expected one library group")
    return libraries[0]


def numbers(texts):
    return [float(word) for text in texts for word in text.replace('"', " ").replace(",", " ").split()]


class Library:
    def __init__(self, path):
        self.path = path
        library = read_liberty(path)
        if library.attrs.get("time_unit") != "1ns":
            raise InputError(f"{path}: time unit {library.attrs.get('time_unit')}, expected 1ns")
        unit = (library.complex["capacitive_load_unit"] or [""])[0]
        if not re.fullmatch(r'\s*1(\.0*)?\s*,\s*"?pf"?\s*', unit, flags=re.I):
            raise InputError(f"{path}: capacitive load unit is not 1 pF")
        self.templates = {}
        for template in library.children("lu_table_template"):
            self.templates[template.name] = [template.attrs.get(f"variable_{axis}", "").strip('"')
                                             for axis in (1, 2)]
        self.cells = {cell.name: cell for cell in library.children("cell")}

    def cell(self, master):
        if PREFIX + master not in self.cells:
            raise InputError(f"{self.path}: no cell {PREFIX}{master}")
        return self.cells[PREFIX + master]

    def pin(self, master, name):
        for pin in self.cell(master).children("pin"):
            if pin.name == name:
                return pin
        raise InputError(f"{self.path}: {master} has no pin {name}")

    def pin_capacitances(self):
        """{(cell, pin or bus): input capacitance in pF}"""
        capacitances = {}
        for name, cell in self.cells.items():
            for pin in cell.children("pin") + cell.children("bus"):
                if pin.attrs.get("direction") == "input" and "capacitance" in pin.attrs:
                    capacitances[(name, pin.name)] = float(pin.attrs["capacitance"])
        return capacitances

    def output(self, master):
        outputs = [pin for pin in self.cell(master).children("pin") if pin.attrs.get("direction") == "output"]
        if len(outputs) > 1:
            outputs = [pin for pin in outputs if pin.name == "Q"]
        if len(outputs) != 1:
            raise InputError(f"{self.path}: {master} has no single output to tabulate")
        return outputs[0]

    def transition_table(self, group):
        """(input slews, loads, rows by slew) of one NLDM transition table."""
        variables = self.templates.get(group.name)
        if variables is None:
            raise InputError(f"{self.path}: table template {group.name} not defined")
        first = numbers(group.complex["index_1"])
        second = numbers(group.complex["index_2"])
        values = numbers(group.complex["values"])
        if not first or not second or len(values) != len(first) * len(second):
            raise InputError(f"{self.path}: malformed table {group.kind} ({group.name})")
        rows = [values[index * len(second):(index + 1) * len(second)] for index in range(len(first))]
        if variables == ["input_net_transition", "total_output_net_capacitance"]:
            return first, second, rows
        if variables == ["total_output_net_capacitance", "input_net_transition"]:
            return second, first, [list(column) for column in zip(*rows)]
        raise InputError(f"{self.path}: table template {group.name} has axes {variables}")

    def load_at_limit(self, master, slew, limit):
        """Largest load (pF) whose output transition stays within the limit on every arc, and the pin."""
        pin = self.output(master)
        worst = None
        for timing in pin.children("timing"):
            for table in timing.groups:
                if table.kind not in ("rise_transition", "fall_transition"):
                    continue
                load = crossing(*self.transition_table(table), slew, limit)
                if load is None:
                    raise InputError(f"{master} {pin.name}: {table.kind} stays within {limit} ns over its table")
                worst = load if worst is None else min(worst, load)
        if worst is None:
            raise InputError(f"{master} {pin.name}: no transition table")
        maximum = float(pin.attrs.get("max_capacitance", "inf"))
        if maximum < worst:
            raise InputError(f"{master} {pin.name}: max_capacitance {maximum} pF binds before the slew limit")
        return worst, pin.name


def interpolate(points, values, x):
    index = min(max(bisect.bisect_left(points, x), 1), len(points) - 1)
    span = points[index] - points[index - 1]
    return values[index - 1] + (values[index] - values[index - 1]) * (x - points[index - 1]) / span


def crossing(slews, loads, rows, slew, limit):
    if not slews[0] <= slew <= slews[-1]:
        raise InputError(f"input slew {slew} ns outside the table ({slews[0]} to {slews[-1]} ns)")
    curve = [interpolate(slews, [row[column] for row in rows], slew) for column in range(len(loads))]
    if curve[0] >= limit:
        return 0.0
    for column in range(1, len(loads)):
        if curve[column] >= limit:
            step = (limit - curve[column - 1]) / (curve[column] - curve[column - 1])
            return loads[column - 1] + step * (loads[column] - loads[column - 1])
    return None


# ----------------------------------------------------------------------------
# Constraints, cell list, parasitics
# ----------------------------------------------------------------------------

def slew_limit(paths):
    limits = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split("#", 1)[0].split()
                if words[:1] == ["set_max_transition"]:
                    if len(words) < 3:
                        raise InputError(f"{path}: unparsed line: {line.strip()}")
                    limits.add(float(words[1]))
    if len(limits) != 1:
        raise InputError(f"expected one set_max_transition value in the constraints, found {sorted(limits)}")
    return limits.pop()


def allowed_masters(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        raise InputError(f"{path}: empty cell list")
    return {name[len(PREFIX):] for name in names if name.startswith(PREFIX)}


def driving_instances(path, library):
    """{master: instances whose output is connected} of a flat netlist."""
    with open(path) as handle:
        text = handle.read()
    counts = collections.Counter()
    seen = collections.Counter()
    statement = re.compile(r"^\s*(%s\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;" % PREFIX, re.M | re.S)
    for found in statement.finditer(text):
        master = found.group(1)
        seen[master] += 1
        if master not in library.cells:
            continue
        outputs = [pin.name for pin in library.cells[master].children("pin")
                   if pin.attrs.get("direction") == "output"]
        for output in outputs:
            if re.search(r"\.%s\(\s*[^)\s]" % re.escape(output), found.group(3)):
                counts[master] += 1
                break
    expected = {master: count for master, count in verilog_counts(path, None).items() if master.startswith(PREFIX)}
    if dict(seen) != expected:
        raise InputError(f"{path}: instance statements read differently from the netlist parser")
    return counts


def net_loads(path, pin_capacitances):
    """{driving master: [load in pF]} over the nets of a SPEF, sink pins included."""
    loads = collections.defaultdict(list)
    scale = None
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("*C_UNIT"):
                words = line.split()
                units = {"PF": 1.0, "FF": 1e-3}
                if len(words) != 3 or words[2].upper() not in units:
                    raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
                scale = float(words[1]) * units[words[2].upper()]
            elif line.startswith("*D_NET"):
                words = line.split()
                if scale is None or len(words) != 3:
                    raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
                net = {"load": float(words[2]) * scale, "driver": None, "section": "head"}
            elif net and line.startswith("*CONN"):
                net["section"] = "conn"
            elif net and net["section"] == "conn" and line.startswith(("*I", "*P")):
                words = line.split()
                if len(words) < 3 or words[2] not in ("I", "O", "B"):
                    raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
                if words[0] == "*P":
                    continue
                master = words[words.index("*D") + 1] if "*D" in words else None
                pin = words[1].rsplit(":", 1)[-1]
                if words[2] == "O":
                    net["driver"] = master
                elif (master, pin) in pin_capacitances:
                    net["load"] += pin_capacitances[(master, pin)]
                elif (master, re.sub(r"\[\d+\]$", "", pin)) in pin_capacitances:
                    net["load"] += pin_capacitances[(master, re.sub(r"\[\d+\]$", "", pin))]
                else:
                    net.setdefault("unknown", []).append(f"{master}:{pin}")
            elif net and net["section"] == "conn":
                if net["driver"] and net["driver"].startswith(PREFIX):
                    loads[net["driver"][len(PREFIX):]].append((net["load"], net.get("unknown")))
                net = None
    if not loads:
        raise InputError(f"{path}: no driven net found")
    return loads


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def rst_table(header, rows, right):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)

    def line(cells, aligned):
        texts = [str(cell).rjust(width) if aligned and index in right else str(cell).ljust(width)
                 for index, (cell, width) in enumerate(zip(cells, widths))]
        return " ".join(texts).rstrip()

    return [rule, line(header, False), rule] + [line(row, True) for row in rows] + [rule]


def reach_um(load_pf):
    return max(0, math.floor((load_pf * 1000 - END_PIN_FF) / WIRE_FF_PER_UM))


def drive_rows(library, allowed, slew, limit):
    uses = {master: f"{count} per group" for _, master, count in GROUP}
    uses[LATTICE_BUFFER] = "1 per lattice site"
    rows = []
    for kind, _, _ in GROUP:
        drives = sorted((master for master in allowed if re.fullmatch(rf"{kind}_\d+", master)),
                        key=lambda master: int(master.rsplit("_", 1)[1]))
        if not drives:
            raise InputError(f"no {kind} drive in the cell list")
        for master in drives:
            load, output = library.load_at_limit(master, slew, limit)
            rows.append([master, output, f"{load * 1000:.1f}", reach_um(load), uses.get(master, "--")])
    missing = set(uses) - {row[0] for row in rows}
    if missing:
        raise InputError(f"spare masters not in the cell list: {', '.join(sorted(missing))}")
    return rows


def tap_rows(library, allowed, counts, loads, slew, limit):
    tap_pin = float(library.pin(LATTICE_BUFFER, "A").attrs["capacitance"])
    drivers = {}
    for master, count in counts.items():
        if not master.startswith(PREFIX) or master not in library.cells:
            continue
        master = master[len(PREFIX):]
        if NOT_TAPPED.match(master) or master not in allowed:
            continue
        if any("function" in pin.attrs for pin in library.cell(master).children("pin")
               if pin.attrs.get("direction") == "output"):
            drivers[master] = count
    commonest = sorted(drivers, key=lambda master: (-drivers[master], master))[:COMMONEST]
    chosen = [master for master in TAPPED if master in allowed] + \
             [master for master in commonest if master not in TAPPED]

    rows = []
    for master in sorted(chosen, key=lambda master: (-drivers.get(master, 0), master)):
        nets = loads.get(master)
        if not drivers.get(master) or not nets:
            raise InputError(f"{master}: no driver in the netlist or no net in the parasitics")
        unknown = sorted({pin for _, pins in nets if pins for pin in pins})
        if unknown:
            raise InputError(f"{master}: sink pins without a capacitance: {', '.join(unknown[:5])}")
        median = statistics.median(load for load, _ in nets)
        maximum, _ = library.load_at_limit(master, slew, limit)
        added = maximum - median
        branch = max(0, math.floor((added - tap_pin) * 1000 / WIRE_FF_PER_UM))
        rows.append([master, f"{drivers[master]:,}", f"{median * 1000:.1f}", f"{maximum * 1000:.1f}",
                     f"{added * 1000:.1f}", branch])
    return rows


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Reach of the spare cells and of a tap on a base net.")
    parser.add_argument("--liberty", default=SLOW_LIBERTY)
    parser.add_argument("--sram-liberty", default="build/lib/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lib")
    parser.add_argument("--allowed", default="build/lib/allowed_cells.txt")
    parser.add_argument("--constraints", nargs="+", default=sorted(glob.glob("constraints/*.sdc")))
    parser.add_argument("--netlist", default="build/pnr/final.v")
    parser.add_argument("--spef", default="build/pnr/final_max.spef")
    parser.add_argument("--out", default="doc/spare_reach.inc.rst")
    options = parser.parse_args()

    try:
        if not options.constraints:
            raise InputError("no constraint file found")
        limit = slew_limit(options.constraints)

        # Inputs at the limit itself, so that the reach holds for any legal input
        slew = limit
        library = Library(options.liberty)
        allowed = allowed_masters(options.allowed)
        drives = drive_rows(library, allowed, slew, limit)
        counts = driving_instances(options.netlist, library)
        pin_capacitances = library.pin_capacitances()
        pin_capacitances.update(Library(options.sram_liberty).pin_capacitances())
        loads = net_loads(options.spef, pin_capacitances)
        taps = tap_rows(library, allowed, counts, loads, slew, limit)
    except (OSError, InputError, NetlistError) as error:
        sys.exit(f"spare_reach: {error}")

    inputs = [options.liberty, options.sram_liberty, options.allowed, options.netlist, options.spef]
    lines = [".. Generated by scripts/spare_reach.py from the slow Liberty; do not edit by hand.",
             f"   Inputs: {', '.join(os.path.basename(path) for path in inputs[:3])},",
             f"   {', '.join(os.path.basename(path) for path in inputs[3:])}.",
             f"   Output transition limit {limit:g} ns at an input transition of {slew:g} ns,"
             f" {WIRE_FF_PER_UM:g} fF/um of wire, {END_PIN_FF:g} fF end pin.",
             "",
             ".. table: spare drives",
             ""]
    lines += rst_table(["Cell", "Output", "Load at limit (fF)", "Reach (um)", "Spares"], drives, {2, 3})
    lines += ["", ".. table: tap drivers", ""]
    lines += rst_table(["Driver", "Drivers", "Median load (fF)", "Load at limit (fF)", "Added load (fF)",
                        "Branch (um)"], taps, {1, 2, 3, 4, 5})
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    shortest = min(taps, key=lambda row: row[5])
    print(f"spare_reach: {len(drives)} drives, {len(taps)} tap drivers, shortest branch "
          f"{shortest[5]} um ({shortest[0]}), written to {options.out}")


if __name__ == "__main__":
    main()
