#!/usr/bin/env python3
"""Manifest of the hand-off views from the records of the steps that wrote them."""

import argparse
import hashlib
import os
import sys
from pathlib import Path


def read_step(path):
    record = {"outputs": []}
    for line in path.read_text().splitlines():
        key, _, value = line.partition("\t")
        if key == "output":
            record["outputs"].append(value)
        elif key in ("command", "commit", "seconds"):
            record[key] = value
        else:
            sys.exit(f"manifest: unknown line in {path}: {line}")
    missing = {"command", "commit", "seconds"} - set(record)
    if missing:
        sys.exit(f"manifest: {path} has no {', '.join(sorted(missing))}")
    return record


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--steps", required=True, help="folder of the steps' records")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    steps = sorted(Path(args.steps).glob("*.step"))
    if not steps:
        sys.exit(f"manifest: no step records in {args.steps}")
    rows = []
    for step in steps:
        record = read_step(step)
        for output in record["outputs"]:
            if not os.path.isfile(output):
                sys.exit(f"manifest: {output} of step {step.stem} is missing")
            rows.append((output, str(os.path.getsize(output)), checksum(output), step.stem,
                         record["seconds"], record["commit"], record["command"]))

    with open(args.out, "w") as handle:
        handle.write("file\tbytes\tsha256\tstep\tseconds\tcommit\tcommand\n")
        for row in sorted(rows):
            handle.write("\t".join(row) + "\n")
    print(f"manifest: {len(rows)} files from {len(steps)} steps in {args.out}")


if __name__ == "__main__":
    main()
