#!/usr/bin/env python3
# ==============================================================================
# ir_rails.py : static IR drop per rail from sign-off's reports
# ==============================================================================

import argparse
import os
import re
import sys

RAILS = ("VDD", "VSS")
BUDGET_PCT = 2.0
FIELDS = {
    "supply": re.compile(r"^Supply voltage\s*:\s*(\S+) V$"),
    "drop": re.compile(r"^Worstcase IR drop\s*:\s*(\S+) V$"),
    "percent": re.compile(r"^Percentage drop\s*:\s*(\S+) %$"),
}


def read_rail(folder, rail):
    path = os.path.join(folder, "ir", rail + ".log")
    if not os.path.isfile(path):
        raise SystemExit("FAIL no IR report %s" % path)
    found = {}
    with open(path) as stream:
        for line in stream:
            for name, pattern in FIELDS.items():
                match = pattern.match(line.strip())
                if match:
                    found[name] = float(match.group(1))
    missing = sorted(set(FIELDS) - set(found))
    if missing:
        raise SystemExit("FAIL %s has no line for %s" % (path, ", ".join(missing)))
    return found


parser = argparse.ArgumentParser(description="worst static IR drop of each rail, and what is left of 2%")
parser.add_argument("runs", nargs="+", metavar="LABEL=SIGNOFF_FOLDER")
arguments = parser.parse_args()

print("%-10s %-5s %-18s %-12s %-18s" % ("revision", "rail", "drop in the block", "share of 2%", "left for the chip"))
for run in arguments.runs:
    if "=" not in run:
        sys.exit("FAIL '%s' is not LABEL=FOLDER" % run)
    label, folder = run.split("=", 1)
    # The ground rail's drop is a share of the supply voltage, which only
    # the power rail's report gives.
    supply = read_rail(folder, "VDD")["supply"]
    for rail in RAILS:
        found = read_rail(folder, rail)
        percent = found["percent"]
        left = BUDGET_PCT - percent
        print("%-10s %-5s %.2f%% (%.2f mV)   %3.0f%%         %.2f%% (%.2f mV)"
              % (label, rail, percent, 1000 * found["drop"], 100 * percent / BUDGET_PCT,
                 left, 10 * left * supply))
