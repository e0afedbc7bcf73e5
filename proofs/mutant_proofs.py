#!/usr/bin/env python3
"""Model checks of surviving mutants against the unmutated RTL."""

import argparse
import concurrent.futures
import json
import pathlib
import shutil
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
PROOFS = ROOT / "proofs"

# SymbiYosys calls ABC's PDR with -l, the anytime schedule, which gives each
# pass a time limit, so the search and its run time follow the machine's load.
# The second -l toggles it off again, and PDR then repeats itself exactly.
SBY_TEMPLATE = """[options]
mode prove
multiclock {multiclock}
timeout {timeout}

[engines]
abc pdr -l

[script]
{gold}
{gate}
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert {outputs}gold gate miter
{shared}read_verilog -sv -formal {environments}
{parameters}
hierarchy -top {environment}
proc
flatten
setundef -undriven -anyseq
opt_clean
"""

DESIGN_TEMPLATE = """read_verilog -sv -lib {box}
read_verilog -sv -formal {models}
read_slang --top {top} --single-unit --ignore-timing --ignore-assertions {files}
hierarchy -top {top}
proc
flatten
expose -evert {top}/t:sram_port
{observe}rename {top} {name}
design -stash {name}"""


def apply_edits(source_dir, edits, target_dir):
    """Copy the RTL and apply the mutant's edits, each of which must match once."""
    shutil.copytree(source_dir, target_dir)
    for edit in edits:
        path = target_dir / pathlib.Path(edit["file"]).name
        text = path.read_text()
        count = text.count(edit["find"])
        if count != 1:
            raise ValueError(f"{edit['file']}: the text to change is found {count} times")
        path.write_text(text.replace(edit["find"], edit["replace"]))


def design_script(name, top, rtl_dir, rtl_files, observe):
    files = [rtl_dir / pathlib.Path(f).name for f in rtl_files] + [PROOFS / "clusters.sv"]
    observe = "".join(f"expose {top}/w:{wire}\n" for wire in observe)
    return DESIGN_TEMPLATE.format(box=PROOFS / "sram_port_box.v", models=PROOFS / "kit_models.v",
                                  top=top, name=name, observe=observe,
                                  files=" ".join(str(f) for f in files))


def run_proof(proof, cluster, rtl_files, out_dir, timeout):
    work = out_dir / proof["name"]
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    apply_edits(ROOT / "rtl", proof["edit"], work / "rtl")

    shared = ""
    if cluster.get("shared"):
        files = " ".join(str(ROOT / f) for f in rtl_files)
        shared = (f"read_verilog -sv -lib {PROOFS / 'sram_port_box.v'}\n"
                  f"read_verilog -sv -formal {PROOFS / 'kit_models.v'}\n"
                  f"read_slang {' '.join('--top ' + top for top in cluster['shared'])} "
                  f"--single-unit --ignore-timing --ignore-assertions {files}\n")
    parameters = "".join(f"chparam -set {key} {value} {cluster['environment']}\n"
                         for key, value in cluster.get("parameters", {}).items())
    script = SBY_TEMPLATE.format(
        timeout=timeout,
        multiclock="off" if cluster.get("single_clock") else "on",
        outputs="-make_outputs " if cluster.get("observe") else "",
        gold=design_script("gold", cluster["top"], ROOT / "rtl", rtl_files, cluster.get("observe", [])),
        gate=design_script("gate", cluster["top"], work / "rtl", rtl_files, cluster.get("observe", [])),
        shared=shared,
        environments=PROOFS / "environments.sv",
        parameters=parameters.rstrip(),
        environment=cluster["environment"])
    (work / "proof.sby").write_text(script)

    log_path = work / "sby.log"
    with open(log_path, "w") as log:
        subprocess.run(["sby", "-f", "proof.sby"], cwd=work, stdout=log,
                       stderr=subprocess.STDOUT, timeout=timeout + 120)
    lines = log_path.read_text().splitlines()
    done = [line for line in lines if " DONE (" in line]
    status = done[-1].split("DONE (")[1].split(",")[0] if done else "ERROR"
    verdict = {"PASS": "equivalent", "FAIL": "different"}.get(status, "undecided")

    # A time limit inside PDR makes the verdict depend on the load
    engine_log = work / "proof" / "engine_0" / "logfile.txt"
    settings = [line for line in engine_log.read_text().splitlines()
                if line.startswith("VarMax =")] if engine_log.exists() else []
    excerpt = []
    if not settings or "TimeMax = 0." not in settings[0]:
        verdict = "undecided"
        excerpt.append(f"PDR settings not as required: {settings[0] if settings else 'none'}")
    excerpt += [line for line in lines
                if "engine_0:" in line and ("Property proved" in line or "failed assertion" in line
                                            or "Status returned" in line or "Output" in line)]
    excerpt += [line for line in lines if "summary:" in line and "Elapsed clock" in line] + done
    return verdict, excerpt


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/proofs", help="work folder")
    parser.add_argument("--only", nargs="*", help="names of the proofs to run")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each proof")
    args = parser.parse_args()

    table = tomllib.loads((PROOFS / "mutants.toml").read_text())
    clusters = {cluster["name"]: cluster for cluster in table["cluster"]}
    proofs = [p for p in table["proof"] if not args.only or p["name"] in args.only]
    rtl_files = json.loads((ROOT / "design.json").read_text())["files"]
    out_dir = (ROOT / args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_proof, p, clusters[p["cluster"]], rtl_files, out_dir,
                               args.timeout)
                    for p in proofs]
        results = [future.result() for future in futures]

    report = []
    failures = 0
    for proof, (verdict, excerpt) in zip(proofs, results):
        met = verdict == proof["expect"]
        failures += not met
        mutant = f"{proof['draw']} {proof['mutant']}" if "mutant" in proof else "control"
        report.append(f"{proof['name']} ({mutant}): {verdict}, expected {proof['expect']}: "
                      f"{'ok' if met else 'MISS'}")
        report.append(f"  {proof['change']}")
        report += [f"  | {line.strip()}" for line in excerpt]
    report.append(f"{len(proofs) - failures} of {len(proofs)} proofs as expected")
    (out_dir / "summary.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
