#!/usr/bin/env python3
"""Fault lists and ATPG report with the classes that the redundancy proofs changed."""

import argparse
import pathlib
import re
import sys

SECTIONS = {"stuck-at faults": ("sa0", "sa1"), "transition faults": ("str", "stf")}


def read_changes(path):
    """(id, model) to (old class, new class), from the proofs' redundancy_changes.txt."""
    changes = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) < 4 or not re.fullmatch(r"[A-Z]{2}", fields[3]) or (fields[0], fields[1]) in changes:
            raise ValueError(f"{path}:{number}: unreadable class change, or a fault given twice")
        changes[(fields[0], fields[1])] = (fields[2], fields[3])
    return changes


def apply(source, target, changes):
    """Writes the list with the changed classes; returns its class counts, the model kinds it holds and the
    changes applied."""
    lines = []
    counts = {}
    kinds = set()
    applied = set()
    for number, line in enumerate(pathlib.Path(source).read_text().splitlines(), 1):
        fields = line.split()
        if fields and not line.startswith(("#", "= ")):
            if len(fields) != 8:
                raise ValueError(f"{source}:{number}: expected 8 fields, found {len(fields)}")
            change = changes.get((fields[0], fields[1]))
            if change:
                if fields[4] != change[0]:
                    raise ValueError(f"{source}:{number}: fault {fields[0]} {fields[1]} is {fields[4]}, "
                                     f"the change is from {change[0]}")
                fields[4] = change[1]
                line = " ".join(fields)
                applied.add((fields[0], fields[1]))
            counts[fields[4]] = counts.get(fields[4], 0) + 1
            kinds.add(fields[1])
        lines.append(line)
    pathlib.Path(target).write_text("\n".join(lines) + "\n")
    return counts, kinds, applied


def coverage(counts):
    total = sum(counts.values())
    testable = total - counts.get("RE", 0) - counts.get("TI", 0)
    detected = counts.get("DT", 0)
    return 100.0 * detected / total if total else 0.0, 100.0 * detected / testable if testable else 0.0


def report(source, target, sections, changed, changes_path):
    """The report with each section's class lines and coverages from its changed list."""
    lines = []
    section = None
    verdicts = {}
    for line in pathlib.Path(source).read_text().splitlines():
        if line in SECTIONS:
            section = line
        found = re.fullmatch(r"class (\w+): \d+", line)
        if found and section in sections:
            line = f"class {found.group(1)}: {sections[section].get(found.group(1), 0)}"
        elif section in sections and line.startswith(("fault coverage: ", "test coverage: ")):
            fault_coverage, test_coverage = coverage(sections[section])
            if line.startswith("fault"):
                line = f"fault coverage: {fault_coverage:.2f}%"
            else:
                verdicts[section.split()[0]] = test_coverage
                line = (f"test coverage: {test_coverage:.2f}%\n"
                        f"classes after the redundancy proofs: {changed.get(section, 0)} changed ({changes_path})")
        elif line.startswith("ATPG-VERDICT"):
            for title, value in verdicts.items():
                line = re.sub(rf"{title} test coverage [0-9.]+% \(aim ([0-9.]+)%\) \w+",
                              lambda found: f"{title} test coverage {value:.2f}% (aim {found.group(1)}%) "
                                            + ("met" if value >= float(found.group(1)) else "short"), line)
        lines.append(line)
    missing = set(sections) - {f"{title} faults" for title in verdicts}
    if missing:
        raise ValueError(f"{source}: no test coverage line in {', '.join(sorted(missing))}")
    for section, counts in sections.items():
        listed = {name for name in re.findall(r"^class (\w+): ", "\n".join(lines), re.M)}
        if set(counts) - listed:
            raise ValueError(f"{source}: {section} has no line for class {', '.join(sorted(set(counts) - listed))}")
    pathlib.Path(target).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changes", required=True, help="redundancy_changes.txt of the proofs")
    parser.add_argument("--faults", nargs=2, action="append", required=True, metavar=("LIST", "COPY"))
    parser.add_argument("--report", nargs=2, required=True, metavar=("REPORT", "COPY"))
    args = parser.parse_args()
    try:
        changes = read_changes(args.changes)
        sections = {}
        changed = {}
        applied = set()
        for source, target in args.faults:
            counts, kinds, done = apply(source, target, changes)
            section = next((name for name, models in SECTIONS.items() if kinds <= set(models)), None)
            if section is None or section in sections:
                raise ValueError(f"{source}: fault models {sorted(kinds)} match no section, or a second list")
            sections[section] = counts
            changed[section] = len(done)
            applied |= done
        if set(changes) - applied:
            raise ValueError(f"{len(set(changes) - applied)} changes match no fault, "
                             f"such as {' '.join(sorted(set(changes) - applied)[0])}")
        report(args.report[0], args.report[1], sections, changed, args.changes)
    except (OSError, ValueError) as error:
        sys.exit(f"proof classes: {error}")
    print(f"proof classes: {len(applied)} classes changed, "
          + ", ".join(f"{section} {count}" for section, count in changed.items()))


if __name__ == "__main__":
    main()
