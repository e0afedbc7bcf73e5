#!/usr/bin/env python3
"""Routes of the touched nets from the ECO's scratch DEF, spliced into the edited DEF."""

import argparse
import re
import sys


def section(lines, name):
    """Line numbers and lines inside one section of a DEF."""
    inside = False
    for number, line in enumerate(lines):
        if line.startswith(name + " "):
            inside = True
        elif line.startswith("END " + name):
            return
        elif inside:
            yield number, line


def net_entries(lines):
    """Start and end line of every entry of the NETS section, by net name."""
    entries = {}
    start = name = None
    for number, line in section(lines, "NETS"):
        match = re.match(r"\s*- (\S+)", line)
        if match:
            start, name = number, match.group(1)
        if name is not None and line.rstrip().endswith(";"):
            entries[name] = (start, number + 1)
            name = None
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edited", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--held-layers", nargs="+", default=["Metal5", "TopMetal", "Via4", "TopVia", "via5_", "via6_"])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    edited = open(arguments.edited).read().splitlines(keepends=True)
    scratch = open(arguments.scratch).read().splitlines(keepends=True)
    edited_entries = net_entries(edited)
    scratch_entries = net_entries(scratch)
    held = re.compile("|".join(arguments.held_layers), re.I)

    replacements = {}
    for name in open(arguments.touched).read().split():
        key = name if name in edited_entries else re.sub(r"([\[\]])", r"\\\1", name)
        if key not in edited_entries or key not in scratch_entries:
            sys.exit(f"eco_splice: net {name} is missing from the {'edited' if key not in edited_entries else 'scratch'} DEF")
        start, end = scratch_entries[key]
        text = scratch[start:end]
        routing = "".join(line.split(")", 1)[-1] if index == 0 else line for index, line in enumerate(text))
        if held.search(routing):
            sys.exit(f"eco_splice: net {name} has a wire or via on a held layer")
        replacements[edited_entries[key][0]] = (edited_entries[key][1], text)

    out = []
    number = 0
    while number < len(edited):
        if number in replacements:
            end, text = replacements[number]
            out.extend(text)
            number = end
        else:
            out.append(edited[number])
            number += 1
    with open(arguments.out, "w") as handle:
        handle.writelines(out)
    print(f"eco_splice: {len(replacements)} nets spliced into {arguments.out}")


if __name__ == "__main__":
    main()
