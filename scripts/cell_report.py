#!/usr/bin/env python3
# ============================================================================
# cell_report.py : cell count and area by unit of a netlist
# ============================================================================

import argparse
import collections
import re
import sys

from count_excluded import NetlistError, read_text, verilog_modules


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        for line in read_text(path).splitlines():
            found = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))
    return areas


def main():
    parser = argparse.ArgumentParser(description="Cell count and area by unit of a hierarchical netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="tonale_mss")
    parser.add_argument("--depth", type=int, default=2)
    options = parser.parse_args()

    try:
        modules = verilog_modules(read_text(options.netlist))
        if options.top not in modules:
            raise NetlistError(f"top module {options.top} not found")
    except (OSError, NetlistError) as error:
        sys.exit(f"cell_report: {options.netlist}: {error}")
    areas = liberty_areas(options.liberty)

    # Leaf cells under each instance path, down to the depth asked
    cells = collections.Counter()
    area = collections.Counter()
    registers = collections.Counter()
    macros = collections.Counter()
    missing = set()

    def visit(module, path):
        for master, name in modules[module]:
            if master in modules:
                visit(master, path + [name])
                continue
            if master not in areas:
                missing.add(master)
            keys = ["/".join(path[:level]) or "(top)" for level in range(0, min(len(path), options.depth) + 1)]
            for key in set(keys):
                if master.startswith("sky130_sram_"):
                    macros[key] += 1
                    continue
                cells[key] += 1
                area[key] += areas.get(master, 0.0)
                if re.search(r"__s?e?df", master):
                    registers[key] += 1

    visit(options.top, [])
    if missing:
        sys.exit(f"cell_report: no Liberty area for {', '.join(sorted(missing))}")

    print(f"{'unit':56} {'cells':>8} {'registers':>10} {'area_um2':>12} {'macros':>7}")
    for key in sorted(cells, key=lambda key: (key != "(top)", key)):
        print(f"{key:56} {cells[key]:8d} {registers[key]:10d} {area[key]:12.1f} {macros[key]:7d}")
    print(f"{'total':56} {cells['(top)']:8d} {registers['(top)']:10d} {area['(top)']:12.1f} {macros['(top)']:7d}")


if __name__ == "__main__":
    main()
