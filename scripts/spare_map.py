"""Draws a level's macros and spare islands from its DEF as a PNG."""
import argparse
import re
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--width", type=int, default=1000)
parser.add_argument("--used", help="spares used by a change, instance first on each line")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# MACRO SIZES
sizes = {}
for lef in args.lef:
    macro = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

used = set()
if args.used:
    used = {line.split()[0] for line in open(args.used) if line.split() and not line.startswith("#")}
used_places = []

# DEF
text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
macros = []
spares = []
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", components):
    name, master, x, y, orient = match.groups()
    if name.startswith("spare_"):
        if name in used:
            used_places.append((name, float(x) / units, float(y) / units))
        spares.append((name.split("_")[1], float(x) / units, float(y) / units, sizes.get(master, (2.0, 3.78))[0]))
    elif master in sizes and not master.startswith("sg13g2_") or master.startswith("sg13g2_IOPad"):
        width, height = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        macros.append((float(x) / units, float(y) / units, width, height))

if len(used_places) != len(used):
    raise SystemExit(f"spare map: {len(used) - len(used_places)} used spares are not in the DEF")

# PICTURE
scale = args.width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
pixels = [[(20, 20, 40)] * args.width for _ in range(height)]


def fill(x, y, width, depth, colour):
    for row in range(max(0, int(y * scale)), min(height, int((y + depth) * scale) + 1)):
        line = pixels[height - 1 - row]
        for column in range(max(0, int(x * scale)), min(args.width, int((x + width) * scale) + 1)):
            line[column] = colour


for x, y, width, depth in macros:
    fill(x, y, width, depth, (90, 130, 200))
islands = {}
for island, x, y, width in spares:
    islands.setdefault(island, []).append((x, y, width))
for cells in islands.values():
    x0 = min(x for x, _, _ in cells)
    y0 = min(y for _, y, _ in cells)
    x1 = max(x + width for x, _, width in cells)
    y1 = max(y for _, y, _ in cells) + 3.78
    grow = 3 / scale
    fill(x0 - grow, y0 - grow, x1 - x0 + 2 * grow, y1 - y0 + 2 * grow, (250, 210, 40))

# Spares in use in red, at least three pixels wide.
for name, x, y in used_places:
    grow = 1.5 / scale
    fill(x - grow, y - grow, 2 * grow, 2 * grow, (230, 40, 40))

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.out, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", args.width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"{len(islands)} islands, {len(used_places)} used spares, {len(macros)} macros and pads drawn")
