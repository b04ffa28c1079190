"""Compare two marker databases of the strict antenna check.

Every marker is taken as its rule, its cell and all of its values (the gate's
polygon and each layer's ratio), and the two databases must hold the same
markers as many times each, in any order. Prints the count of each rule and
the markers found in one database only, and exits 1 where they differ.

Usage: python3 scripts/compare_antenna_markers.py BEFORE.lyrdb AFTER.lyrdb
"""
import collections
import sys
import xml.etree.ElementTree as ElementTree


def markers(path):
    found = collections.Counter()
    for item in ElementTree.parse(path).getroot().iter("item"):
        values = tuple(sorted(value.text or "" for value in item.iter("value")))
        found[(item.findtext("category", "").strip("'"), item.findtext("cell", ""), values)] += 1
    return found


before, after = (markers(path) for path in sys.argv[1:3])
rules = sorted({marker[0] for marker in before} | {marker[0] for marker in after})
print("%-20s %8s %8s" % ("rule", "before", "after"))
for rule in rules:
    print("%-20s %8d %8d" % (rule, sum(n for m, n in before.items() if m[0] == rule),
                             sum(n for m, n in after.items() if m[0] == rule)))
print("%-20s %8d %8d" % ("all", sum(before.values()), sum(after.values())))

only_before = before - after
only_after = after - before
for label, extra in (("before", only_before), ("after", only_after)):
    for (rule, cell, values), count in sorted(extra.items())[:20]:
        polygon = next((v for v in values if v.startswith("polygon")), "")
        print("only %s: %d x %s in %s, %s" % (label, count, rule, cell, polygon))
if only_before or only_after:
    print("DIFFER: %d markers only before, %d only after" %
          (sum(only_before.values()), sum(only_after.values())))
    sys.exit(1)
print("SAME: %d markers" % sum(before.values()))
