"""Strict antenna check of a GDS.

The kit's antenna deck counts a gate as protected at every metal once any
diffusion joins its net, even where only a higher metal joins it. While the
lower metals are etched, such a gate has no protection: the lane's abstract
carries no antenna values, so the chip's wires into a lane are the case. This
check runs the kit's deck with that reading made strict, at run time, from a
copy written into the output folder:

- a gate's ratio on a layer counts as 0 only where a diode joins its net up to
  that layer, and
- the deck's own diode flag is held at 0, so every gate is judged against the
  limits without a diode (Ant.b for metals, Ant.d for vias).

A gate passes at up to 1.1 times the kit's limit in this reading, and every
gate over the limit is listed. Any marker of another rule fails.

Usage: python3 scripts/check_antenna.py GDS TOPCELL OUT_DIR
Environment: PDK_ROOT, THREADS (default 4).
"""
import json
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

ALLOWANCE = 1.10

gds, top_name, out_dir = sys.argv[1:4]
gds = str(Path(gds).resolve())
out = Path(out_dir).resolve()
out.mkdir(parents=True, exist_ok=True)
threads = os.environ.get("THREADS", "4")
decks = Path(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
lines = []
misses = []


def say(text=""):
    print(text)
    lines.append(text)


def finish():
    say()
    if misses:
        say("FAIL: %d misses" % len(misses))
        for miss in misses:
            say("  " + miss)
    else:
        say("PASS")
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    sys.exit(1 if misses else 0)


# STRICT DECK
# Each edit must match the kit's deck exactly as often as expected, or the
# deck has changed and the check stops.
deck = (decks / "antenna.drc").read_text()
edits = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>", 1),
    (r"^ *script_dir = .*$", "script_dir = '%s'" % decks, 1),
]
for pattern, replacement, count in edits:
    deck, found = re.subn(pattern, replacement, deck, flags=re.M)
    if found != count:
        misses.append("deck: '%s' matched %d times, expected %d" % (pattern, found, count))
if misses:
    finish()
(out / "strict.drc").write_text(deck)

rules = json.loads((decks / "sg13g2_tech_default.json").read_text())["drc_rules"]
limits = {"Ant.b": float(rules["Ant_b"]), "Ant.d": float(rules["Ant_d"])}
say("Strict antenna check of %s (%s)" % (gds, top_name))
say("limits: metals %.0f (Ant.b), vias %.0f (Ant.d); allowance %.2f times" %
    (limits["Ant.b"], limits["Ant.d"], ALLOWANCE))

# RUN
report = out / "antenna.lyrdb"
if report.exists():
    report.unlink()
with open(out / "klayout.log", "w") as log:
    run = subprocess.run(["klayout", "-b", "-r", str(out / "strict.drc"), "-rd", "input=" + gds,
                          "-rd", "topcell=" + top_name, "-rd", "report=" + str(report),
                          "-rd", "threads=" + threads], stdout=log, stderr=subprocess.STDOUT)
if run.returncode != 0:
    misses.append("the deck ended with exit code %d (klayout.log)" % run.returncode)
    finish()
if not report.exists():
    misses.append("the deck wrote no report")
    finish()

# MARKERS
# A marker of Ant.b_LAYER or Ant.d_LAYER carries each layer's ratio as a
# value. Its ratio is their sum from Metal1 (or Via1) up to LAYER.
metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
metal_keys = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
vias = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
via_keys = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]

root = ElementTree.parse(report).getroot()
counts = {}
gates = {}
for item in root.iter("item"):
    category = item.findtext("category", "").strip("'")
    counts[category] = counts.get(category, 0) + 1
    rule, _, layer = category.partition("_")
    if rule not in limits:
        continue
    values = {}
    polygon = None
    for value in item.iter("value"):
        text = value.text or ""
        found = re.match(r"\[#(\w+)\] float: (\S+)$", text)
        if found:
            values[found.group(1)] = float(found.group(2))
        elif text.startswith("polygon: "):
            polygon = text[len("polygon: "):]
    names, keys = (metals, metal_keys) if rule == "Ant.b" else (vias, via_keys)
    if layer not in names or polygon is None or any(k not in values for k in keys):
        misses.append("unparsed marker of %s" % category)
        continue
    ratio = sum(values[k] for k in keys[:names.index(layer) + 1])
    key = (item.findtext("cell", ""), polygon)
    worst = gates.setdefault(key, {})
    if ratio > worst.get(rule, (0, ""))[0]:
        worst[rule] = (ratio, layer)

say()
say("markers by rule:")
if not counts:
    say("  none")
for category in sorted(counts):
    say("  %-20s %6d" % (category, counts[category]))
    rule = category.partition("_")[0]
    if rule not in limits:
        misses.append("%d markers of %s, a rule that the strict reading does not change" %
                      (counts[category], category))


def centre(polygon):
    points = [tuple(map(float, p.split(","))) for p in polygon.strip("()").split(";")]
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


say()
say("gates over a limit: %d" % len(gates))
rows = []
for (cell, polygon), worst in gates.items():
    for rule, (ratio, layer) in worst.items():
        rows.append((ratio / limits[rule], rule, ratio, layer, cell, centre(polygon)))
rows.sort(reverse=True)
within = sum(1 for r in rows if r[0] <= ALLOWANCE)
say("  within the allowance: %d, beyond it: %d" % (within, len(rows) - within))
for share, rule, ratio, layer, cell, (x, y) in rows:
    say("  %-5s ratio %8.1f (%.2f of the limit) up to %-9s in %s at (%.2f, %.2f)" %
        (rule, ratio, share, layer, cell, x, y))
    if share > ALLOWANCE:
        misses.append("%s ratio %.1f up to %s at (%.2f, %.2f) in %s" % (rule, ratio, layer, x, y, cell))
finish()
