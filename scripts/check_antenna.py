"""Strict antenna check of a GDS.

The kit's antenna deck counts a gate as protected at every metal once any
diffusion joins its net, even where only a higher metal joins it. While the
lower metals are etched, such a gate has no protection: the lane's abstract
carries no antenna values, so the chip's wires into a lane are the case. This
check runs the kit's deck with that reading made strict, at run time, from
copies written into the output folder:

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
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ALLOWANCE = 1.10

gds, top_name, out_dir = sys.argv[1:4]
gds = str(Path(gds).resolve())
out = Path(out_dir).resolve()
out.mkdir(parents=True, exist_ok=True)
threads = int(os.environ.get("THREADS", "4"))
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
    (r"^  antenna_ratios\[ratio_name\] = evaluate_nets\(\n(?:.*\n)*?  \)\n",
     "  if ratio_name == $ratio\n\\g<0>  end\n", 1),
    (r"^antenna_ratios\.values\.each\(&:forget\)$",
     "incomplete = ar_all_layers.selected_if(($ratios.split(',') + ['has_diode'])"
     ".map { |name| \"is_nil(value('#{name}'))\" }.join(' || ')).count\n"
     "incomplete == 0 || raise(\"#{incomplete} gates lack the ratio of a layer after the join\")\n"
     "\\g<0>", 1),
]
for pattern, replacement, count in edits:
    deck, found = re.subn(pattern, replacement, deck, flags=re.M)
    if found != count:
        misses.append("deck: '%s' matched %d times, expected %d" % (pattern[:40], found, count))

# The deck is cut into parts at these lines, each of which must appear once.
anchors = {
    "layers": "#------------- LAYERS DEFINITIONS",
    "utils": "# -------------------- UTILS",
    "derivations": "#-------------- COMMON DERIVATIONS",
    "ant_a": "# Rule Ant.a:",
    "ratios": "# Cumulative Antenna Ratio Calculations",
    "diode": "# diode existence flag",
    "base": "# Create a base layer",
    "ant_g": "# Rule Ant.g:",
}
cuts = {}
for name, anchor in anchors.items():
    found = [m.start() for m in re.finditer("^" + re.escape(anchor), deck, flags=re.M)]
    if len(found) != 1:
        misses.append("deck: '%s' found %d times, expected once" % (anchor, len(found)))
    else:
        cuts[name] = found[0]
ratio_names = re.findall(r"^ *\[:\w+, *'(\w+_ratio)', *'[mv]'\]", deck, flags=re.M)
metal_keys = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
via_keys = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]
if sorted(ratio_names) != sorted(metal_keys + via_keys):
    misses.append("deck: its layer table gives the ratios %s" % ", ".join(ratio_names))
if misses:
    finish()


def part(first, last=None):
    return deck[cuts[first]:cuts[last] if last else None]


# PARALLEL DECKS
# Each layer's ratio needs its own netlist, extracted with the stack up to
# that layer, and that extraction is nearly all of the time on one core.
# Tiles are not used, because a ratio sums a net's whole metal and nets cross
# any tile edge. One process per layer instead extracts and evaluates that
# layer alone and keeps its gates with their ratio in the input's cell tree,
# and a join deck puts the layers back together for the deck's own sums and
# limits. The first layer's process also runs Ant.a and Ant.c, and the last
# one the diode flag and Ant.g to Ant.i, each at the stack the deck gives them.
keep = """
# KEEP RATIO
kept_layout = source.layout
kept_options = RBA::SaveLayoutOptions.new
kept_options.format = 'OASIS'
kept_options.deselect_all_layers
[[$ratio, antenna_ratios[$ratio]], ['has_diode', diode_presence]].each do |name, region|
  next unless region
  info = RBA::LayerInfo.new(name == 'has_diode' ? 1000 : 1001 + $ratios.split(',').index(name), 0, name)
  index = kept_layout.layer(info)
  region.data.insert_into(kept_layout, source.cell_obj.cell_index, index)
  kept_options.add_layer(index, info)
end
kept_layout.write($kept, kept_options)
"""
layer_deck = (deck[:cuts["ant_a"]]
              + "if $rules == 'before'\n" + part("ant_a", "ratios") + "end\n\n"
              + part("ratios", "diode")
              + "diode_presence = nil\nif $rules == 'after'\n" + part("diode", "base")
              + part("ant_g") + "end\n" + keep)
(out / "layer.drc").write_text(layer_deck)

join = """
# JOINED RATIOS
# Every kept file holds the input's whole cell tree, so shapes are copied
# cell by cell, by name, and a tree that differs stops the join.
joined = nil
$kept.split(',').each do |path|
  layout = RBA::Layout.new
  layout.read(path)
  if !joined
    joined = layout
    next
  end
  layout.dbu == joined.dbu || raise("#{path}: database unit differs")
  layout.cells == joined.cells || raise("#{path}: #{layout.cells} cells, #{joined.cells} in the first file")
  layout.each_cell do |cell|
    into = joined.cell(cell.name)
    into || raise("#{path}: cell #{cell.name} is not in the first file")
    into.child_instances == cell.child_instances || raise("#{path}: cell #{cell.name} has other instances")
    layout.layer_indexes.each do |index|
      into.shapes(joined.layer(layout.get_info(index))).insert(cell.shapes(index))
    end
  end
end
source(joined, $topcell)
"""
inputs = """
# RATIO LAYERS
antenna_ratios = {}
$ratios.split(',').each_with_index do |name, index|
  antenna_ratios[name] = input(1001 + index, 0, enable_props)
end
diode_presence = input(1000, 0, enable_props)

"""
join_deck = join + deck[:cuts["layers"]] + part("utils", "derivations") + inputs + part("base", "ant_g")
(out / "join.drc").write_text(join_deck)

rules = json.loads((decks / "sg13g2_tech_default.json").read_text())["drc_rules"]
limits = {"Ant.b": float(rules["Ant_b"]), "Ant.d": float(rules["Ant_d"])}
say("Strict antenna check of %s (%s)" % (gds, top_name))
say("limits: metals %.0f (Ant.b), vias %.0f (Ant.d); allowance %.2f times" %
    (limits["Ant.b"], limits["Ant.d"], ALLOWANCE))

# RUN LAYERS
jobs = out / "layers"
jobs.mkdir(exist_ok=True)
for old in list(jobs.iterdir()) + [out / "antenna.lyrdb"]:
    if old.is_file():
        old.unlink()


def run(args, log):
    start = time.time()
    with open(log, "w") as stream:
        code = subprocess.run(["klayout", "-b", "-r"] + args, stdout=stream, stderr=subprocess.STDOUT).returncode
    return code, time.time() - start


def run_layer(name):
    rules_flag = {ratio_names[0]: "before", ratio_names[-1]: "after"}.get(name, "none")
    return run([str(out / "layer.drc"), "-rd", "input=" + gds, "-rd", "topcell=" + top_name,
                "-rd", "report=%s/%s.lyrdb" % (jobs, name), "-rd", "threads=1",
                "-rd", "ratio=" + name, "-rd", "ratios=" + ",".join(ratio_names),
                "-rd", "rules=" + rules_flag, "-rd", "kept=%s/%s.oas" % (jobs, name)],
               jobs / (name + ".log"))


# Start the two layers that also run other rules, then the rest from the top
# down, because the upper layers extract the larger nets.
order = [ratio_names[-1], ratio_names[0]] + ratio_names[-2:0:-1]
start = time.time()
with ThreadPoolExecutor(max_workers=max(1, threads)) as pool:
    results = dict(zip(order, pool.map(run_layer, order)))
print("layers: %.0f s in %d processes at once" % (time.time() - start, max(1, threads)))
for name in ratio_names:
    code, seconds = results[name]
    print("  %-10s %6.0f s, exit code %d" % (name, seconds, code))
    if code != 0:
        misses.append("the deck for %s ended with exit code %d (layers/%s.log)" % (name, code, name))
    elif not (jobs / (name + ".oas")).exists() or not (jobs / (name + ".lyrdb")).exists():
        misses.append("the deck for %s wrote no ratio layer or report" % name)
if misses:
    finish()

# JOIN
code, seconds = run([str(out / "join.drc"), "-rd", "topcell=" + top_name,
                     "-rd", "report=%s/joined.lyrdb" % jobs, "-rd", "threads=%d" % max(1, threads),
                     "-rd", "ratios=" + ",".join(ratio_names),
                     "-rd", "kept=" + ",".join("%s/%s.oas" % (jobs, name) for name in ratio_names)],
                    jobs / "joined.log")
print("join: %.0f s" % seconds)
if code != 0:
    misses.append("the join deck ended with exit code %d (layers/joined.log)" % code)
    finish()

# MARKER DATABASE
# The first layer's report, the joined one and the last layer's hold the
# rules in the deck's order. Their cells, tags, categories and items are
# merged by name into one database.
parts = [jobs / (ratio_names[0] + ".lyrdb"), jobs / "joined.lyrdb", jobs / (ratio_names[-1] + ".lyrdb")]
merged = None
for path in parts:
    if not path.exists():
        misses.append("no report %s" % path.name)
        finish()
    tree = ElementTree.parse(path)
    if merged is None:
        merged = tree
        continue
    base = merged.getroot()
    for section, key in (("tags", "name"), ("categories", "name"), ("cells", "name"), ("items", None)):
        known = {element.findtext(key) for element in base.find(section)} if key else set()
        for element in tree.getroot().find(section):
            if key is None or element.findtext(key) not in known:
                base.find(section).append(element)
report = out / "antenna.lyrdb"
merged.write(report, encoding="utf-8", xml_declaration=True)

# MARKERS
# A marker of Ant.b_LAYER or Ant.d_LAYER carries each layer's ratio as a
# value. Its ratio is their sum from Metal1 (or Via1) up to LAYER.
metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
vias = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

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
