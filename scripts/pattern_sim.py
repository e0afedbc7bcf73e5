#!/usr/bin/env python3
"""Gate-level simulation of a STIL pattern set from the pads: expands the STIL, writes the simulator's file
list, runs the given command in the work folder and reads the verdict.

    pattern_sim.py --stil S --netlist N --work DIR [--flip | --faults F ...] -- SIMULATOR COMMAND
    (the command reads files.f in the folder it runs in)
"""

import argparse
import concurrent.futures
import json
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import stil  # noqa: E402

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
CELL_MODELS = [f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v", f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
               f"{KIT}/sg13g2_io/verilog/sg13g2_io.v"]
MEMORY_CORES = [f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "pattern_tb.sv")
VERDICT = re.compile(r"^PATTERN SIM (PASS|FAIL)\b")
STOPPED = re.compile(r"^PATTERN SIM FAIL: stopped in pattern (\d+)")


class SimError(Exception):
    pass


def file_list(netlist, vectors, folder, plusargs=()):
    with open(netlist) as handle:
        masters = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", handle.read(), re.M)))
    memories = [f"{KIT}/sg13g2_sram/verilog/{master}.v" for master in masters]
    files = [os.path.abspath(path) for path in CELL_MODELS + MEMORY_CORES + memories + [netlist, BENCH]]
    missing = [path for path in files + [vectors] if not os.path.exists(path)]
    if missing:
        raise SimError(f"missing {' '.join(missing)}")

    # Zero delays, as in the reset simulation: the bench's ideal edges would only trip the cells' checks
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "files.f"), "w") as handle:
        handle.write("-nospecify\n+notimingchecks\n" + "\n".join(files) + "\n")
        handle.write(f"+vectors={os.path.abspath(vectors)}\n" + "".join(f"{arg}\n" for arg in plusargs))


def simulate(command, folder, timeout):
    """Run the command in the folder; returns the verdict ('PASS' or 'FAIL') and the output."""
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() + (expired.stderr or b"").decode()
        output += f"\npattern sim: time-out after {timeout} s\n"
        code = None
    with open(os.path.join(folder, "run.log"), "w") as handle:
        handle.write(output)
    verdicts = [VERDICT.match(line).group(1) for line in output.splitlines() if VERDICT.match(line)]
    if code is None or len(verdicts) != 1 or (verdicts == ["PASS"] and code != 0):
        return "BROKEN", output
    return verdicts[0], output


# Bad input: one expected bit of the STIL flipped

def flip(stil_path, copy):
    """Flip the first plain L or H of the scan-out data in the fourth load_unload call, the unload of
    pattern 2 (the first capture of a stuck-at set), or in the last call of a shorter set."""
    with open(stil_path) as handle:
        lines = handle.read().split("\n")
    calls = [index for index, line in enumerate(lines)
             if re.match(r'\s*"(pattern \d+|unload)": Call "load_unload"', line)]
    if len(calls) < 2:
        raise SimError(f"{stil_path}: no unload to flip a bit in")
    start = calls[min(3, len(calls) - 1)]
    for index in range(start, len(lines)):
        match = re.match(r'(\s*"rsp_data\[\d\]" = )(.*);$', lines[index])
        if match:
            words = match.group(2).split(" ")
            for position, word in enumerate(words):
                if re.fullmatch(r"[LHX]+", word) and (position == 0 or not words[position - 1].startswith("\\r")) \
                        and re.search("[LH]", word):
                    letter = re.search("[LH]", word).start()
                    words[position] = word[:letter] + "HL"["LH".index(word[letter])] + word[letter + 1:]
                    lines[index] = match.group(1) + " ".join(words) + ";"
                    with open(copy, "w") as handle:
                        handle.write("\n".join(lines))
                    return
        if lines[index].strip() == "}":
            break
    raise SimError(f"{stil_path}: no plain L or H to flip near line {start + 1}")


def flipped_strobe(original, changed):
    """The one strobe where two vector files differ, as the bench names a mismatch."""
    with open(original) as first, open(changed) as second:
        header = []
        cycle = 0
        owner = None
        found = []
        for line, other in zip(first, second):
            if not line.startswith("v "):
                header.append(line.split())
                continue
            _, _, pattern, _, expected = line.split()
            if pattern != owner:
                owner, cycle = pattern, 0
            if line != other:
                new = other.split()[4]
                for pin, (old, letter) in enumerate(zip(expected, new)):
                    if old != letter:
                        found.append(f"pattern {pattern}, cycle {cycle} of it, {stil.BENCH_OUTPUTS[pin]} "
                                     f"expected {letter}")
            cycle += 1
    if len(found) != 1:
        raise SimError(f"the flipped STIL differs in {len(found)} strobes, not one")
    return found[0]


# Planted faults

def cell_outputs():
    """Output pins of each cell of the kit's models."""
    outputs = {}
    with open(CELL_MODELS[1]) as handle:
        text = handle.read()
    for name, body in re.findall(r"^module (\w+)\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S):
        outputs[name] = set(pin.strip() for group in re.findall(r"^\s*output\s+([^;]*);", body, re.M)
                            for pin in group.split(","))
    return outputs


def read_faults(path):
    """Collapsed faults; the members of each one's equivalence class ('= ID MODEL INSTANCE PIN') are read
    and checked, but only the representatives are planted."""
    faults = []
    ids = set()
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) == 5 and fields[0] == "=" and fields[2] in ("sa0", "sa1", "str", "stf"):
                if fields[1] not in ids:
                    raise SimError(f"{path}:{number}: equivalent of unknown fault {fields[1]}")
                continue
            if len(fields) != 8 or fields[1] not in ("sa0", "sa1", "str", "stf"):
                raise SimError(f"{path}:{number}: cannot read '{text}'")
            faults.append(dict(zip(("id", "model", "instance", "pin", "class", "pattern", "domain", "cell"), fields)))
            ids.add(fields[0])
    return faults


def choose(faults, kinds, count, seed, transition=False):
    """Detected faults by a fixed seed. Stuck-at: some of the chain test's and the reset's, some of each capture
    domain. Transition: some of each domain, slow to rise and slow to fall in turn. The rest are spread over the
    cell types."""
    models = ("str", "stf") if transition else ("sa0", "sa1")
    detected = [fault for fault in faults if fault["class"] == "DT" and fault["model"] in models
                and fault["pattern"] != "-"]
    generator = random.Random(seed)
    generator.shuffle(detected)
    chosen = []

    def take(candidates, number):
        for fault in [fault for fault in candidates if fault not in chosen][:number]:
            chosen.append(fault)

    if transition:
        for domain in stil.CLOCKS:
            for model in models * max(1, count // 10):
                take([fault for fault in detected if fault["domain"] == domain and fault["model"] == model
                      and kinds.get(int(fault["pattern"])) == "transition"], 1)
    else:
        take([fault for fault in detected if kinds.get(int(fault["pattern"])) == "chain"], 3)
        take([fault for fault in detected if kinds.get(int(fault["pattern"])) == "reset"], 3)
        for domain in stil.CLOCKS:
            take([fault for fault in detected if fault["domain"] == domain
                  and kinds.get(int(fault["pattern"])) == "stuck"], 4)
    cells = sorted({fault["cell"] for fault in detected})
    generator.shuffle(cells)
    while len(chosen) < count and len(chosen) < len(detected):
        used = {cell: sum(fault["cell"] == cell for fault in chosen) for cell in cells}
        for cell in sorted(cells, key=lambda cell: used[cell]):
            candidates = [fault for fault in detected if fault["cell"] == cell and fault not in chosen]
            if candidates:
                chosen.append(candidates[0])
                break
    return chosen[:count]


def late_site(fault, good, site, inert, declare_good):
    """Declarations and logic of a transition that reaches the site one capture edge late: from the launch
    edge to the capture edge of the fault's domain the site keeps its value from before the launch where the
    good value has made the fault's transition. The value is latched while the clock is low, so that the
    launch edge's own changes are never sampled. inert leaves the delay out, for the bad input."""
    clock = fault["domain"]
    if clock not in stil.CLOCKS:
        raise SimError(f"fault {fault['id']}: domain {clock} is no capture clock")
    late = "1'b0" if inert else "planted_armed"
    if fault["model"] == "str":
        value = f"{good} & ~({late} & ~planted_late)"
    else:
        value = f"{good} | ({late} & planted_late)"
    declarations = ((f"\n wire {good};" if declare_good else "") + f"\n wire {site};\n reg planted_before;\n"
                    f" reg planted_late;\n reg planted_armed = 1'b0;")
    logic = (f" always @* if (!{clock}) planted_before = {good};\n"
             f" always @(posedge {clock}) begin\n"
             f"  planted_late <= planted_before;\n"
             f"  planted_armed <= !scan_en && !planted_armed;\n"
             f" end\n"
             f" assign {site} = {value};\n")
    return declarations, logic


def plant(netlist_text, fault, outputs, copy, inert=False):
    """The netlist with the fault's pin tied to its stuck value, or for a transition fault with the pin behind
    the late transition of late_site."""
    transition = fault["model"] in ("str", "stf")
    value = "planted_site" if transition else "1'b0" if fault["model"] == "sa0" else "1'b1"
    name = re.escape(fault["instance"])
    match = re.search(rf"^\s*(\w+)\s+(?:\\{name}\s|{name}\s*\()", netlist_text, re.M)
    if not match:
        raise SimError(f"fault {fault['id']}: no instance {fault['instance']}")
    end = netlist_text.index(");", match.end())
    cell = netlist_text[match.start():end]
    pin = re.search(rf"\.{fault['pin']}\(([^()]*)\)", cell)
    if match.group(1) not in outputs:
        raise SimError(f"fault {fault['id']}: no model of cell {match.group(1)}")
    extra = ""
    good = None
    if fault["pin"] in outputs[match.group(1)]:
        if not pin or not pin.group(1).strip():
            raise SimError(f"fault {fault['id']}: output {fault['pin']} of {fault['instance']} drives nothing")
        good = "planted_good"
        cell = cell[:pin.start()] + f".{fault['pin']}({good if transition else ''})" + cell[pin.end():]
        extra = f" assign {pin.group(1).strip()} = {value};\n"
    elif pin:
        good = f"{pin.group(1).strip()} "
        cell = cell[:pin.start()] + f".{fault['pin']}({value})" + cell[pin.end():]
    else:
        raise SimError(f"fault {fault['id']}: no pin {fault['pin']} on {fault['instance']}")
    text = netlist_text[:match.start()] + cell + netlist_text[end:]
    if transition:
        declarations, logic = late_site(fault, good, "planted_site", inert, good == "planted_good")
        header = text.index(");", text.index("module ")) + 2
        text = text[:header] + declarations + text[header:]
        extra += logic
    tail = text.rindex("endmodule")
    with open(copy, "w") as handle:
        handle.write(text[:tail] + extra + text[tail:])


def run_faults(args, command, expansion, vectors):
    with open(args.patterns) as handle:
        kinds = {entry["pattern"]: entry["kind"] for entry in map(json.loads, list(handle)[1:])}
    faults = read_faults(args.faults)
    chosen = choose(faults, kinds, args.count, args.seed, args.transition)
    if len(chosen) < args.count:
        raise SimError(f"only {len(chosen)} detected {'transition' if args.transition else 'stuck-at'} faults "
                       f"to plant, {args.count} asked")
    outputs = cell_outputs()
    with open(args.netlist) as handle:
        netlist_text = handle.read()

    def one(fault):
        folder = os.path.join(args.work, f"fault_{fault['id']}")
        os.makedirs(folder, exist_ok=True)
        copy = os.path.join(folder, "netlist.v")
        plant(netlist_text, fault, outputs, copy, args.inert)
        window = vectors
        if args.window >= 0:
            window = os.path.join(folder, "vectors.txt")
            last = int(fault["pattern"])
            stil.vector_file(expansion, window, max(0, last - args.window), last)
        file_list(copy, window, folder, ["+stop=1", "+report=1"])
        verdict, output = simulate(command, folder, args.timeout)
        stopped = [STOPPED.match(line) for line in output.splitlines() if STOPPED.match(line)]
        first = [line for line in output.splitlines() if line.startswith("mismatch: ")]
        if verdict == "FAIL" and stopped:
            # A first mismatch after the ATPG's pattern does not confirm its claim
            pattern = int(stopped[0].group(1))
            if pattern > int(fault["pattern"]):
                return fault, "LATE", pattern, first[0] if first else ""
            os.remove(copy)
            if window != vectors:
                os.remove(window)
            return fault, "caught", pattern, first[0] if first else ""
        return fault, "PASSED" if verdict == "PASS" else verdict, None, ""

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(one, chosen))

    lines = ["id model instance pin cell domain atpg_pattern result failed_at first_mismatch"]
    missed = 0
    for fault, result, pattern, first in results:
        kind = kinds.get(int(fault["pattern"]), "?")
        missed += result != "caught"
        lines.append(f"{fault['id']} {fault['model']} {fault['instance']} {fault['pin']} {fault['cell']} "
                     f"{fault['domain']} {fault['pattern']}({kind}) {result} "
                     f"{pattern if pattern is not None else '-'} {first or '-'}")
    later = sum(1 for _, result, _, _ in results if result == "LATE")
    report = os.path.join(args.work, "planted.txt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    scope = "each run over the whole set" if args.window < 0 else \
        f"each run from the load of the ATPG's pattern less {args.window}"
    print(f"PLANTED FAULTS {'PASS' if missed == 0 else 'FAIL'}: {len(results) - missed} of {len(results)} caught, "
          f"{later} later than the ATPG's pattern, seed {args.seed}, {scope}")
    return missed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--stil", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one simulation")
    parser.add_argument("--flip", action="store_true", help="bad input: one expected bit of the STIL flipped")
    parser.add_argument("--stop", type=int, default=0, help="end the run after this many mismatches")
    parser.add_argument("--parts", type=int, default=1, help="split the set into this many runs side by side")
    parser.add_argument("--faults", help="faults.txt: plant detected faults, one netlist copy each")
    parser.add_argument("--patterns", help="patterns.jsonl of the faults, for the kind of each pattern")
    parser.add_argument("--count", type=int, default=30)
    parser.add_argument("--transition", action="store_true", help="plant detected transition faults")
    parser.add_argument("--inert", action="store_true",
                        help="bad input: transition faults planted without their delay, which no pattern can see")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--window", type=int, default=-1,
                        help="simulate each planted fault from this many patterns before the ATPG's detecting "
                             "pattern to its unload (default: the whole set)")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("pattern sim: no simulator command")
    if args.faults and not args.patterns:
        sys.exit("pattern sim: --faults needs --patterns")
    os.makedirs(args.work, exist_ok=True)

    try:
        vectors = os.path.join(args.work, "vectors.txt")
        expansion = stil.expand(args.stil, vectors)
        if args.faults:
            sys.exit(0 if run_faults(args, command, expansion, vectors) else "planted faults: some were not caught")
        if args.flip:
            copy = os.path.join(args.work, "flipped.stil")
            flip(args.stil, copy)
            original, vectors = vectors, os.path.join(args.work, "flipped_vectors.txt")
            stil.expand(copy, vectors)
            print(f"flipped: {flipped_strobe(original, vectors)}")
        if args.parts > 1:
            sys.exit(0 if run_parts(args, command, expansion) else "pattern sim failed in some part")
        folder = os.path.join(args.work, "run")
        file_list(args.netlist, vectors, folder, [f"+stop={args.stop}"] if args.stop else [])
        verdict, output = simulate(command, folder, args.timeout)
    except (OSError, SimError, stil.StilError) as error:
        sys.exit(f"pattern sim: {error}")
    print("\n".join(line for line in output.splitlines() if not line.startswith("- ")))
    if verdict != "PASS":
        sys.exit(f"pattern sim failed ({verdict.lower()}), see {folder}/run.log")


def run_parts(args, command, expansion):
    """The set in consecutive parts side by side. Each part loads its first pattern itself and masks the
    unload of the pattern before, which the part before compares, so every strobe is compared once."""
    count = len(expansion.labels)
    bounds = [round(count * part / args.parts) for part in range(args.parts + 1)]

    def one(part):
        folder = os.path.join(args.work, f"part_{part}")
        os.makedirs(folder, exist_ok=True)
        vectors = os.path.join(folder, "vectors.txt")
        stil.vector_file(expansion, vectors, bounds[part], bounds[part + 1] - 1)
        file_list(args.netlist, vectors, folder, [f"+stop={args.stop}"] if args.stop else [])
        verdict, output = simulate(command, folder, args.timeout)
        lines = [line for line in output.splitlines() if line.startswith(("mismatch: ", "PATTERN SIM "))]
        strobes = re.search(r"(\d+) strobes compared", lines[-1]) if lines else None
        return part, verdict, int(strobes.group(1)) if strobes else 0, lines

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.parts) as pool:
        results = list(pool.map(one, range(args.parts)))
    compared = 0
    for part, verdict, strobes, lines in results:
        compared += strobes
        print(f"part {part}, patterns {bounds[part]} to {bounds[part + 1] - 1}: {verdict}")
        print("\n".join(f"  {line}" for line in lines))
    failed = [part for part, verdict, _, _ in results if verdict != "PASS"]
    if failed:
        print(f"PATTERN SIM FAIL: {count} patterns in {args.parts} parts, {compared} strobes compared, "
              f"parts {' '.join(map(str, failed))} failed")
        return False
    print(f"PATTERN SIM PASS: {count} patterns in {args.parts} parts, {compared} strobes compared, 0 mismatches")
    return True


if __name__ == "__main__":
    main()
