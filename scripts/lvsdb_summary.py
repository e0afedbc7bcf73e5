"""Circuit pairs of a KLayout LVS database that do not match, with their first errors."""

import re
import sys
from collections import Counter

if len(sys.argv) != 2:
    sys.exit("lvsdb_summary: give one LVS database")

states = {"1": "match", "W": "match with warnings", "X": "no match", "S": "skipped"}
pair = re.compile(r"^ X\((\S+) (\S+) (\S+)")
error = re.compile(r"^   M\(E B\('(.*)'\)\)")
counts = Counter()
current = None
errors = []


def close():
    if current is None:
        return
    layout, schematic, state = current
    if "()" in (layout, schematic):
        state = "no counterpart"
    else:
        state = states.get(state, state)
    counts[state] += 1
    if state != "match":
        print(f"{layout} / {schematic}: {state}")
        for line in errors[:3]:
            print(f"    {line}")
        if len(errors) > 3:
            print(f"    ... {len(errors) - 3} more errors")


in_cross_reference = False
with open(sys.argv[1]) as database:
    for line in database:
        if not in_cross_reference:
            in_cross_reference = line.startswith("Z(")
            continue
        found = pair.match(line)
        if found:
            close()
            current = found.groups()
            errors = []
        elif current is not None and error.match(line):
            errors.append(error.match(line).group(1).split("\\n")[0])
close()

if not in_cross_reference:
    sys.exit(f"lvsdb_summary: no cross-reference in {sys.argv[1]}")
print("lvsdb_summary: " + ", ".join(f"{count} {state}" for state, count in sorted(counts.items())))
