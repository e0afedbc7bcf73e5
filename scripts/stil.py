#!/usr/bin/env python3
"""STIL of a scan pattern set (write), and its expansion into the pattern bench's cycle file (expand)."""

import argparse
import hashlib
import json
import re
import sys

# Bench pad order: clocks and test pins, then the forced inputs; the strobed outputs, then rsp_clk
CLOCKS = ["clk", "cmd_clk", "spi_sclk"]
CONTROL = ["rst_n", "test_mode", "scan_en", "mbist_en"]
FORCED = [f"cmd_data[{bit}]" for bit in range(32)] + ["cmd_valid", "cmd_first", "spi_cs_n", "spi_mosi"]
STROBED = [f"rsp_data[{bit}]" for bit in range(16)] + ["rsp_valid", "rsp_first", "cmd_ready", "spi_miso"]
BENCH_INPUTS = CLOCKS + CONTROL + FORCED
BENCH_OUTPUTS = STROBED + ["rsp_clk"]
CHAINS = 8
SCAN_IN = FORCED[:CHAINS]
SCAN_OUT = STROBED[:CHAINS]
FUNCTIONAL_OUT = STROBED[CHAINS:]
HELD = {"test_mode": 1, "mbist_en": 0, "rst_n": 1}


class StilError(Exception):
    pass


# Writer

def read_pinout(path):
    """Signal pads of the pinout table in pad order, each with its direction."""
    with open(path) as handle:
        text = handle.read()
    rows = re.findall(r"^   \* - (\d+)\n((?:     - .*\n?)+)", text, re.M)
    pads = []
    for number, body in rows:
        fields = [field[len("     - "):].strip() for field in body.splitlines()]
        signal = re.fullmatch(r"``(\S+)``", fields[3])
        if signal and fields[4] in ("in", "out"):
            pads.append((signal.group(1), "In" if fields[4] == "in" else "Out"))
    if not pads:
        raise StilError(f"{path}: no signal pads found")
    names = sorted(name for name, _ in pads)
    if names != sorted(BENCH_INPUTS + BENCH_OUTPUTS):
        raise StilError(f"{path}: signal pads differ from the test program's pins")
    for name, direction in pads:
        if (direction == "In") != (name in BENCH_INPUTS):
            raise StilError(f"{path}: {name} has direction {direction}")
    return pads


def read_patterns(path):
    with open(path) as handle:
        lines = [json.loads(line) for line in handle if line.strip()]
    if not lines or lines[0].get("format") != "amasya-patterns 1":
        raise StilError(f"{path}: not an amasya-patterns 1 file")
    header, patterns = lines[0], lines[1:]
    if header["inputs"] != FORCED or header["outputs"] != STROBED:
        raise StilError(f"{path}: forced inputs or strobed outputs differ from the test program")
    if header["held"] != HELD or header["clocks"] != CLOCKS:
        raise StilError(f"{path}: held pins or clocks differ from the test program")
    chains = sorted(header["chains"], key=lambda chain: chain["number"])
    if [(chain["number"], chain["in"], chain["out"]) for chain in chains] != \
            [(number, SCAN_IN[number], SCAN_OUT[number]) for number in range(CHAINS)]:
        raise StilError(f"{path}: chains differ from cmd_data[n] to rsp_data[n], n = 0 to 7")
    lengths = [chain["length"] for chain in chains]
    for pattern in patterns:
        check_pattern(pattern, header["model"], lengths)
    if [pattern["pattern"] for pattern in patterns] != list(range(len(patterns))):
        raise StilError(f"{path}: patterns are not numbered 0, 1, 2, ... in order")
    return header, chains, patterns


def check_pattern(pattern, model, lengths):
    number = pattern.get("pattern")
    kinds = {"stuck-at": ("chain", "reset", "stuck"), "transition": ("chain", "reset", "transition")}[model]
    if pattern["kind"] not in kinds:
        raise StilError(f"pattern {number}: kind {pattern['kind']} in a {model} set")
    captured = pattern["kind"] in ("stuck", "transition")
    if captured != (pattern["domain"] in CLOCKS) or (not captured and pattern["domain"] is not None):
        raise StilError(f"pattern {number}: domain {pattern['domain']} for kind {pattern['kind']}")
    for key, alphabet in (("load", "01"), ("unload", "01X")):
        strings = pattern[key]
        if len(strings) != CHAINS or any(len(string) != length or set(string) - set(alphabet)
                                         for string, length in zip(strings, lengths)):
            raise StilError(f"pattern {number}: {key} does not fit the chains")
    if (pattern["pi"] is None) == captured or (pattern["po"] is None) == (pattern["kind"] == "stuck"):
        raise StilError(f"pattern {number}: pi or po given where the kind has none, or missing")
    if captured and (len(pattern["pi"]) != len(FORCED) or set(pattern["pi"]) - set("01")):
        raise StilError(f"pattern {number}: pi is not {len(FORCED)} bits")
    if pattern["po"] is not None and (len(pattern["po"]) != len(STROBED) or set(pattern["po"]) - set("01X")):
        raise StilError(f"pattern {number}: po is not {len(STROBED)} values")
    if pattern["kind"] == "chain" and pattern["unload"] != pattern["load"]:
        raise StilError(f"pattern {number}: a chain test must unload what it loads")


def quoted(names):
    return " + ".join(f'"{name}"' for name in names)


def data(values):
    """WFC string with runs of eight or more written as repeats."""
    words = []
    for match in re.finditer(r"(.)\1{7,}|(?:(.)(?!\2{7}))+", values):
        run = match.group(0)
        words.append(f"\\r{len(run)} {run[0]}" if match.group(1) else run)
    return " ".join(words)


def shift_data(load, unload, shift):
    """A chain's scan-in and expected scan-out in shift order, padded at the head and masked at the tail."""
    scan_in = "0" * (shift - len(load)) + load[::-1]
    expected = unload[::-1].translate(str.maketrans("01", "LH")) + "X" * (shift - len(unload))
    return scan_in, expected


def stil_text(header, chains, patterns, pads, source):
    model = header["model"]
    shift = max(chain["length"] for chain in chains)
    name = "stuck_at" if model == "stuck-at" else "transition"
    inputs = [pad for pad, direction in pads if direction == "In"]
    outputs = [pad for pad, direction in pads if direction == "Out"]
    lines = [
        "STIL 1.0;",
        "",
        f"// Generated by scripts/stil.py from {source}, {model} patterns of revision {header['revision']}.",
        f"// Netlist {header['netlist']}, sha256 {header['netlist_sha256']}.",
        "",
        "Header {",
        f'  Title "amasya_chip {model} scan patterns, revision {header["revision"]}";',
        f'  Source "{source}";',
        f"  Ann {{* generated by scripts/stil.py; netlist sha256 {header['netlist_sha256']} *}}",
        "}",
        "",
        "Signals {",
    ]
    for pad, direction in pads:
        role = " { ScanIn; }" if pad in SCAN_IN else " { ScanOut; }" if pad in SCAN_OUT else ";"
        lines.append(f'  "{pad}" {direction}{role}')
    lines += ["}", "", "SignalGroups {"]
    groups = [("all_inputs", inputs), ("all_outputs", outputs), ("scan_in", SCAN_IN), ("scan_out", SCAN_OUT),
              ("forced", FORCED), ("strobed", STROBED), ("clocks", CLOCKS), ("control", CONTROL),
              ("functional_out", FUNCTIONAL_OUT)]
    lines += [f"  \"{group}\" = '{quoted(members)}';" for group, members in groups]
    lines += ["}", "", "ScanStructures {"]
    for chain in chains:
        lines.append(f'  ScanChain "chain_{chain["number"]}" {{ ScanLength {chain["length"]}; '
                     f'ScanIn "{chain["in"]}"; ScanOut "{chain["out"]}"; ScanMasterClock "{chain["clock"]}"; }}')
    lines += ["}", ""]
    lines += timing_text(capture_period(header))
    lines += ["", f'PatternBurst "{name}_burst" {{', f'  PatList {{ "{name}"; }}', "}", "",
              "PatternExec {", f'  PatternBurst "{name}_burst";', "}", ""]
    lines += procedure_text(model)
    lines += ["", f'Pattern "{name}" {{', '  W "post";', '  Macro "test_setup";']
    unload = ["X" * chain["length"] for chain in chains]
    for pattern in patterns + [None]:
        load = pattern["load"] if pattern else ["0" * chain["length"] for chain in chains]
        label = f"pattern {pattern['pattern']}" if pattern else "unload"
        if pattern:
            lines.append(f"  Ann {{* pattern {pattern['pattern']}: {pattern['kind']}"
                         f"{', ' + pattern['domain'] if pattern['domain'] else ''} *}}")
        lines.append(f'  "{label}": Call "load_unload" {{')
        scan = [shift_data(load[number], unload[number], shift) for number in range(CHAINS)]
        lines += [f'    "{SCAN_IN[number]}" = {data(scan[number][0])};' for number in range(CHAINS)]
        lines += [f'    "{SCAN_OUT[number]}" = {data(scan[number][1])};' for number in range(CHAINS)]
        lines.append("  }")
        if pattern is None:
            break
        unload = pattern["unload"]
        if pattern["kind"] == "reset":
            lines.append('  Call "reset";')
        elif pattern["kind"] in ("stuck", "transition"):
            procedure = f"{'capture' if model == 'stuck-at' else 'launch_capture'}_{pattern['domain']}"
            lines.append(f'  Call "{procedure}" {{')
            lines.append(f'    "forced" = {pattern["pi"]};')
            if pattern["po"] is not None:
                lines.append(f'    "strobed" = {pattern["po"].translate(str.maketrans("01", "LH"))};')
            lines.append("  }")
    lines += ["}", ""]
    return "\n".join(lines)


def capture_period(header):
    """The pattern set's capture period of clk and cmd_clk in ps, from the ATPG's header."""
    if "capture_period_ns" not in header:
        raise StilError("the pattern file gives no capture period")
    period = header["capture_period_ns"] * 1000
    if abs(period - round(period)) > 1e-6 or not 4000 < period <= 40000:
        raise StilError(f"capture period {header['capture_period_ns']} ns is not a whole number of ps "
                        "between 4 and 40 ns")
    return round(period)


def timing_text(capture):
    # (clock pulse rise and fall, scan-out strobe, other-output strobe, rsp_clk strobe) per table, in ns
    # clk and cmd_clk capture at the set's period, high from 2 ns for half of it rounded up to the ps
    # spi_sclk captures at its own functional period of 40 ns
    tables = [("shift", 40, (16, 32), 12, None, 26), ("pre", 40, None, 36, 36, 36),
              ("capture", capture / 1000, (2, (2000 + (capture + 1) // 2) / 1000), None, None, None),
              ("capture_spi", 40, (2, 22), None, None, None),
              ("post", 40, None, None, None, None), ("reset", 40, None, None, None, None)]
    lines = ["Timing {"]
    for name, period, pulse, scan_strobe, functional_strobe, clock_strobe in tables:
        lines += [f'  WaveformTable "{name}" {{', f"    Period '{period:g}ns';", "    Waveforms {",
                  "      \"control\" { 01 { '0ns' D/U; } }", "      \"forced\" { 01 { '0ns' D/U; } }"]
        if pulse:
            lines.append(f"      \"clocks\" {{ 0 {{ '0ns' D; }} P {{ '0ns' D; '{pulse[0]:g}ns' U; '{pulse[1]:g}ns' D; }} }}")
        else:
            lines.append("      \"clocks\" { 0 { '0ns' D; } }")
        for group, strobe in (("scan_out", scan_strobe), ("functional_out", functional_strobe),
                              ("rsp_clk", clock_strobe)):
            if strobe is None:
                lines.append(f"      \"{group}\" {{ X {{ '0ns' X; }} }}")
            else:
                lines.append(f"      \"{group}\" {{ LHX {{ '0ns' X; '{strobe}ns' L/H/X; }} }}")
        lines += ["    }", "  }"]
    lines.append("}")
    return lines


def procedure_text(model):
    scan_in = "".join(f' "{pad}" = #;' for pad in SCAN_IN)
    scan_out = "".join(f' "{pad}" = #;' for pad in SCAN_OUT)
    lines = [
        "Procedures {",
        '  "load_unload" {',
        '    W "shift";',
        "    Shift { V { \"control\" = 1110; \"clocks\" = PPP; \"functional_out\" = \\r12 X; \"rsp_clk\" = H;",
        f"               {scan_in.strip()}",
        f"               {scan_out.strip()} }} }}",
        "  }",
    ]
    for domain in CLOCKS:
        pulse = "".join("P" if clock == domain else "0" for clock in CLOCKS)
        if model == "stuck-at":
            lines += [f'  "capture_{domain}" {{', '    W "pre";',
                      "    V { \"control\" = 1100; \"clocks\" = 000; \"forced\" = \\r36 #; \"strobed\" = \\r20 #; "
                      "\"rsp_clk\" = L; }"]
            captures = 1
        else:
            lines += [f'  "launch_capture_{domain}" {{', '    W "pre";',
                      "    V { \"control\" = 1100; \"clocks\" = 000; \"forced\" = \\r36 #; \"strobed\" = \\r20 X; "
                      "\"rsp_clk\" = L; }"]
            captures = 2
        table = "capture_spi" if domain == "spi_sclk" else "capture"
        lines += [f'    W "{table}";'] + [f'    V {{ "clocks" = {pulse}; "all_outputs" = \\r21 X; }}'] * captures
        lines += ['    W "post";', '    V { "control" = 1110; "clocks" = 000; }', "  }"]
    lines += [
        '  "reset" {',
        '    W "reset";',
        '    V { "control" = 0100; "clocks" = 000; "all_outputs" = \\r21 X; }',
        '    V { "control" = 1100; }',
        "  }",
        "}",
        "",
        "MacroDefs {",
        '  "test_setup" {',
        '    W "post";',
        '    V { "control" = 1110; "clocks" = 000; "forced" = \\r36 0; "all_outputs" = \\r21 X; }',
        "  }",
        "}",
    ]
    return lines


def write(args):
    header, chains, patterns = read_patterns(args.patterns)
    if args.netlist:
        with open(args.netlist, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        if digest != header["netlist_sha256"]:
            raise StilError(f"{args.patterns} was made for netlist sha256 {header['netlist_sha256']}, "
                            f"{args.netlist} has {digest}")
    if args.chains:
        with open(args.chains) as handle:
            listed = re.findall(r"^chain (\d+) clock (\S+) in (\S+) out (\S+) length (\d+)$", handle.read(), re.M)
        if sorted((int(number), clock, scan_in, scan_out, int(length))
                  for number, clock, scan_in, scan_out, length in listed) != \
                [(chain["number"], chain["clock"], chain["in"], chain["out"], chain["length"]) for chain in chains]:
            raise StilError(f"the chains of {args.patterns} differ from those of {args.chains}")
    if args.revision and args.revision != header["revision"]:
        raise StilError(f"{args.patterns} is revision {header['revision']}, not {args.revision}")
    text = stil_text(header, chains, patterns, read_pinout(args.pinout), args.patterns)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{args.out}: {len(patterns)} {header['model']} patterns of revision {header['revision']}")


# Reader

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*)
  | (?P<annotation>\{\*.*?\*\})
  | (?P<string>"[^"\n]*")
  | (?P<expression>'[^'\n]*')
  | (?P<repeat>\\r\d+)
  | (?P<word>[A-Za-z0-9_.\[\]]+)
  | (?P<symbol>[{};=:/#%])
""", re.X | re.S)


class Node:
    """A statement: its words, and the statements of its block if it has one."""

    def __init__(self, words, line, block=None):
        self.words = words
        self.line = line
        self.block = block

    def fail(self, message):
        raise StilError(f"line {self.line}: {message}")


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise StilError(f"line {line}: cannot read {text[position:position + 20]!r}")
        if match.lastgroup != "space":
            tokens.append((match.lastgroup, match.group(0), line))
        line += match.group(0).count("\n")
        position = match.end()
    return tokens


def parse_block(tokens, index, closing):
    """Statements up to the closing brace (or the end); returns them and the index after it."""
    statements = []
    words = []
    while index < len(tokens):
        kind, value, line = tokens[index]
        index += 1
        if value == "}" and kind == "symbol":
            if words:
                raise StilError(f"line {line}: statement '{' '.join(words)}' without ';'")
            if not closing:
                raise StilError(f"line {line}: unmatched '}}'")
            return statements, index
        if value == "{" and kind == "symbol":
            block, index = parse_block(tokens, index, True)
            statements.append(Node(words, line, block))
            words = []
        elif value == ";" and kind == "symbol":
            statements.append(Node(words, line))
            words = []
        elif kind == "annotation":
            if words != ["Ann"]:
                raise StilError(f"line {line}: annotation without 'Ann'")
            statements.append(Node(["Ann", value], line))
            words = []
        else:
            words.append(value)
    if closing or words:
        raise StilError("unexpected end of file")
    return statements, index


def unquote(word, node):
    if word.startswith('"') and word.endswith('"'):
        return word[1:-1]
    if re.fullmatch(r"[A-Za-z_]\w*", word):
        return word
    node.fail(f"expected a name, found {word}")


def nanoseconds_to_ps(expression, node):
    match = re.fullmatch(r"'\s*(\d+(?:\.\d+)?)\s*(ns|ps)\s*'", expression)
    if not match:
        node.fail(f"time {expression} is not a plain ns or ps value")
    value = float(match.group(1)) * (1000 if match.group(2) == "ns" else 1)
    if value != int(value):
        node.fail(f"time {expression} is not a whole number of ps")
    return int(value)


class Stil:
    def __init__(self, text):
        self.signals = {}
        self.groups = {}
        self.tables = {}
        self.procedures = {}
        self.macros = {}
        self.patterns = {}
        self.chains = {}
        self.bursts = {}
        self.execute = None
        statements, _ = parse_block(tokenize(text), 0, False)
        if not statements or statements[0].words != ["STIL", "1.0"] or statements[0].block is not None:
            raise StilError("the file does not begin with 'STIL 1.0;'")
        for node in statements[1:]:
            self.top(node)
        if self.execute is None:
            raise StilError("no PatternExec")

    def top(self, node):
        keyword = node.words[0] if node.words else ""
        if keyword == "Ann":
            return
        if node.block is None:
            node.fail(f"unexpected top-level statement '{' '.join(node.words)}'")
        handlers = {"Header": self.header, "Signals": self.read_signals, "SignalGroups": self.read_groups,
                    "ScanStructures": self.read_scan, "Timing": self.read_timing, "PatternBurst": self.read_burst,
                    "PatternExec": self.read_exec, "Procedures": self.read_procedures,
                    "MacroDefs": self.read_macros, "Pattern": self.read_pattern}
        if keyword not in handlers:
            node.fail(f"block {keyword} is not understood")
        handlers[keyword](node)

    def header(self, node):
        for statement in node.block:
            if statement.words[0] not in ("Title", "Source", "Date", "Ann") or statement.block is not None:
                statement.fail(f"header statement {statement.words[0]} is not understood")

    def read_signals(self, node):
        for statement in node.block:
            if len(statement.words) != 2 or statement.words[1] not in ("In", "Out"):
                statement.fail("expected '\"name\" In' or '\"name\" Out'")
            name = unquote(statement.words[0], statement)
            for attribute in statement.block or []:
                if attribute.words not in (["ScanIn"], ["ScanOut"]) or attribute.block is not None:
                    attribute.fail(f"signal attribute {' '.join(attribute.words)} is not understood")
            if name in self.signals:
                statement.fail(f"signal {name} given twice")
            self.signals[name] = statement.words[1]

    def read_groups(self, node):
        for statement in node.block:
            words = statement.words
            if len(words) != 3 or words[1] != "=" or not words[2].startswith("'") or statement.block is not None:
                statement.fail("expected 'name = '\"signal\" + ...';'")
            name = unquote(words[0], statement)
            members = [member.strip() for member in words[2][1:-1].split("+")]
            names = [unquote(member, statement) for member in members]
            unknown = [member for member in names if member not in self.signals]
            if unknown:
                statement.fail(f"group {name} holds unknown signals {unknown}")
            if name in self.groups or name in self.signals:
                statement.fail(f"group {name} given twice or named as a signal")
            self.groups[name] = names

    def read_scan(self, node):
        for statement in node.block:
            if len(statement.words) != 2 or statement.words[0] != "ScanChain" or statement.block is None:
                statement.fail("expected 'ScanChain \"name\" { ... }'")
            chain = {}
            for item in statement.block:
                if len(item.words) != 2 or item.words[0] not in ("ScanLength", "ScanIn", "ScanOut",
                                                                  "ScanMasterClock"):
                    item.fail(f"scan chain statement {' '.join(item.words)} is not understood")
                chain[item.words[0]] = item.words[1] if item.words[0] == "ScanLength" else \
                    unquote(item.words[1], item)
            if set(chain) != {"ScanLength", "ScanIn", "ScanOut", "ScanMasterClock"} or \
                    not chain["ScanLength"].isdigit() or self.signals.get(chain["ScanIn"]) != "In" or \
                    self.signals.get(chain["ScanOut"]) != "Out" or self.signals.get(chain["ScanMasterClock"]) != "In":
                statement.fail("scan chain without a length, or with pins that are not its signals")
            self.chains[unquote(statement.words[1], statement)] = chain

    def sigref(self, word, node):
        name = unquote(word, node)
        if name in self.groups:
            return self.groups[name]
        if name in self.signals:
            return [name]
        node.fail(f"unknown signal or group {name}")

    def read_timing(self, node):
        for table in node.block:
            if len(table.words) != 2 or table.words[0] != "WaveformTable" or table.block is None:
                table.fail("expected 'WaveformTable \"name\" { ... }'")
            name = unquote(table.words[1], table)
            period = None
            waveforms = {}
            for item in table.block:
                if item.words[:1] == ["Period"] and len(item.words) == 2 and item.block is None:
                    period = nanoseconds_to_ps(item.words[1], item)
                elif item.words == ["Waveforms"] and item.block is not None:
                    self.read_waveforms(item, waveforms)
                else:
                    item.fail(f"table statement {' '.join(item.words)} is not understood")
            if period is None:
                table.fail(f"table {name} has no period")
            self.tables[name] = {"period": period, "waveforms": waveforms}

    def read_waveforms(self, node, waveforms):
        for entry in node.block:
            if len(entry.words) != 1 or entry.block is None:
                entry.fail("expected 'signal { WFC { events } }'")
            for signal in self.sigref(entry.words[0], entry):
                for definition in entry.block:
                    if len(definition.words) != 1 or definition.block is None:
                        definition.fail("expected 'WFC { events }'")
                    codes = definition.words[0]
                    events = [[] for _ in codes]
                    for event in definition.block:
                        if event.block is not None or len(event.words) < 2:
                            event.fail("expected \"'time' event;\"")
                        time = nanoseconds_to_ps(event.words[0], event)
                        marks = event.words[1:]
                        if marks[1::2] != ["/"] * (len(marks) // 2) or len(marks) % 2 == 0 and marks:
                            event.fail("events must be separated by '/'")
                        marks = marks[0::2]
                        if len(marks) not in (1, len(codes)) or set(marks) - set("DUNLHXZT"):
                            event.fail(f"events {'/'.join(marks)} do not fit the codes {codes}")
                        for index in range(len(codes)):
                            events[index].append((time, marks[0] if len(marks) == 1 else marks[index]))
                    for code, sequence in zip(codes, events):
                        if (signal, code) in waveforms:
                            definition.fail(f"code {code} of {signal} defined twice")
                        waveforms[(signal, code)] = sequence

    def read_burst(self, node):
        if len(node.words) != 2 or len(node.block) != 1 or node.block[0].words != ["PatList"]:
            node.fail("expected 'PatternBurst \"name\" { PatList { ... } }'")
        names = []
        for item in node.block[0].block:
            if len(item.words) != 1 or item.block is not None:
                item.fail("expected a pattern name")
            names.append(unquote(item.words[0], item))
        self.bursts[unquote(node.words[1], node)] = names

    def read_exec(self, node):
        if len(node.words) != 1 or len(node.block) != 1 or node.block[0].words[:1] != ["PatternBurst"] \
                or len(node.block[0].words) != 2:
            node.fail("expected 'PatternExec { PatternBurst \"name\"; }'")
        self.execute = (unquote(node.block[0].words[1], node), node)

    def named_blocks(self, node, into):
        for item in node.block:
            if len(item.words) != 1 or item.block is None:
                item.fail("expected '\"name\" { ... }'")
            into[unquote(item.words[0], item)] = item.block

    def read_procedures(self, node):
        self.named_blocks(node, self.procedures)

    def read_macros(self, node):
        self.named_blocks(node, self.macros)

    def read_pattern(self, node):
        if len(node.words) != 2:
            node.fail("expected 'Pattern \"name\" { ... }'")
        self.patterns[unquote(node.words[1], node)] = node.block


class Expansion:
    """Cycles of the executed patterns, each with its table, pattern and the WFC of every signal."""

    def __init__(self, stil):
        self.stil = stil
        self.order = BENCH_INPUTS + BENCH_OUTPUTS
        if sorted(stil.signals) != sorted(self.order) or \
                any((stil.signals[name] == "In") != (name in BENCH_INPUTS) for name in stil.signals):
            raise StilError("the signals differ from the bench's pads")
        self.position = {name: index for index, name in enumerate(self.order)}
        self.tables = bench_tables(stil)
        self.index = {name: number for number, (name, *_rest) in enumerate(self.tables)}
        self.letters = {name: [{code: bench_value(stil, name, signal, code)
                                for (owner, code) in stil.tables[name]["waveforms"] if owner == signal}
                               for signal in self.order] for name in stil.tables}
        self.state = [None] * len(self.order)
        self.compiled = {}
        self.table = None
        self.cycles = []
        self.pattern = -1
        self.previous = -1
        self.labels = []
        self.starts = []
        name, node = stil.execute
        if name not in stil.bursts:
            node.fail(f"unknown pattern burst {name}")
        for pattern in stil.bursts[name]:
            if pattern not in stil.patterns:
                node.fail(f"unknown pattern {pattern}")
            self.run(stil.patterns[pattern], None, in_pattern=True)

    def assign(self, node, parameters, cursors):
        """Apply 'sigref = data' statements of a V or C block."""
        if id(node) not in self.compiled:
            self.compiled[id(node)] = self.compile(node)
        for name, positions, values, statement in self.compiled[id(node)]:
            for position, value in zip(positions, values):
                if value == "#":
                    if parameters is None or name not in parameters:
                        statement.fail(f"'#' for {name} with no such parameter")
                    text = parameters[name]
                    if cursors[name] >= len(text):
                        statement.fail(f"parameter {name} has run out of data")
                    value = text[cursors[name]]
                    cursors[name] += 1
                self.state[position] = value

    def compile(self, node):
        assignments = []
        for statement in node.block:
            words = statement.words
            if words[:1] == ["Ann"]:
                continue
            if len(words) < 3 or words[1] != "=" or statement.block is not None:
                statement.fail("expected 'signal = data;'")
            signals = self.stil.sigref(words[0], statement)
            name = unquote(words[0], statement)
            values = self.expand_data(words[2:], statement)
            if len(values) != len(signals):
                statement.fail(f"{len(values)} values for {len(signals)} signals of {name}")
            assignments.append((name, [self.position[signal] for signal in signals], values, statement))
        return assignments

    def expand_data(self, words, node):
        values = []
        index = 0
        while index < len(words):
            word = words[index]
            if word.startswith("\\r"):
                if index + 1 >= len(words) or not re.fullmatch(r"[\w#]+", words[index + 1]):
                    node.fail(f"repeat {word} without data")
                values += list(words[index + 1]) * int(word[2:])
                index += 2
                continue
            if word == "%" or not re.fullmatch(r"[A-Za-z0-9#]+", word):
                node.fail(f"data {word} is not understood")
            values += list(word)
            index += 1
        return values

    def emit(self, node, shifting):
        """One cycle: its table, the pattern it belongs to, and the bench's letter for every pad."""
        if self.table is None:
            node.fail("V before any W")
        letters = self.letters[self.table]
        try:
            text = "".join([letters[position][code] for position, code in enumerate(self.state)])
        except KeyError:
            for position, code in enumerate(self.state):
                if code not in letters[position]:
                    signal = self.order[position]
                    node.fail(f"{signal} has no value yet" if code is None else
                              f"table {self.table} has no waveform {code} for {signal}")
        owner = self.previous if shifting and self.previous >= 0 else self.pattern
        self.cycles.append((self.index[self.table], owner, text))

    def run(self, statements, parameters, in_pattern=False, shifting=False):
        cursors = {name: 0 for name in parameters or {}}
        for node in statements:
            words = list(node.words)
            if len(words) >= 2 and words[1] == ":" and in_pattern:
                self.label(unquote(words[0], node), node)
                words = words[2:]
            keyword = words[0] if words else ""
            if keyword == "Ann":
                continue
            if keyword == "W" and len(words) == 2 and node.block is None:
                table = unquote(words[1], node)
                if table not in self.stil.tables:
                    node.fail(f"unknown waveform table {table}")
                self.table = table
            elif keyword in ("V", "C") and len(words) == 1 and node.block is not None:
                self.assign(node, parameters, cursors)
                if keyword == "V":
                    self.emit(node, shifting)
            elif keyword == "Shift" and len(words) == 1 and node.block is not None and not in_pattern:
                self.shift(node, parameters, cursors)
            elif keyword in ("Call", "Macro") and len(words) == 2:
                self.call(keyword, unquote(words[1], node), node)
            else:
                node.fail(f"statement '{' '.join(words)}' is not understood here")
        for name, cursor in cursors.items():
            if cursor != len(parameters[name]):
                raise StilError(f"parameter {name}: {cursor} of {len(parameters[name])} values used")

    def shift(self, node, parameters, cursors):
        """Repeat the block until the shift parameters are used up; they must all be as long."""
        used = {name for statement in node.block for name in self.hashes(statement)}
        lengths = {len(parameters[name]) - cursors[name] for name in used if name in parameters}
        if len(lengths) != 1:
            node.fail(f"shift parameters of unequal length {sorted(lengths)}")
        for _ in range(lengths.pop()):
            self.run_shift(node, parameters, cursors)

    def run_shift(self, node, parameters, cursors):
        for statement in node.block:
            if statement.words == ["V"] and statement.block is not None:
                self.assign(statement, parameters, cursors)
                self.emit(statement, True)
            elif statement.words[:1] != ["Ann"]:
                statement.fail("only V statements are understood in Shift")

    def hashes(self, statement):
        names = []
        for item in statement.block or []:
            if len(item.words) >= 3 and "#" in "".join(item.words[2:]):
                names.append(unquote(item.words[0], item))
        return names

    def call(self, keyword, name, node):
        table = self.stil.procedures if keyword == "Call" else self.stil.macros
        if name not in table:
            node.fail(f"unknown {'procedure' if keyword == 'Call' else 'macro'} {name}")
        parameters = {}
        for item in node.block or []:
            if item.words[:1] == ["Ann"]:
                continue
            if len(item.words) < 3 or item.words[1] != "=" or item.block is not None:
                item.fail("expected 'signal = data;'")
            signals = self.stil.sigref(item.words[0], item)
            values = self.expand_data(item.words[2:], item)
            if "#" in values or (len(signals) > 1 and len(values) != len(signals)):
                item.fail(f"parameter {item.words[0]} does not fit its signals")
            parameters[unquote(item.words[0], item)] = "".join(values)
        if keyword == "Macro" and parameters:
            node.fail("macro parameters are not understood")
        self.run(table[name], parameters)

    def label(self, text, node):
        match = re.fullmatch(r"pattern (\d+)", text)
        if match:
            number = int(match.group(1))
            if number != len(self.labels):
                node.fail(f"pattern {number} out of order")
            self.labels.append(number)
            self.starts.append(len(self.cycles))
            self.previous, self.pattern = self.pattern, number
        elif text == "unload" and len(self.starts) == len(self.labels):
            self.starts.append(len(self.cycles))
            self.previous, self.pattern = self.pattern, -1
        else:
            node.fail(f"label {text} is not understood")


def bench_tables(stil):
    """Per table: period, pulse edges and the strobe time of each bench output, from the waveforms."""
    tables = []
    for name, table in stil.tables.items():
        pulse = None
        strobes = [-1] * len(BENCH_OUTPUTS)
        for (signal, code), events in table["waveforms"].items():
            if stil.signals[signal] == "In":
                marks = [(time, mark) for time, mark in events]
                if any(mark not in "DU" for _, mark in marks):
                    raise StilError(f"table {name}: {signal} {code} drives {marks}")
                if len(marks) == 1 and marks[0][0] == 0:
                    continue
                if len(marks) == 3 and [mark for _, mark in marks] == ["D", "U", "D"] and marks[0][0] == 0 \
                        and marks[0][0] < marks[1][0] < marks[2][0] < table["period"]:
                    edges = (marks[1][0], marks[2][0])
                    if pulse not in (None, edges):
                        raise StilError(f"table {name}: pulses at {pulse} and {edges}")
                    pulse = edges
                    continue
                raise StilError(f"table {name}: {signal} {code} is neither a level at 0 nor a pulse")
            marks = [(time, mark) for time, mark in events if mark != "X"]
            if len(marks) > 1 or any(mark not in "LH" or not 0 < time < table["period"] for time, mark in marks):
                raise StilError(f"table {name}: {signal} {code} compares {events}")
            if marks:
                index = BENCH_OUTPUTS.index(signal)
                if strobes[index] not in (-1, marks[0][0]):
                    raise StilError(f"table {name}: {signal} strobed at two times")
                strobes[index] = marks[0][0]
        tables.append((name, table["period"], pulse or (-1, -1), strobes))
    return tables


def bench_value(stil, table, signal, code):
    """The bench's letter for a signal's WFC: 0, 1 or P for an input, L, H or X for an output."""
    events = stil.tables[table]["waveforms"][(signal, code)]
    if stil.signals[signal] == "In":
        return "P" if len(events) == 3 else "0" if events[0][1] == "D" else "1"
    marks = [mark for _, mark in events if mark != "X"]
    return marks[0] if marks else "X"


def vector_file(expansion, path, first=None, last=None):
    """The bench's cycle file: every cycle, or the set-up cycles and a window from the load of pattern
    first to the unload of pattern last, with the unload of the pattern before the window masked."""
    cycles = expansion.cycles
    window = range(len(cycles))
    masked = 0
    if first is not None:
        begin = expansion.starts[first]
        masked = next((index for index in range(begin, len(cycles)) if cycles[index][1] >= first), len(cycles))
        end = next((index for index in range(expansion.starts[last + 1], len(cycles)) if cycles[index][1] != last),
                   len(cycles))
        window = list(range(expansion.starts[0])) + list(range(begin, end))
    inputs = len(BENCH_INPUTS)
    patterns = len({cycles[index][1] for index in window if cycles[index][1] >= 0})
    with open(path, "w") as handle:
        handle.write("amasya-vectors 1\n")
        handle.write(f"inputs {inputs} {' '.join(BENCH_INPUTS)}\n")
        handle.write(f"outputs {len(BENCH_OUTPUTS)} {' '.join(BENCH_OUTPUTS)}\n")
        handle.write(f"tables {len(expansion.tables)}\n")
        for number, (name, period, pulse, strobes) in enumerate(expansion.tables):
            handle.write(f"table {number} {period} {pulse[0]} {pulse[1]} {' '.join(map(str, strobes))} {name}\n")
        handle.write(f"patterns {patterns}\ncycles {len(window)}\n")
        for index in window:
            table, owner, text = cycles[index]
            expected = "X" * len(BENCH_OUTPUTS) if first is not None and index < masked else text[inputs:]
            handle.write(f"v {table} {owner} {text[:inputs]} {expected}\n")
    return patterns, len(window)


def expand(stil_path, out):
    with open(stil_path) as handle:
        expansion = Expansion(Stil(handle.read()))
    patterns, cycles = vector_file(expansion, out)
    print(f"{out}: {patterns} patterns, {cycles} cycles")
    return expansion


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="STIL of a patterns.jsonl")
    writer.add_argument("patterns")
    writer.add_argument("--out", required=True)
    writer.add_argument("--pinout", default="doc/pinout.rst")
    writer.add_argument("--netlist", help="check the pattern file's netlist digest against this file")
    writer.add_argument("--revision", help="check the pattern file's revision")
    writer.add_argument("--chains", help="check the pattern file's chains against this chain list")
    reader = commands.add_parser("expand", help="cycle file of a STIL file for tests/pattern_tb.sv")
    reader.add_argument("stil")
    reader.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        write(args) if args.command == "write" else expand(args.stil, args.out)
    except (OSError, KeyError, ValueError, StilError) as error:
        sys.exit(f"stil {args.command}: {error}")


if __name__ == "__main__":
    main()
