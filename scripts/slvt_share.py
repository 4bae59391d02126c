#!/usr/bin/env python3
# ==============================================================================
# slvt_share.py : super-low threshold share of the placed cells
# ==============================================================================

import argparse
import re
import sys

# Fill, taps and decaps carry no logic, and the SRAMs have no threshold.
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def count_cells(path):
    counts = {"R": 0, "L": 0, "SL": 0}
    other = 0
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if not match:
                continue
            master = match.group(2)
            if PHYSICAL.match(master):
                continue
            flavour = THRESHOLD.search(master)
            if flavour:
                counts[flavour.group(1)] += 1
            else:
                other += 1
    if not inside:
        sys.exit("slvt share: no COMPONENTS section in %s" % path)
    return counts, other


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, percent")
arguments = parser.parse_args()

counts, other = count_cells(arguments.def_file)
total = sum(counts.values())
if total == 0:
    sys.exit("slvt share: no standard cells in %s" % arguments.def_file)

for flavour in ("R", "L", "SL"):
    print("%-3s %7d  %5.1f%%" % (flavour, counts[flavour], 100.0 * counts[flavour] / total))
print("all %7d  (%d macros and cells without a threshold left out)" % (total, other))

share = 100.0 * counts["SL"] / total
if share > arguments.limit:
    print("SLVT SHARE FAIL: %.1f%% of %d cells, limit %.1f%%" % (share, total, arguments.limit))
    sys.exit(1)
print("SLVT SHARE PASS: %.1f%% of %d cells, limit %.1f%%" % (share, total, arguments.limit))
