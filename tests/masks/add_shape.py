#!/usr/bin/env python3
"""Copy a GDS with one box added on a layer, for the mask comparison's bad
inputs."""

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer", required=True, help="layer/datatype")
    parser.add_argument("--box", required=True, help="x0,y0,x1,y1 in um")
    args = parser.parse_args()
    layout = db.Layout()
    layout.read(args.source)
    layer, datatype = (int(word) for word in args.layer.split("/"))
    x0, y0, x1, y1 = (float(word) for word in args.box.split(","))
    layout.cell(args.top).shapes(layout.layer(layer, datatype)).insert(db.DBox(x0, y0, x1, y1))
    layout.write(args.out)


if __name__ == "__main__":
    main()
