#!/usr/bin/env python3
"""Static drop of each core rail at 1.25 times the workload's power, from sign-off's analysis at the
workload's power. The solve is linear in the cells' currents with the sources held, so the drop scales
by the same factor."""

import argparse
import json
import os
import re
import sys

SCALE = 1.25
LIMIT_MV = 24.0
RAILS = ("VDD", "VSS")
DROP = re.compile(r"([0-9.eE+-]+) mV at (\S+) \(([0-9.eE+-]+), ([0-9.eE+-]+)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", default="build/signoff/amasya", help="sign-off's out folder")
    args = parser.parse_args()
    path = os.path.join(args.report, "report.json")
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if check is None or check.get("status") not in ("pass", "fail"):
        sys.exit(f"IR FAIL: sign-off's ir check did not run in {path}")

    items = {item["name"]: item for item in check["items"]}
    failed = 0
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        found = DROP.search(item["text"]) if item else None
        if found is None:
            print(f"{rail}: no measured drop in {path}")
            failed += 1
            continue
        measured = float(found.group(1))
        scaled = SCALE * measured
        verdict = "pass" if scaled <= LIMIT_MV else "FAIL"
        failed += verdict == "FAIL"
        print(f"{rail}: {measured:.2f} mV at the workload's power, {scaled:.2f} mV at {SCALE} times "
              f"(at most {LIMIT_MV:.0f}), worst at {found.group(2)} ({found.group(3)}, {found.group(4)}) um  {verdict}")
    print(f"IR {'FAIL' if failed else 'PASS'}: {len(RAILS) - failed} of {len(RAILS)} rails within {LIMIT_MV:.0f} mV "
          f"at {SCALE} times the workload's power")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"IR FAIL: {error}")
