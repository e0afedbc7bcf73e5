"""Run the ATPG on small netlists and compare fault classes with the expected ones."""

import argparse
import os
import subprocess
import sys


def read_classes(path):
    classes = {}
    representative = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] == '#':
                continue
            if fields[0] == '=':
                classes[(fields[3], fields[4], fields[2])] = representative[int(fields[1])]
            else:
                representative[int(fields[0])] = fields[4]
                classes[(fields[2], fields[3], fields[1])] = fields[4]
    return classes


def check(case, chains, expected, out, tool_arguments):
    command = [sys.executable, '-m', 'atpg.run', '--netlist', case, '--chains', chains, '--revision', 'case',
               '--threads', '2', '--seed', '1', '--out', out, '--sat-batch', '2'] + tool_arguments
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        print('%s: the ATPG failed (exit %d)' % (case, result.returncode))
        return 0, 1
    classes = read_classes(os.path.join(out, 'faults.txt'))
    classes.update(read_classes(os.path.join(out, 'faults_transition.txt')))
    passed = failed = 0
    with open(expected) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith('#'):
                continue
            if len(fields) != 4:
                print('%s: unparsed line: %s' % (expected, line.strip()))
                failed += 1
                continue
            instance, pin, model, wanted = fields
            found = classes.get((instance, pin, model))
            if found == wanted:
                passed += 1
            else:
                failed += 1
                print('%s: %s %s %s is %s, expected %s' % (os.path.basename(case), instance, pin, model, found,
                                                          wanted))
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--case', action='append', required=True, help='NETLIST,CHAINS,EXPECTED')
    parser.add_argument('--out', required=True)
    parser.add_argument('tool_arguments', nargs=argparse.REMAINDER)
    args = parser.parse_args()
    arguments = [argument for argument in args.tool_arguments if argument != '--']
    passed = failed = 0
    for case in args.case:
        netlist, chains, expected = case.split(',')
        name = os.path.splitext(os.path.basename(expected))[0]
        good, bad = check(netlist, chains, expected, os.path.join(args.out, name), arguments)
        print('%s: %d passed, %d failed' % (name, good, bad))
        passed += good
        failed += bad
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed or not passed else 0


if __name__ == '__main__':
    sys.exit(main())
