#!/usr/bin/env python3
# ============================================================================
# spare_report.py : spare cell count, area, reach and ties
# ============================================================================

import argparse
import bisect
import collections
import math
import os
import re
import sys

PREFIX = "spare_"
GROUP_NAME = re.compile(r"^spare_g(\d{3})_(\w+)$")
LATTICE_NAME = re.compile(r"^spare_l(\d{3})_(\w+)$")
EXCLUDED_CELLS = re.compile(r"__(fill|decap|tap)")
PLACED = ("PLACED", "FIXED", "COVER")
ROTATED = ("E", "W", "FE", "FW")


class LayoutError(Exception):
    pass


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Each role: master, inputs tied low, inputs tied high, clock pin, open pins.
# The tie cell's own outputs drive the tie nets and are checked through them.
Role = collections.namedtuple("Role", "master low high clock open")


def hd(name):
    return "sky130_fd_sc_hd__" + name


GROUP_ROLES = {
    "tie":        Role(hd("conb_1"), (), (), None, ()),
    "nand2_0":    Role(hd("nand2_4"), ("A", "B"), (), None, ("Y",)),
    "nand2_1":    Role(hd("nand2_4"), ("A", "B"), (), None, ("Y",)),
    "inv_0":      Role(hd("inv_4"), ("A",), (), None, ("Y",)),
    "inv_1":      Role(hd("inv_4"), ("A",), (), None, ("Y",)),
    "nor2":       Role(hd("nor2_2"), ("A", "B"), (), None, ("Y",)),
    "a21oi":      Role(hd("a21oi_2"), ("A1", "A2", "B1"), (), None, ("Y",)),
    "o21ai":      Role(hd("o21ai_2"), ("A1", "A2", "B1"), (), None, ("Y",)),
    "mux2":       Role(hd("mux2_4"), ("A0", "A1", "S"), (), None, ("X",)),
    "xor2":       Role(hd("xor2_2"), ("A",), ("B",), None, ("X",)),
    "buf":        Role(hd("buf_8"), ("A",), (), None, ("X",)),
    "flop_reset": Role(hd("sdfrtp_4"), ("D", "SCD", "SCE"), ("RESET_B",), "CLK", ("Q",)),
    "flop_set":   Role(hd("sdfstp_2"), ("D", "SCD", "SCE"), ("SET_B",), "CLK", ("Q",)),
}

LATTICE_ROLES = {
    "tie":   Role(hd("conb_1"), (), (), None, ()),
    "buf":   Role(hd("buf_4"), ("A",), (), None, ("X",)),
    "diode": Role(hd("diode_2"), (), (), None, ("DIODE",)),
}

TIE_OUTPUTS = {"LO": "low", "HI": "high"}


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef(path, macros):
    try:
        handle = open(path)
    except OSError as error:
        raise LayoutError(f"cannot read LEF {path}: {error.strerror}")
    macro = None
    pin = None
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO" and len(words) > 1:
                macro = {"class": "", "size": None, "pins": {}}
                macros[words[1]] = macro
                name = words[1]
            elif macro is None:
                continue
            elif keyword == "END" and len(words) > 1 and words[1] == name:
                macro = None
                pin = None
            elif keyword == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif keyword == "SIZE" and pin is None and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN" and len(words) > 1:
                pin = words[1]
                macro["pins"][pin] = "SIGNAL"
            elif keyword == "USE" and pin is not None and len(words) > 1:
                macro["pins"][pin] = words[1].rstrip(";")
            elif keyword == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def check_roles(macros):
    for roles in (GROUP_ROLES, LATTICE_ROLES):
        for role, cell in roles.items():
            if cell.master not in macros or not macros[cell.master]["size"]:
                raise LayoutError(f"the cell LEF has no size for {cell.master}")
            signals = {pin for pin, use in macros[cell.master]["pins"].items() if use not in ("POWER", "GROUND")}
            listed = set(cell.low) | set(cell.high) | set(cell.open) | ({cell.clock} if cell.clock else set())
            if role == "tie":
                listed |= set(TIE_OUTPUTS)
            if signals != listed:
                raise LayoutError(f"pins of {cell.master} in the LEF ({' '.join(sorted(signals))}) "
                                  f"differ from those of role {role}")


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
class Layout:
    def __init__(self):
        self.design = ""
        self.units = None
        self.rows = []
        self.declared = {}
        self.components = 0
        self.masters = collections.Counter()
        self.spares = {}
        self.nets = 0
        self.spare_nets = {}
        self.pin_net = {}


def statements(handle):
    # Statements of a section, as token lists, up to its END line
    tokens = []
    while True:
        line = handle.readline()
        if not line:
            raise LayoutError("the file ends inside a section")
        words = line.split()
        if not tokens and words[:1] == ["END"]:
            return
        tokens.extend(words)
        if tokens and tokens[-1].endswith(";"):
            if tokens[-1] != ";":
                tokens[-1] = tokens[-1][:-1]
                tokens.append(";")
            yield tokens
            tokens = []


def read_component(tokens, layout):
    if len(tokens) < 4 or tokens[0] != "-":
        raise LayoutError(f"unread component statement: {' '.join(tokens[:8])}")
    name, master = tokens[1], tokens[2]
    layout.components += 1
    layout.masters[master] += 1
    if not name.startswith(PREFIX):
        return
    status = "UNPLACED"
    location = None
    for index, token in enumerate(tokens):
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in PLACED + ("UNPLACED",):
            status = tokens[index + 1]
            if status != "UNPLACED":
                words = tokens[index + 2:index + 7]
                if len(words) < 5 or words[0] != "(" or words[3] != ")":
                    raise LayoutError(f"unread placement of {name}")
                location = (int(words[1]), int(words[2]), words[4])
    layout.spares[name] = (master, status, location)


def read_nets(handle, layout):
    # Only the connections are tokenized; routing lines are skipped unless
    # they open an option, which may carry the net's USE.
    net = None
    connections = []
    use = ""
    in_header = False
    while True:
        line = handle.readline()
        if not line:
            raise LayoutError("the file ends inside NETS")
        stripped = line.strip()
        if net is None:
            if stripped.startswith("END NETS"):
                return
            if not stripped:
                continue
            words = stripped.split()
            if words[0] != "-" or len(words) < 2:
                raise LayoutError(f"unread net statement: {stripped[:80]}")
            net = words[1]
            connections = []
            use = ""
            in_header = True
            words = words[2:]
        elif in_header:
            words = stripped.split()
        elif stripped.startswith("+"):
            words = stripped.split()
        else:
            words = None

        ended = stripped.endswith(";")
        index = 0
        while words and index < len(words):
            word = words[index]
            if in_header and word == "(":
                try:
                    close = words.index(")", index)
                except ValueError:
                    close = -1
                if close < index + 3:
                    raise LayoutError(f"unread connection in net {net}")
                connections.append((words[index + 1], words[index + 2]))
                index = close + 1
                continue
            if in_header:
                if word not in ("+", ";"):
                    raise LayoutError(f"unread token {word} in net {net}")
                in_header = False
            if word == "USE" and index + 1 < len(words):
                use = words[index + 1].rstrip(";")
            index += 1
        if ended:
            layout.nets += 1
            if any(instance.startswith(PREFIX) for instance, _ in connections):
                layout.spare_nets[net] = (connections, use)
                for instance, pin in connections:
                    if instance.startswith(PREFIX):
                        layout.pin_net[(instance, pin)] = net
            net = None


def read_def(path):
    layout = Layout()
    try:
        handle = open(path)
    except OSError as error:
        raise LayoutError(f"cannot read DEF {path}: {error.strerror}")
    seen = set()
    with handle:
        while True:
            line = handle.readline()
            if not line:
                break
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "DESIGN" and len(words) > 1:
                layout.design = words[1]
            elif keyword == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                layout.units = int(words[3])
            elif keyword == "ROW":
                if len(words) < 14 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                    raise LayoutError(f"unread row: {line.strip()}")
                if words[9] != "1":
                    raise LayoutError(f"row {words[1]} is not a single line of sites")
                layout.rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif keyword == "COMPONENTS":
                layout.declared["COMPONENTS"] = int(words[1])
                for tokens in statements(handle):
                    read_component(tokens, layout)
                seen.add("COMPONENTS")
            elif keyword == "NETS":
                layout.declared["NETS"] = int(words[1])
                read_nets(handle, layout)
                seen.add("NETS")
            elif keyword == "END" and words[1:2] == ["DESIGN"]:
                seen.add("END DESIGN")

    for section in ("COMPONENTS", "NETS", "END DESIGN"):
        if section not in seen:
            raise LayoutError(f"no {section} in {path}")
    if layout.units is None:
        raise LayoutError(f"no UNITS DISTANCE MICRONS in {path}")
    if layout.components != layout.declared["COMPONENTS"]:
        raise LayoutError(f"COMPONENTS declares {layout.declared['COMPONENTS']}, read {layout.components}")
    if layout.nets != layout.declared["NETS"]:
        raise LayoutError(f"NETS declares {layout.declared['NETS']}, read {layout.nets}")
    return layout


# ----------------------------------------------------------------------------
# Groups and lattice sites
# ----------------------------------------------------------------------------
def unit_of(name):
    for kind, pattern, roles in (("group", GROUP_NAME, GROUP_ROLES), ("lattice", LATTICE_NAME, LATTICE_ROLES)):
        found = pattern.match(name)
        if found and found.group(2) in roles:
            return kind, found.group(1), found.group(2), roles[found.group(2)]
    return None


def cell_box(layout, macros, name):
    master, status, location = layout.spares[name]
    x, y, orient = location
    width, height = macros[master]["size"]
    if orient in ROTATED:
        width, height = height, width
    scale = layout.units
    return (x / scale, y / scale, x / scale + width, y / scale + height)


def units(layout, macros):
    members = {"group": collections.defaultdict(dict), "lattice": collections.defaultdict(dict)}
    unnamed = []
    for name, (master, status, location) in layout.spares.items():
        unit = unit_of(name)
        if unit is None:
            unnamed.append(name)
            continue
        kind, number, role, _ = unit
        members[kind][number][role] = name

    complete = {"group": {}, "lattice": {}}
    incomplete = {"group": [], "lattice": []}
    for kind, roles in (("group", GROUP_ROLES), ("lattice", LATTICE_ROLES)):
        for number, cells in sorted(members[kind].items()):
            needed = [role for role in roles if not (kind == "lattice" and role == "tie")]
            whole = all(role in cells for role in needed) and all(role in roles for role in cells) and all(
                layout.spares[name][0] == roles[role].master and layout.spares[name][2] is not None
                for role, name in cells.items())
            if not whole:
                incomplete[kind].append(number)
                continue
            if kind == "group":
                boxes = [cell_box(layout, macros, name) for name in cells.values()]
                x0 = min(box[0] for box in boxes)
                y0 = min(box[1] for box in boxes)
                x1 = max(box[2] for box in boxes)
                y1 = max(box[3] for box in boxes)
            else:
                x0, y0, x1, y1 = cell_box(layout, macros, cells["buf"])
            complete[kind][number] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return complete, incomplete, unnamed


# ----------------------------------------------------------------------------
# Pin rules
# ----------------------------------------------------------------------------
def tie_polarity(layout, net):
    connections, use = layout.spare_nets.get(net, ((), ""))
    for instance, pin in connections:
        if pin in TIE_OUTPUTS and instance in layout.spares and layout.spares[instance][0] == hd("conb_1"):
            return TIE_OUTPUTS[pin]
    return None


def clock_net(layout, net):
    connections, use = layout.spare_nets[net]
    if use == "CLOCK":
        return True
    return any(pin == "CLK" and not instance.startswith(PREFIX) for instance, pin in connections)


def pin_rules(layout):
    faults = collections.OrderedDict((rule, []) for rule in ("not_fixed", "input_not_tied", "pin_not_open",
                                                             "clock_not_on_clock_net"))
    for name, (master, status, location) in sorted(layout.spares.items()):
        if status != "FIXED":
            faults["not_fixed"].append(f"{name} {status}")
        unit = unit_of(name)
        if unit is None:
            continue
        cell = unit[3]
        for polarity, pins in (("low", cell.low), ("high", cell.high)):
            for pin in pins:
                net = layout.pin_net.get((name, pin))
                found = tie_polarity(layout, net) if net else None
                if found != polarity:
                    where = f"on {net}" if net else "unconnected"
                    faults["input_not_tied"].append(f"{name} {pin} {where}, not tied {polarity}")
        for pin in cell.open:
            net = layout.pin_net.get((name, pin))
            if net and len(layout.spare_nets[net][0]) > 1:
                faults["pin_not_open"].append(f"{name} {pin} on {net}")
        if cell.clock:
            net = layout.pin_net.get((name, cell.clock))
            if not net or tie_polarity(layout, net) or not clock_net(layout, net):
                where = f"on {net}" if net else "unconnected"
                faults["clock_not_on_clock_net"].append(f"{name} {cell.clock} {where}")
    return faults


# ----------------------------------------------------------------------------
# Reach over the rows
# ----------------------------------------------------------------------------
# Every row is sampled at the centre of each site on its centre line. For a
# sorted set of targets, f(x) = min(|x - tx| + |y - ty|) is the lower envelope
# of V shapes, concave between two neighbouring targets, so its largest value
# over the sites of a row is at a row end or at a site next to the crossing
# of the two arms between neighbours. No site is skipped by this.
def row_levels(layout, row_height):
    levels = collections.defaultdict(list)
    scale = layout.units
    for x, y, count, step in layout.rows:
        centre = y / scale + row_height / 2
        levels[centre].append((x / scale + step / scale / 2, count, step / scale))
    return sorted(levels.items())


def level_farthest(y, segments, targets):
    if not targets:
        return math.inf, None
    xs = [point[0] for point in targets]
    count = len(targets)
    costs = [abs(y - point[1]) for point in targets]
    left = []
    best = math.inf
    for x, cost in zip(xs, costs):
        best = min(best, cost - x)
        left.append(best)
    right = [0.0] * count
    best = math.inf
    for index in range(count - 1, -1, -1):
        best = min(best, costs[index] + xs[index])
        right[index] = best

    def distance(x):
        index = bisect.bisect_right(xs, x) - 1
        value = math.inf
        if index >= 0:
            value = x + left[index]
        if index + 1 < count:
            value = min(value, right[index + 1] - x)
        return value

    worst = (-1.0, None)
    for first, sites, step in segments:
        last = first + (sites - 1) * step
        candidates = {0, sites - 1}
        low = max(bisect.bisect_right(xs, first) - 1, 0)
        high = min(bisect.bisect_left(xs, last), count - 2)
        for index in range(low, high + 1):
            crossing = (right[index + 1] - left[index]) / 2
            crossing = min(max(crossing, xs[index], first), xs[index + 1], last)
            site = int((crossing - first) // step)
            candidates.update((max(site, 0), min(site + 1, sites - 1)))
        for site in candidates:
            x = first + site * step
            value = distance(x)
            if value > worst[0]:
                worst = (value, (x, y))
    return worst


def farthest(levels, targets):
    targets = sorted(targets)
    per_level = [level_farthest(y, segments, targets) for y, segments in levels]
    return max(per_level, key=lambda entry: entry[0]), per_level


def widest_hole(levels, groups):
    # Removing a group changes only the rows that could see it as nearest,
    # those within the present reach of it in y.
    centres = sorted(groups.items(), key=lambda item: item[1])
    whole, per_level = farthest(levels, [centre for _, centre in centres])
    reach = whole[0]
    best = None
    for number, centre in centres:
        others = [point for other, point in centres if other != number]
        worst = (-1.0, None)
        for (y, segments), kept in zip(levels, per_level):
            if abs(y - centre[1]) <= reach + 1e-6:
                entry = level_farthest(y, segments, others)
            else:
                entry = kept
            if entry[0] > worst[0]:
                worst = entry
        if best is None or worst[0] > best[1][0]:
            best = (number, worst)
    return best


# ----------------------------------------------------------------------------
# Layout copy without one group
# ----------------------------------------------------------------------------
def write_without(path, output, layout, removed):
    empty = {net for net, (connections, use) in layout.spare_nets.items()
             if all(instance in removed for instance, _ in connections)}
    with open(path) as source, open(output, "w") as target:
        section = None
        skipping = False
        header = None
        for line in source:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                section = "COMPONENTS"
                line = f"COMPONENTS {int(words[1]) - len(removed)} ;\n"
            elif words[:1] == ["NETS"]:
                section = "NETS"
                line = f"NETS {int(words[1]) - len(empty)} ;\n"
            elif words[:1] == ["END"]:
                section = None
            elif section == "COMPONENTS" and words[:1] == ["-"] and words[1] in removed:
                skipping = not line.rstrip().endswith(";")
                continue
            elif section == "COMPONENTS" and skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            elif section == "NETS" and words[:1] == ["-"] and words[1] in layout.spare_nets:
                if words[1] in empty:
                    skipping = not line.rstrip().endswith(";")
                    continue
                header = words
                if "+" in words or line.rstrip().endswith(";"):
                    line = kept_header(header, removed)
                    header = None
                else:
                    continue
            elif section == "NETS" and skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            elif header is not None:
                header.extend(words)
                if "+" in words or line.rstrip().endswith(";"):
                    line = kept_header(header, removed)
                    header = None
                else:
                    continue
            target.write(line)


def kept_header(words, removed):
    kept = words[:2]
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        if words[index + 1] not in removed:
            kept.extend(words[index:close + 1])
        index = close + 1
    return "    " + " ".join(kept + words[index:]) + "\n"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def row(key, value):
    print(f"{key:36} {value}")


def verdict(key, value, bound, passed):
    print(f"{key:36} {value:<12} {bound:<18} {'PASS' if passed else 'FAIL'}")
    return passed


def default_lef(*parts):
    root = os.environ.get("PDK_ROOT")
    return os.path.join(root, "sky130A", "libs.ref", *parts) if root else None


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a layout against their targets and pin rules.")
    parser.add_argument("def_file")
    parser.add_argument("--cell-lef", default=default_lef("sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef"))
    parser.add_argument("--sram-lef", nargs="*",
                        default=[default_lef("sky130_sram_macros", "lef", "sky130_sram_2kbyte_1rw1r_32x512_8.lef")])
    parser.add_argument("--share-min", type=float, default=0.5, help="percent of the placed cells' area")
    parser.add_argument("--share-max", type=float, default=2.0, help="percent of the placed cells' area")
    parser.add_argument("--group-reach", type=float, default=150.0, help="um, Manhattan")
    parser.add_argument("--lattice-reach", type=float, default=50.0, help="um, Manhattan")
    parser.add_argument("--write-without-widest-group", metavar="DEF",
                        help="write a copy without the complete group whose removal leaves the largest hole")
    parser.add_argument("--list", type=int, default=20, help="pin rule faults listed per rule")
    options = parser.parse_args()

    try:
        if not options.cell_lef:
            raise LayoutError("no cell LEF (set PDK_ROOT or give --cell-lef)")
        macros = read_lef(options.cell_lef, {})
        cells = {name for name, macro in macros.items() if macro["class"].startswith("CORE")}
        for path in options.sram_lef or []:
            if path:
                read_lef(path, macros)
        check_roles(macros)
        layout = read_def(options.def_file)
        if not layout.rows:
            raise LayoutError(f"no ROW in {options.def_file}")
        unknown = sorted(master for master in layout.masters if master not in macros or not macros[master]["size"])
        if unknown:
            raise LayoutError(f"no LEF size for {', '.join(unknown[:5])}")
    except (LayoutError, ValueError, IndexError) as error:
        print(f"spare-report: FAIL {error}")
        return 1

    heights = collections.Counter(macros[name]["size"][1] for name in cells if macros[name]["size"])
    row_height = heights.most_common(1)[0][0]
    levels = row_levels(layout, row_height)
    complete, incomplete, unnamed = units(layout, macros)

    if options.write_without_widest_group:
        if not complete["group"]:
            print("spare-report: FAIL no complete group to remove")
            return 1
        number, (reach, point) = widest_hole(levels, complete["group"])
        removed = {name for name in layout.spares if name.startswith(f"{PREFIX}g{number}_")}
        write_without(options.def_file, options.write_without_widest_group, layout, removed)
        row("removed_group", f"{PREFIX}g{number}")
        row("removed_cells", len(removed))
        row("group_reach_without_um", f"{reach:.1f}")
        row("group_reach_point_without_um", f"{point[0]:.2f} {point[1]:.2f}")
        return 0

    # Inputs
    scale = layout.units
    row("design", layout.design)
    row("def", options.def_file)
    row("cell_lef", options.cell_lef)
    row("components", layout.components)
    row("nets", layout.nets)
    row("rows", len(layout.rows))
    row("row_length_um", f"{sum(count * step for _, _, count, step in layout.rows) / scale:.1f}")
    row("sample_step_um", " ".join(f"{step / scale:.2f}" for step in sorted({entry[3] for entry in layout.rows})))
    row("sampled_at", "site centres on the row centre lines")

    # Count by kind
    kinds = collections.Counter(master for master, _, _ in layout.spares.values())
    row("spares", len(layout.spares))
    for master in sorted(kinds):
        row(f"spares/{master}", kinds[master])
    row("spares_outside_naming", len(unnamed))
    row("groups/complete", len(complete["group"]))
    row("groups/incomplete", len(incomplete["group"]))
    row("lattice/complete", len(complete["lattice"]))
    row("lattice/incomplete", len(incomplete["lattice"]))
    for kind in ("group", "lattice"):
        if incomplete[kind]:
            row(f"{kind}_incomplete_first", " ".join(incomplete[kind][:10]))

    # Area
    def area(master):
        width, height = macros[master]["size"]
        return width * height

    placed = sum(count * area(master) for master, count in layout.masters.items()
                 if master in cells and not EXCLUDED_CELLS.search(master))
    spare_area = sum(area(master) for master, _, _ in layout.spares.values())
    share = 100.0 * spare_area / placed if placed else math.inf
    row("area/spares_um2", f"{spare_area:.1f}")
    row("area/placed_cells_um2", f"{placed:.1f}")
    row("area/placed_cells_leave_out", "macros, fill, decap and tap cells")

    # Reach
    group_worst, _ = farthest(levels, complete["group"].values())
    lattice_worst, _ = farthest(levels, complete["lattice"].values())
    row("group_reach_to", "bounding-box centre of each complete group")
    row("lattice_reach_to", "centre of the buffer of each complete lattice site")
    for key, (reach, point) in (("group_reach_point_um", group_worst), ("lattice_reach_point_um", lattice_worst)):
        row(key, f"{point[0]:.2f} {point[1]:.2f}" if point else "none")

    # Pin rules
    faults = pin_rules(layout)
    for rule, entries in faults.items():
        for entry in entries[:options.list]:
            row(f"fault/{rule}", entry)

    # Targets
    failed = []
    checks = [
        ("target/spare_share_percent", f"{share:.2f}", f"{options.share_min:g} to {options.share_max:g}",
         options.share_min <= share <= options.share_max),
        ("target/group_reach_um", f"{group_worst[0]:.1f}", f"at most {options.group_reach:g}",
         group_worst[0] <= options.group_reach),
        ("target/lattice_reach_um", f"{lattice_worst[0]:.1f}", f"at most {options.lattice_reach:g}",
         lattice_worst[0] <= options.lattice_reach),
        ("rule/spares_present", len(layout.spares), "at least 1", len(layout.spares) > 0),
        ("rule/spares_outside_naming", len(unnamed), "0", not unnamed),
    ]
    checks += [(f"rule/{rule}", len(entries), "0", not entries) for rule, entries in faults.items()]
    for key, value, bound, passed in checks:
        if not verdict(key, value, bound, passed):
            failed.append(key.split("/", 1)[1])

    if failed:
        print(f"spare-report: FAIL {', '.join(failed)}")
        return 1
    print(f"spare-report: PASS {len(complete['group'])} groups, {len(complete['lattice'])} lattice buffers, "
          f"{share:.2f}% of the placed cells, reach {group_worst[0]:.1f} and {lattice_worst[0]:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
