import re
import sys

abstract, def_path, pad_lef, expected = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

# BOND PADS OF THE LAYOUT
with open(pad_lef) as lef:
    text = lef.read()
pad_master = re.search(r"^MACRO\s+(\S+)", text, re.M).group(1)
pad_width, pad_height = map(float, re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.M).groups())

with open(def_path) as def_file:
    text = def_file.read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [float(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
pads = {}
for name, x, y, orient in re.findall(
        rf"^\s*- (\S+) {re.escape(pad_master)} \+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", text, re.M):
    width, height = (pad_height, pad_width) if orient in ("E", "W", "FE", "FW") else (pad_width, pad_height)
    x, y = float(x) / units, float(y) / units
    pads[name] = (x, y, x + width, y + height)

# PINS AND BLOCKAGES OF THE ABSTRACT
with open(abstract) as lef:
    text = lef.read()
size = tuple(map(float, re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.M).groups()))
shapes = []
for pin, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((pin, layer, tuple(float(value) for value in words[1:5])))
blocked = sorted(set(re.findall(r"^\s*LAYER\s+(\S+)", text.split("OBS", 1)[1], re.M))) if "\n  OBS" in text else []

faults = []
if abs(size[0] - (die[2] - die[0])) > 1e-3 or abs(size[1] - (die[3] - die[1])) > 1e-3:
    faults.append(f"outline {size[0]} x {size[1]} um against the die's {die[2] - die[0]} x {die[3] - die[1]} um")
if not blocked:
    faults.append("no blockages")
if len(pads) != expected:
    faults.append(f"{len(pads)} bond pads in {def_path}, {expected} expected")

# Each bond pad must carry a pin shape that covers it.
def covers(rect, pad):
    return rect[0] <= pad[0] + 1e-3 and rect[1] <= pad[1] + 1e-3 and rect[2] >= pad[2] - 1e-3 and rect[3] >= pad[3] - 1e-3

pins = set()
for name, pad in sorted(pads.items()):
    found = [pin for pin, layer, rect in shapes if covers(rect, pad)]
    if len(set(found)) != 1:
        faults.append(f"{name}: pins {sorted(set(found))}")
    pins.update(found)

if faults:
    print(f"FAIL: the abstract {abstract}")
    print("\n".join(faults[:20]))
    sys.exit(1)
print(f"{abstract}: {size[0]} x {size[1]} um, {len(pads)} bond pads on {len(pins)} pins, "
      f"blockages on {', '.join(blocked)}")
