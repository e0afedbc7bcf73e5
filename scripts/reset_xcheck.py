#!/usr/bin/env python3
"""Four-state reset of a netlist: writes the simulator's file list, runs the given command on it and
reads the verdict.

    reset_xcheck.py --netlist N --work DIR -- SIMULATOR COMMAND (with DIR/files.f as its list)
"""

import argparse
import os
import re
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
CELL_MODELS = [f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v", f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
               f"{KIT}/sg13g2_io/verilog/sg13g2_io.v"]
MEMORY_CORES = [f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
BENCH = "tests/reset_xcheck_tb.sv"
VERDICT = re.compile(r"^RESET XCHECK (PASS|FAIL)\b")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", default="build/signoff_work/reset_xcheck")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("reset xcheck: no simulator command")
    os.makedirs(args.work, exist_ok=True)

    # The kit's models of each memory that the netlist instantiates
    with open(args.netlist) as handle:
        masters = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", handle.read(), re.M)))
    memories = [f"{KIT}/sg13g2_sram/verilog/{master}.v" for master in masters]
    files = CELL_MODELS + MEMORY_CORES + memories + [args.netlist, BENCH]
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        sys.exit(f"reset xcheck: missing {' '.join(missing)}")

    # Zero delays: the cells' timing checks would only flag the bench's ideal clocks
    with open(os.path.join(args.work, "files.f"), "w") as handle:
        handle.write("-nospecify\n+notimingchecks\n" + "\n".join(files) + "\n")

    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    with open(os.path.join(args.work, "run.log"), "w") as handle:
        handle.write(output)
    lines = output.splitlines()
    print("\n".join(line for line in lines if not line.startswith("- ")))
    verdicts = [VERDICT.match(line).group(1) for line in lines if VERDICT.match(line)]
    if result.returncode or verdicts != ["PASS"]:
        sys.exit(f"reset xcheck failed (exit {result.returncode}), see {args.work}/run.log")


if __name__ == "__main__":
    main()
