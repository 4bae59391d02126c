#!/usr/bin/env python3
# ==============================================================================
# same_function.py : two sign-off configurations with one function
# ==============================================================================

import argparse
import json
import os
import sys
import tomllib

# Keys that decide what the function checks see: the design and its files,
# the modes and their constraints, the macro models, scan, crossings,
# allowances and the clocks of the included limits
KEYS = ("design", "mode", "macro", "inserted", "crossing", "allow", "retimed")


def read(path):
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    clocks = []
    if "include" in config:
        with open(config["include"], "rb") as stream:
            clocks = tomllib.load(stream).get("timing", {}).get("clock", [])
    return config, clocks


parser = argparse.ArgumentParser(description="two sign-off configurations with one function")
parser.add_argument("reference")
parser.add_argument("other")
arguments = parser.parse_args()

failures = 0
try:
    reference, reference_clocks = read(arguments.reference)
    other, other_clocks = read(arguments.other)
except (OSError, tomllib.TOMLDecodeError) as error:
    print("FAIL %s" % error)
    sys.exit(1)

for key in KEYS:
    if reference.get(key) != other.get(key):
        print("FAIL %s: %s in %s, %s in %s" % (key, reference.get(key), arguments.reference,
                                               other.get(key), arguments.other))
        failures += 1
if reference_clocks != other_clocks:
    print("FAIL clocks of the included limits differ")
    failures += 1

# Every file that the design, the modes and the models name, read in full
named = []
if "design" in reference and os.path.isfile(reference["design"]):
    with open(reference["design"]) as stream:
        named += json.load(stream)["files"]
    named.append(reference["design"])
else:
    print("FAIL no design file %s" % reference.get("design"))
    failures += 1
for mode in reference.get("mode", []):
    named += mode.get("sdc", [])
for macro in reference.get("macro", []):
    named += macro.get("model", [])
missing = [path for path in named if not os.path.isfile(path)]
for path in missing:
    print("FAIL missing file %s" % path)
failures += len(missing)

if failures:
    print("same function: %d differences" % failures)
    sys.exit(1)
print("same function: %s and %s name the same design, %d files, %d modes, %d macro models and %d clocks"
      % (arguments.reference, arguments.other, len(named), len(reference.get("mode", [])),
         len(reference.get("macro", [])), len(reference_clocks)))
