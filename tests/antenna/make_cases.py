# Draws the bad and borderline inputs of the strict antenna check: one
# transistor gate whose poly reaches a Metal1 plate through a contact. The
# plate sets the antenna ratio (Metal1 area over gate area). A diode, where a
# case has one, joins the net on Metal1 or only through Via1 and Metal2.
# Run with
#   klayout -b -r tests/antenna/make_cases.py -rd out_dir=DIR
import pya

out_dir = globals().get("out_dir", ".")

# Layers of the kit's layer table (drawing purpose).
ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)

GATE_W, GATE_L = 0.50, 0.13     # gate area 0.065 um2
GATE_AREA = GATE_W * GATE_L


def case(name, ratio, diode=None):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    li = {k: layout.layer(*k) for k in (ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2)}
    box = lambda x1, y1, x2, y2: pya.DBox(x1, y1, x2, y2)
    top.shapes(li[ACTIV]).insert(box(0.0, 0.0, 1.0, GATE_W))
    top.shapes(li[GATPOLY]).insert(box(0.435, -0.18, 0.435 + GATE_L, 0.90))
    top.shapes(li[GATPOLY]).insert(box(0.35, 0.90, 0.65, 1.20))
    top.shapes(li[CONT]).insert(box(0.42, 0.97, 0.58, 1.13))
    # Metal1: a pad over the contact and a plate that brings the ratio.
    pad = box(0.35, 0.92, 0.65, 1.18)
    top.shapes(li[METAL1]).insert(pad)
    plate_area = ratio * GATE_AREA - pad.area()
    side = plate_area ** 0.5
    plate = box(0.35, 1.18, 0.35 + plate_area / side, 1.18 + side)
    top.shapes(li[METAL1]).insert(plate)
    if diode:
        # An n diffusion of 1 um2 to the left, with a contact and a Metal1
        # island over it.
        top.shapes(li[ACTIV]).insert(box(-3.0, 1.5, -2.0, 2.5))
        top.shapes(li[CONT]).insert(box(-2.58, 1.92, -2.42, 2.08))
        top.shapes(li[METAL1]).insert(box(-2.8, 1.7, -2.2, 2.3))
        if diode == "metal1":
            top.shapes(li[METAL1]).insert(box(-2.2, 1.7, 0.35, 2.0))
        else:
            top.shapes(li[VIA1]).insert(box(-2.6, 1.9, -2.41, 2.09))
            top.shapes(li[VIA1]).insert(box(0.6, 1.9, 0.79, 2.09))
            top.shapes(li[METAL2]).insert(box(-2.8, 1.8, 0.9, 2.2))
    layout.write(f"{out_dir}/{name}.gds")


case("ratio_120", 120)   # under the kit's limit: no marker
case("ratio_210", 210)   # over the limit and within the allowance: listed
case("ratio_1000", 1000) # far over: the check fails
case("diode_metal1", 1000, "metal1")  # protected from Metal1 on: no marker
case("diode_metal2", 1000, "metal2")  # the kit's deck passes it; the check fails
