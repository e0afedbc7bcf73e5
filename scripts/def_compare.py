#!/usr/bin/env python3
"""Count the instances of two placed DEFs that differ in position or orientation, bond pads aside."""
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")


def cells(path):
    placed = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    if match.group(2) != "bondpad_70x70":
                        placed[match.group(1)] = match.group(2, 4, 5, 6)
                elif line.lstrip().startswith("- "):
                    sys.exit(f"unparsed component line in {path}: {line.strip()}")
    if not placed:
        sys.exit(f"no components in {path}")
    return placed


first, second = (cells(path) for path in sys.argv[1:3])
names = first.keys() | second.keys()
moved = sum(1 for name in names if first.get(name) != second.get(name))
only = len(first.keys() ^ second.keys())
print(f"{len(names)} instances, {moved} differ ({only} in one file only)")
