#!/usr/bin/env python3
"""Load, capture and unload through every scan chain of a netlist, in Verilator with cells from Liberty."""

import argparse
import glob
import os
import re
import subprocess
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
SRAM_VIEWS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram")
CELL_LIBERTY = [f"{PLATFORM}/lib/sg13g2_stdcell_typ_1p20V_25C.lib", f"{PLATFORM}/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
CLOCK_GATE_MODEL = "tests/models/sg13g2_slgcp_1.v"
PIN_FAULTS = ["test_mode", "mbist_en", "rst_n", "scan_en", "capture", "strobe", "early"]
BENCH = ["tests/scan_mode_check.sv", "tests/scan_shift_tb.sv"]


def read_chains(path):
    """Chain headers of the stitching's list, each checked against the flop lines under it."""
    chains = {}
    current = None
    with open(path) as handle:
        for text in handle:
            text = text.strip()
            if not text or text.startswith("#"):
                continue
            header = re.fullmatch(r"chain (\d+) clock (\S+) in (\S+) out (\S+) length (\d+)", text)
            if header:
                number = int(header.group(1))
                current = chains[number] = {"in": header.group(3), "out": header.group(4),
                                            "length": int(header.group(5)), "flops": 0}
            elif current is not None and re.fullmatch(r"\d+ \S+", text):
                current["flops"] += 1
                current.setdefault("names", []).append(text.split()[1])
            else:
                raise RuntimeError(f"{path}: cannot read '{text}'")
    for number, chain in chains.items():
        if chain["flops"] != chain["length"]:
            raise RuntimeError(f"chain {number} lists {chain['flops']} flops for length {chain['length']}")
        if (chain["in"], chain["out"]) != (f"cmd_data[{number}]", f"rsp_data[{number}]"):
            raise RuntimeError(f"chain {number} runs from {chain['in']} to {chain['out']}, "
                               "which the bench does not drive")
    if sorted(chains) != list(range(8)):
        raise RuntimeError(f"chains {sorted(chains)} where the bench drives 0 to 7")
    return chains


def cut_chain(netlist, flop, copy):
    """A copy of the netlist with that flop's scan input tied low."""
    with open(netlist) as handle:
        text = handle.read()
    plain = flop.replace("\\", "")
    start = text.find(f"\\{plain} ") if not re.fullmatch(r"\w+", plain) else text.find(f" {plain} (")
    end = text.find(";", start)
    cut = re.sub(r"\.SCD\([^)]*\)", ".SCD(1'b0)", text[start:end], count=1) if start >= 0 else ""
    if ".SCD(1'b0)" not in cut:
        raise RuntimeError(f"no scan input of {plain} in {netlist}")
    with open(copy, "w") as handle:
        handle.write(text[:start] + cut + text[end:])


def memory_liberty(netlist):
    """Liberty of each memory that the netlist instantiates: the platform's, else the kit's."""
    with open(netlist) as handle:
        masters = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", handle.read(), re.M)))
    files = []
    for master in masters:
        found = (glob.glob(f"{PLATFORM}/lib/{master}_typ_*.lib") or glob.glob(f"{SRAM_VIEWS}/lib/{master}_typ_*.lib"))
        if not found:
            raise RuntimeError(f"no Liberty for {master}")
        files.append(found[0])
    return files


def build(netlist, work, objects, threads):
    """The bench on the netlist, with cells from Liberty."""
    # Memories are empty shells, because no memory output reaches a scan
    # input in shift, and the unload compares only what is shifted in after
    # the capture.
    cells = os.path.join(work, "cells.v")
    memories = os.path.join(work, "memories.v")
    reads = "; ".join(f"read_liberty -ignore_miss_func {lib}" for lib in CELL_LIBERTY)
    run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {cells}"], os.path.join(work, "cells.log"),
        env={**os.environ, "TMPDIR": "/tmp"})
    reads = "; ".join(f"read_liberty -lib {lib}" for lib in memory_liberty(netlist))
    run(["yosys", "-q", "-p", f"{reads}; write_verilog -blackboxes -noattr {memories}"],
        os.path.join(work, "memories.log"), env={**os.environ, "TMPDIR": "/tmp"})

    # The Liberty leaves the clock gate without a function, so its own model stands in
    with open(cells) as handle:
        if re.search(r"^module sg13g2_slgcp_1\b", handle.read(), re.M):
            raise RuntimeError("the Liberty now models sg13g2_slgcp_1: drop the own model")

    run(["verilator", "--binary", "--timing", "-j", threads, "--x-initial", "unique",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_shift_tb", "--Mdir", objects,
         cells, memories, CLOCK_GATE_MODEL, netlist, *BENCH], os.path.join(work, "build.log"))


def run(command, log, **options):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, text=True, **options)
    if result.returncode:
        with open(log) as handle:
            print("".join(handle.readlines()[-20:]), end="")
        raise RuntimeError(f"{command[0]} failed, see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", default="build/place/scan_chains.txt")
    parser.add_argument("--work", default="build/signoff_work/scan_shift")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--cut", type=int, metavar="CHAIN",
                        help="bad input: tie low the scan input of the middle flop of this chain first")
    parser.add_argument("--pin-fault", choices=PIN_FAULTS,
                        help="bad input: break the test pins' protocol once, which the mode check must catch")
    parser.add_argument("--no-build", action="store_true", help="run the simulation already built in --work")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    chains = read_chains(args.chains)
    if args.cut is not None:
        names = chains[args.cut]["names"]
        netlist = os.path.join(args.work, "cut_chain.v")
        cut_chain(args.netlist, names[len(names) // 2], netlist)
        args.netlist = netlist

    objects = os.path.join(args.work, "obj")
    if not args.no_build:
        build(args.netlist, args.work, objects, args.threads)

    plusargs = [f"+length{number}={chain['length']}" for number, chain in sorted(chains.items())]
    if args.pin_fault:
        plusargs.append(f"+pin_fault={args.pin_fault}")
    result = subprocess.run([os.path.join(objects, "Vscan_shift_tb"), "+verilator+rand+reset+2",
                             f"+verilator+seed+{args.seed}", *plusargs], capture_output=True, text=True)
    with open(os.path.join(args.work, "run.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    print(result.stdout + result.stderr, end="")
    verdict = [line for line in result.stdout.splitlines() if line.startswith("SCAN SHIFT ")]
    if result.returncode or len(verdict) != 1 or not verdict[0].startswith("SCAN SHIFT PASS"):
        sys.exit(f"scan shift failed, see {args.work}/run.log")


if __name__ == "__main__":
    try:
        main()
    except (OSError, RuntimeError) as error:
        sys.exit(f"scan shift: {error}")
