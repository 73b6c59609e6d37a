#!/usr/bin/env python3
"""Clock-network power from the sign-off's power check.

Sums the per-instance power that the sign-off's power check writes
(power/instances.tsv) over the instances that its clock report lists as the
clock network (the 'GROUP clock' lines of power/clocks.log), and prints that
sum beside the total of all standard-cell instances, in mW. A report for the
run records: it fails when either file is missing or holds no such lines.

usage: clock_power.py SIGNOFF_OUT_DIR   (the folder that holds power/)
"""
import csv
import sys
from pathlib import Path


def main() -> int:
    if len(sys.argv) != 2:
        print(__doc__.strip().splitlines()[-1])
        return 2
    power = Path(sys.argv[1]) / "power"
    clocks_log = power / "clocks.log"
    instances = power / "instances.tsv"
    for path in (clocks_log, instances):
        if not path.is_file():
            print(f"clock-power: FAIL cannot read {path}")
            return 1
    clock = {line.split()[2] for line in clocks_log.read_text().splitlines()
             if line.startswith("GROUP clock ") and len(line.split()) == 3}
    if not clock:
        print(f"clock-power: FAIL no clock-network instance in {clocks_log}")
        return 1
    total = network = 0.0
    found = 0
    with instances.open() as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for row in rows:
            watts = float(row["total_w"])
            total += watts
            if row["instance"] in clock:
                network += watts
                found += 1
    if found != len(clock):
        print(f"clock-power: FAIL {len(clock) - found} clock-network instances have no power row")
        return 1
    print(f"clock-power: clock network {network * 1e3:.2f} mW in {found} instances, "
          f"standard cells {total * 1e3:.2f} mW in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
