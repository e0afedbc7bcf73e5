#!/usr/bin/env python3
"""Scan chain list after an ECO: each 'chain N insert FLOP after FLOP' of the edit list applied."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    header, chains, order = [], {}, []
    current = None
    for line in open(arguments.chains).read().splitlines():
        if line.startswith("chain "):
            current = int(line.split()[1])
            chains[current] = {"line": line, "flops": []}
            order.append(current)
        elif current is not None and re.match(r"\d+ ", line):
            chains[current]["flops"].append(line.split(" ", 1)[1])
        elif current is None:
            header.append(line)
        else:
            sys.exit(f"eco_chains: unread line: {line}")

    inserted = 0
    for line in open(arguments.edits).read().splitlines():
        fields = line.split()
        if not fields or fields[0] != "chain":
            continue
        number, flop, before = int(fields[1]), fields[3], fields[5]
        flops = chains[number]["flops"]
        plain = [name.replace("\\", "") for name in flops]
        if before not in plain:
            sys.exit(f"eco_chains: {before} is not in chain {number}")
        flops.insert(plain.index(before) + 1, flop)
        inserted += 1

    lines = header[:]
    for number in order:
        flops = chains[number]["flops"]
        lines.append(re.sub(r"length \d+", f"length {len(flops)}", chains[number]["line"]))
        lines += [f"{position} {flop}" for position, flop in enumerate(flops)]
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    print(f"eco_chains: {inserted} flops inserted, chains written to {arguments.out}")


if __name__ == "__main__":
    main()
