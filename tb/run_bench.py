#!/usr/bin/env python3
"""Builds the testbench with Verilator and runs the runs that design.json lists, from the project's root.

With a simulator command after --, writes the file list FOLDER/files.f instead and runs that command for each
run, with the run's plusargs added. FOLDER is build/tb for design.json, build/eco/tb for eco/design.json and
build/tags128/tb for tags128/design.json, and the design file's own folder with tb added for one under build.
"""

import argparse
import json
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"

# Kit views of the clock-gate cell and of the design's memory macros, which signoff brings in on its own
KIT_CELLS = [
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
]


def sources(design):
    files = [KIT / name for name in KIT_CELLS]
    files += [KIT / "sg13g2_sram" / "verilog" / f"{macro}.v" for macro in design["macros"]]
    files += [ROOT / name for name in design["files"]]
    files += [ROOT / name for name in design["bench"]["files"]]
    files.append(ROOT / "tb" / "models" / "sg13g2_io_pads.v")
    return [str(name) for name in files]


def build(design, folder, threads):
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "-Wno-MODDUP", "-DFUNCTIONAL", "--top-module",
               design["bench"]["top"], "--Mdir", str(folder / "obj"), "-j", str(threads), "-o", "amasya_tb",
               *sources(design)]
    started = time.time()
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (folder / "build.log").write_text(done.stdout + done.stderr)
    if done.returncode:
        errors = [line for line in (done.stdout + done.stderr).splitlines() if line.startswith("%Error")]
        sys.exit("build failed:\n" + "\n".join(errors[:20]))
    print(f"built in {time.time() - started:.0f} s")
    return [str(folder / "obj" / "amasya_tb")]


def write_file_list(design, folder):
    (folder / "files.f").write_text("\n".join(["-DFUNCTIONAL", "--timescale 1ns/1ps", *sources(design)]) + "\n")


def run(command, plusargs, period, folder):
    name = plusargs.replace("+", "").replace(" ", ",")
    log = folder / f"run.{name}.log"
    started = time.time()
    done = subprocess.run([*command, *plusargs.split(), f"+period_ns={period}"], cwd=ROOT, capture_output=True,
                          text=True, timeout=600)
    seconds = time.time() - started
    log.write_text(done.stdout + done.stderr)
    lines = [line for line in done.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    verdict = "PASS" if lines and lines[-1] == "BENCH PASS" and done.returncode == 0 else "FAIL"
    figures = [line for line in lines if line.startswith("FIGURE")]
    return name, verdict, seconds, figures, [line for line in lines if line.startswith(("error", "BENCH FAIL"))][:6]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", nargs="*", help="runs whose names start with these words")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--plusargs", default="", help="added to every run, for a bad input such as +pin_fault=scan_en")
    parser.add_argument("--design", default="design.json",
                        help="eco/design.json for revision 1.1, tags128/design.json for revision 2.0")
    parser.add_argument("simulator", nargs=argparse.REMAINDER, help="-- and a simulator command that reads files.f")
    arguments = parser.parse_args()
    design = json.loads((ROOT / arguments.design).read_text())
    place = Path(arguments.design).parent
    folder = ROOT / (place if place.parts[:1] == ("build",) else "build" / place) / "tb"
    folder.mkdir(parents=True, exist_ok=True)
    simulator = arguments.simulator[1:] if arguments.simulator[:1] == ["--"] else arguments.simulator
    if simulator:
        write_file_list(design, folder)
        command = simulator
    elif arguments.no_build:
        command = [str(folder / "obj" / "amasya_tb")]
    else:
        command = build(design, folder, arguments.threads)
    period = design["clocks"][0]["period_ns"]
    runs = design["bench"]["plusargs"]
    if arguments.only:
        runs = [plusargs for plusargs in runs if any(plusargs.startswith(f"+test={word}") for word in arguments.only)]
    runs = [f"{plusargs} {arguments.plusargs}".strip() for plusargs in runs]
    total = 0.0
    failed = 0
    with ThreadPoolExecutor(arguments.threads) as pool:
        for name, verdict, seconds, figures, trouble in pool.map(lambda plusargs: run(command, plusargs, period, folder), runs):
            total += seconds
            failed += verdict != "PASS"
            print(f"{verdict}  {seconds:6.1f} s  {name}  {' '.join(figures)}")
            for line in trouble:
                print(f"      {line}")
    print(f"{len(runs) - failed} passed, {failed} failed, {total:.1f} s of runs")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
