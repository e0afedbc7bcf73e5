"""Cross table of the fault classes of two runs on the same fault list."""

import argparse
import sys
from collections import Counter

from .report import CLASSES


def read_classes(path):
    """Class of each collapsed fault, by instance, pin and model."""
    classes = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] not in ('#', '='):
                classes[(fields[2], fields[3], fields[1])] = fields[4]
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('before', help='fault list of the earlier run')
    parser.add_argument('after', help='fault list of the later run')
    args = parser.parse_args()
    before, after = read_classes(args.before), read_classes(args.after)
    if set(before) != set(after):
        print('the two fault lists differ in %d faults' % len(set(before) ^ set(after)))
        return 1
    table = Counter((before[fault], after[fault]) for fault in before)
    order = [name for name in CLASSES if any(name in pair for pair in table)]
    print('%-8s' % 'before' + ''.join('%9s' % name for name in order) + '%9s' % 'all')
    for old in order:
        row = [table.get((old, new), 0) for new in order]
        print('%-8s' % old + ''.join('%9d' % count for count in row) + '%9d' % sum(row))
    print('%-8s' % 'all' + ''.join('%9d' % sum(table.get((old, new), 0) for old in order) for new in order)
          + '%9d' % len(before))
    return 0


if __name__ == '__main__':
    sys.exit(main())
