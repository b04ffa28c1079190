#!/usr/bin/env python3
"""Compare two GDS files layer by layer (merged shapes of the whole tree) and
fail when a layer outside the allowed list differs."""

import argparse
import multiprocessing
import sys
import time

import klayout.db as db

# IHP SG13G2 GDS numbers of the signal metals and vias
NAMES = {1: "Activ", 5: "GatPoly", 6: "Cont", 8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2",
         30: "Metal3", 49: "Via3", 50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1",
         126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}


def layer_name(layer, datatype):
    return f"{NAMES.get(layer, 'layer ' + str(layer))} {layer}/{datatype}"


def compare(job):
    before_path, after_path, top, specs = job
    layouts = []
    for path in (before_path, after_path):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    results = []
    for layer, datatype in specs:
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            region = db.Region() if index is None else db.Region(layout.cell(top).begin_shapes_rec(index))
            region.merge()
            regions.append(region)
        difference = regions[0] ^ regions[1]
        boxes = [str(polygon.bbox().to_dtype(layouts[0].dbu)) for polygon in list(difference.each())[:3]]
        area = difference.area() * layouts[0].dbu ** 2
        # Shapes that only the new layout has, and those that it lost, as
        # merged polygons (on a cut layer, one for each cut that stands alone).
        added = (regions[1] - regions[0]).count() if not difference.is_empty() else 0
        removed = (regions[0] - regions[1]).count() if not difference.is_empty() else 0
        results.append((layer, datatype, regions[0].count(), regions[1].count(), difference.count(),
                        added, removed, area, boxes))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allowed", required=True, help="GDS layer numbers that may differ")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    started = time.time()

    allowed = {int(word) for word in args.allowed.split()}
    specs = set()
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        if layout.cell(args.top) is None:
            sys.exit(f"mask diff: no cell {args.top} in {path}")
        specs |= {(info.layer, info.datatype) for info in layout.layer_infos()}
    specs = sorted(specs)
    groups = [specs[index::args.threads] for index in range(args.threads)]
    jobs = [(args.before, args.after, args.top, group) for group in groups if group]
    with multiprocessing.Pool(len(jobs)) as pool:
        results = sorted(result for part in pool.map(compare, jobs) for result in part)
    if len(results) != len(specs):
        sys.exit(f"mask diff: {len(results)} of {len(specs)} layers compared")

    lines = [f"# mask comparison of {args.after} against {args.before}, by scripts/mask_diff.py",
             f"# {'layer':24} {'before':>9} {'after':>9} {'differ':>7} {'added':>6} {'removed':>7} {'area um2':>10}  verdict"]
    faults = 0
    for layer, datatype, before, after, differ, added, removed, area, boxes in results:
        if differ == 0:
            verdict = "same"
        elif layer in allowed:
            verdict = "changed"
        else:
            verdict = "FAIL: changed, but frozen"
            faults += 1
        lines.append(f"  {layer_name(layer, datatype):24} {before:9d} {after:9d} {differ:7d} {added:6d} {removed:7d}"
                     f" {area:10.3f}  {verdict}"
                     + (f"  first at {' '.join(boxes)}" if verdict.startswith("FAIL") else ""))
    changed = sorted({layer_name(layer, 0).split()[0] for layer, _, _, _, differ, *_ in results if differ})
    lines.append(f"masks changed: {', '.join(changed) if changed else 'none'}")
    lines.append(f"{len(results)} layers compared in {time.time() - started:.0f} s, {faults} frozen layers changed")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
