"""Fault list, coverage report and verdict of one ATPG run."""

import os
import sys
import time
from collections import Counter

from . import model as models

CLASSES = ['DT', 'TI', 'UM', 'UH', 'UX', 'RE', 'AB', 'ND']
ABORTS = [('budget', 'SAT budget reached before its search'), ('conflicts', 'conflict or propagation limit'),
          ('size', 'instance over the node limit'), ('unconfirmed', 'test not confirmed by fault simulation')]
SHIFT_PERIOD = 40e-9
SLOW_CLOCK = 'spi_sclk'
AIMS = {'stuck-at': 95.0, 'transition': 85.0}


class Log:
    def __init__(self, path):
        self.handle = open(path, 'w')
        self.started = time.time()

    def write(self, text):
        line = '[%6.0f s] %s' % (time.time() - self.started, text)
        print(line, flush=True)
        self.handle.write(line + '\n')
        self.handle.flush()


def coverage(faults):
    counts = Counter(fault.status or 'ND' for fault in faults)
    total = len(faults)
    detected = counts['DT']
    testable = total - counts['RE'] - counts['TI']
    return counts, 100.0 * detected / total if total else 0.0, 100.0 * detected / testable if testable else 0.0


def tester_cycles(model, patterns, captures, capture_period):
    """Shift cycles (one more unload after the last pattern), slow cycles (pre, post and reset,
    40 ns) and capture cycles at the capture period in ns (clk, cmd_clk) and 40 ns (spi_sclk) of a
    pattern set."""
    length = max(chain.length for chain in model.chains)
    shift = length * (len(patterns) + 1)
    slow = fast = spi = 0
    for pattern in patterns:
        if pattern.kind == 'reset':
            slow += 2
        elif pattern.kind in ('stuck', 'transition'):
            slow += 2
            if models.CLOCKS[pattern.domain] == SLOW_CLOCK:
                spi += captures
            else:
                fast += captures
    seconds = (shift + slow + spi) * SHIFT_PERIOD + fast * capture_period / 1e9
    return shift, slow, fast, spi, seconds


class Summary:
    def __init__(self, args, model, log):
        self.args = args
        self.model = model
        self.log = log
        self.sections = {}
        self.verdicts = []
        self.errors = []
        self.ok = True

    def _fault_file(self, name, faults, excluded):
        with open(os.path.join(self.args.out, name), 'w') as handle:
            handle.write('# id model instance pin class pattern domain cell\n')
            for fault in faults:
                domain = models.CLOCKS[fault.domain] if fault.domain is not None else '-'
                pattern = fault.pattern if fault.pattern is not None else '-'
                handle.write('%d %s %s %s %s %s %s %s\n' % (fault.id, fault.model, fault.instance, fault.pin,
                                                           fault.status or 'ND', pattern, domain, fault.cell))
            handle.write('# equivalent faults: id model instance pin of the representative above\n')
            for fault in faults:
                for instance, pin, label in fault.equivalent:
                    handle.write('= %d %s %s %s\n' % (fault.id, label, instance, pin))
            handle.write('# excluded sites by reason\n')
            for reason, count in sorted(excluded.items()):
                handle.write('# excluded %s: %d\n' % (reason, count))

    def _section(self, title, faults, uncollapsed, excluded, patterns, captures, runtime_note):
        counts, fault_coverage, test_coverage = coverage(faults)
        lines = ['%s faults' % title, '',
                 'faults before collapsing: %d' % uncollapsed,
                 'faults after collapsing:  %d' % len(faults)]
        for reason, count in sorted(excluded.items()):
            lines.append('excluded, %s: %d' % (reason, count))
        lines.append('')
        for name in CLASSES:
            if counts.get(name) or name != 'ND':
                lines.append('class %s: %d' % (name, counts.get(name, 0)))
        aborted = [fault for fault in faults if fault.status == 'AB']
        causes = Counter(fault.abort for fault in aborted)
        for cause, text in ABORTS:
            lines.append('  AB, %s: %d' % (text, causes.get(cause, 0)))
        if len(aborted) != sum(causes.get(cause, 0) for cause, _ in ABORTS):
            self.error('%s: %d AB faults without a recorded cause' % (title, len(aborted) - sum(
                causes.get(cause, 0) for cause, _ in ABORTS)))
        if title == 'transition' and hasattr(self.model, 'capture_domains'):
            launch = Counter('flop' if self.model.flop_launch_domains[fault.node] else
                             'macro' if self.model.capture_domains[fault.node] else 'none' for fault in aborted)
            lines.append('  AB launched from a flop of the pulsed domain: %d' % launch.get('flop', 0))
            lines.append('  AB launched only through a macro output: %d' % launch.get('macro', 0))
            lines.append('  AB with no launch at the held pins\' capture values: %d' % launch.get('none', 0))
        if title == 'stuck-at':
            by = Counter(fault.pattern if fault.pattern in (0, 1) else 2 for fault in faults if fault.status == 'DT')
            lines.append('  DT by the chain test: %d' % by.get(0, 0))
            lines.append('  DT by the reset pattern: %d' % by.get(1, 0))
            lines.append('  DT by capture patterns: %d' % by.get(2, 0))
        lines.append('fault coverage: %.2f%%' % fault_coverage)
        lines.append('test coverage: %.2f%%' % test_coverage)
        lines.append('')
        kinds = Counter((pattern.kind, models.CLOCKS[pattern.domain] if pattern.domain is not None else '-')
                        for pattern in patterns)
        lines.append('patterns: %d' % len(patterns))
        for (kind, domain), count in sorted(kinds.items()):
            lines.append('  %s %s: %d' % (kind, domain, count))
        period = self.args.capture_period
        shift, slow, fast, spi, seconds = tester_cycles(self.model, patterns, captures, period)
        lines.append('shift cycles: %d' % shift)
        lines.append('pre, post and reset cycles (40 ns): %d' % slow)
        lines.append('capture cycles: %d of %g ns (clk, cmd_clk), %d of 40 ns (spi_sclk)' % (fast, period, spi))
        lines.append('tester time at 25 MHz shift: %.3f ms' % (seconds * 1e3))
        lines.append(runtime_note)
        aim = AIMS[title]
        state = 'met' if test_coverage >= aim else 'short'
        self.verdicts.append('%s test coverage %.2f%% (aim %.0f%%) %s' % (title, test_coverage, aim, state))
        return lines

    def stuck(self, faults, special, capture, name):
        excluded = dict(self.model.excluded)
        excluded['fill, decap and tap cells (not in the netlist)'] = 0
        self._fault_file('faults.txt' if name == 'patterns.jsonl' else 'faults_random.txt', faults, excluded)
        if name == 'patterns.jsonl':
            self.sections['stuck-at'] = self._section('stuck-at', faults, self.uncollapsed(faults), excluded,
                                                      special + capture, 1, 'pattern file: %s' % name)

    def transition(self, faults, uncollapsed, excluded, capture):
        self._fault_file('faults_transition.txt', faults, excluded)
        self.sections['transition'] = self._section('transition', faults, uncollapsed, excluded, capture, 2,
                                                    'pattern file: transition.jsonl')

    @staticmethod
    def uncollapsed(faults):
        return sum(fault.members for fault in faults)

    def error(self, text):
        self.errors.append(text)
        self.ok = False
        self.log.write('ERROR: %s' % text)

    def finish(self, seconds):
        lines = ['ATPG of revision %s' % self.args.revision, '',
                 'netlist: %s' % self.args.netlist, 'chains: %s' % self.args.chains,
                 'threads: %d, seed: %d' % (self.args.threads, self.args.seed),
                 'run time: %.0f s' % seconds, '']
        for title in ('stuck-at', 'transition'):
            if title in self.sections:
                lines.extend(self.sections[title])
                lines.append('')
        for error in self.errors:
            lines.append('error: %s' % error)
        state = 'PASS' if self.ok else 'FAIL'
        lines.append('ATPG-VERDICT %s: %s' % (state, '; '.join(self.verdicts) or 'no model run'))
        with open(os.path.join(self.args.out, 'report.txt'), 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
        sys.stdout.write(lines[-1] + '\n')
