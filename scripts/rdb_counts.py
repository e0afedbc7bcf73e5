"""Marker counts by rule in KLayout report databases."""

import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

if len(sys.argv) < 2:
    sys.exit("rdb_counts: no report database given")
counts = Counter()
for path in sys.argv[1:]:
    items = ElementTree.parse(path).getroot().find("items")
    if items is None:
        sys.exit(f"rdb_counts: no item list in {path}")
    for item in items.iter("item"):
        counts[item.findtext("category").strip("'")] += 1
for rule, count in sorted(counts.items()):
    print(f"{rule:24} {count:8d}")
print(f"{'total':24} {sum(counts.values()):8d}")
