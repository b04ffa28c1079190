Floorplan and power grid
------------------------

The chip is a pad ring around one core. The west half of the core holds the
four ping buffers and the fitter scratch, the east column holds the four
hardened lanes, and the spine between them carries the sample registers, the
operand network, the tracker, the host link and the memory test controller.
Every size below is derived from the synthesized cell area, so the outline
follows the RTL until it is frozen.

Chip outline
~~~~~~~~~~~~

Utilization is the flat figure: the leaf cells of both levels as synthesized,
plus all nine SRAMs, over the core area of the top. The layout script sums
these areas and makes the core

.. math::

   A_{core} = \frac{A_{top\ cells} + 4 (A_{lane\ cells} + A_{bank}) + A_{SRAM}}{0.56}

with a height of 0.85 of its width, rounded up to whole sites (0.48 um) and
rows (3.78 um). At the plan's estimate of 0.65 mm2 of cells and 1.25 mm2 of
SRAM this is 3.4 mm2, about 2,000 x 1,700 um. The core is never made lower
than 445 rows (1,682 um), the height of the lane column (4 x 359.1 um of lanes
and 3 x 70 um of gaps) with 18 um to spare.

Each side of the core keeps at least 370 um to the die edge:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
   * - Seal ring offset
     - 70
   * - Bond pad
     - 70
   * - I/O cell
     - 180
   * - Core ring
     - 30
   * - Channel between ring and rows
     - 20
   * - Total
     - 370

So the die is the core plus 741 um in each direction, about 2,740 x 2,440 um
at the estimate. The first full synthesis gave 0.78 mm2 of cells, which made the
core 2,067 x 1,758 um and the die 2,808 x 2,499 um.

Pad ring
~~~~~~~~

Each side has 14 signal pads and one core and one I/O supply pair, 18 cells of
80 um, so a side of at least 1,440 um between the corner cells. The pads are
spread evenly along each side and the gaps are closed with I/O fillers, which
also separate neighbouring supply pads. Each pad gets a 70 um bond pad on its
outer edge. Every interface is one group of pads, and the core supply pair
stands as near the middle of its side as the groups allow.

.. list-table::
   :header-rows: 1

   * - Side
     - Order (west to east, or south to north)
   * - West
     - ``fea_clk``, ``fea_frame``, ``fea_data[0]`` to ``fea_data[11]``,
       ``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``
   * - South
     - ``feb_clk``, ``feb_frame``, ``feb_data[0]`` to ``feb_data[11]``,
       ``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``
   * - East
     - ``rst_n``, ``test_mode``, ``scan_en``, ``status``, ``IOVDD``,
       ``IOVSS``, ``VDD``, ``VSS``, ``hin_clk``, ``hin_valid``,
       ``hin_data[0]`` to ``hin_data[7]``
   * - North
     - ``tx_gate``, ``tr_switch``, ``IOVDD``, ``IOVSS``, ``sync``, ``VDD``,
       ``VSS``, ``clk``, ``hout_clk``, ``hout_valid``, ``hout_data[0]`` to
       ``hout_data[7]``

FE-A takes the lower part of the west side and FE-B the left part of the south
side, next to the capture logic in the south-west corner. ``clk`` is the
eighth pad of the north side, next to the core supply pair.

Macro placement
~~~~~~~~~~~~~~~

The SRAMs block Metal1 to Metal4 and have all their pins on one long edge, the
lower one in R0. Every macro is therefore an R0 strip with its pins facing a
logic channel below it. The script finds the macros by master and name and
places them relative to the core:

- The four ping buffers stand in the west column, 10 um from the core edge, in
  element order from south to north. The lowest starts 150 um above the core
  edge, which leaves room for the front-end capture logic, and each buffer is
  311 um above the one below, a 120 um access channel under each.
- The fitter scratch sits in the north-west corner, 10 um below the core edge,
  with the fitter in the band between it and the top ping buffer.
- The four lanes stack in the east column, 10 um from the core edge, centred
  vertically with 70 um gaps. Their pins face west to the spine, and the gaps
  carry the host-in and east pad wires to it.

No row lies within 10 um of a macro at the top or 6 um in the lane. Macro
corners sit on the Metal2 pitch, so that their pins meet the tracks.

Lane
~~~~

The lane is 800.16 x 359.1 um (1,667 sites by 95 rows), with a core inset by
4.8 um at the sides and 3.78 um at the bottom and top. Its bank (784.48 x
191.34 um) lies across the top of the lane in R0 at (7.68, 162.54), pins down,
and the logic fills the 155 um of rows below it. All signal pins are on the
west edge between 0 and 150 um, on Metal3, where they face the spine and do not
run under the bank. The lane's own utilization is its cells and bank over its
core, which is about 80% at the first synthesis against the plan's 70%,
because the lane came out at about 3,600 cells against the estimate of 2,500.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - TopMetal1, TopMetal2
     - core ring, joined to the supply pads
     - 12, 6 apart
     -
   * - TopMetal2
     - horizontal straps over the core
     - 6
     - 75.6
   * - TopMetal1
     - vertical straps over the core
     - 6
     - 75.6
   * - Metal5
     - horizontal straps over the rows, centred on a row
     - 2.2
     - 37.8
   * - Metal5
     - straps across each SRAM's Metal4 supply pins
     - 2.2
     - 20
   * - Metal1
     - rails
     - 0.44
     - 3.78
   * - Lane: TopMetal1
     - vertical straps, the lane's supply pins
     - 5
     - 60

The rails reach TopMetal1 through via stacks. Metal5 straps centred on a rail
stop those stacks, so they are centred on a row instead. The top's TopMetal2
straps cross the lanes' TopMetal1 pins and join them.

The grid is sized for 130 mW, the memory test run at the fast corner, which
is 108 mA at 1.2 V, or 27 mA for each of the four core supply pads. With each
layer's sheet resistance scaled by pitch over width, the TopMetal1 straps act
as 0.26 ohm per square and the TopMetal2 straps as 0.18, about 0.11 together.
A square sheet fed along its edges drops 0.074 x I x R at its centre, so the
core mesh drops about 1 mV. The ring carries most of the drop: from a pad to
the point half way to the next is about 950 um of 12 um TopMetal2, 1.1 ohm,
for about 8 mV (0.7%) with each pad's current spread along it. This is within
the top's 2% share of the 3% limit. A lane draws at most about 14 mA, and its
own drop is a small part of its 1% share.

For electromigration the TopMetal2 ring carries 190 mA (16 mA per um) against
27 mA from a pad, a TopMetal1 strap 90 mA, and the Metal5 straps across one
SRAM (nine of each net) about 40 mA against the 10 mA of a macro accessed every
cycle.

Scan chains
~~~~~~~~~~~

Flops are swapped for their scan equivalents after the floorplan and stitched
by location after the first global placement. The lane has one chain from
``scan_in`` to ``scan_out``. At the top, chains 4 to 7 run from
``fea_data[4]`` to ``fea_data[7]`` through top flops to ``hout_data[4]`` to
``hout_data[7]``, and chains 0 to 3 run through one lane each and then through
top flops to ``hout_data[0]`` to ``hout_data[3]``. The top flops are shared out
from west to east so that all eight chains have the same length, about 1,140
flops at the first synthesis, within the limit of 1,200. Each chain keeps the
flops of one clock net together, and where it passes to another clock net a
lockup latch (``sg13g2_dllrq_1``, reset tied high) opens on the low half of the
launching clock. The first placement needed 50 of them at the top and one in
the lane, where the chain enters the gated multiply and accumulate registers.
A chain that starts at an ``fea_data`` pad passes an AND with ``test_mode``
first, so that no pad reaches a flop outside test mode.

Checks
~~~~~~

Every layout stage fails on an endpoint that no constraint times, on a
constraint that matches nothing, on a macro that is not fixed inside the core,
is off its grid or overlaps another, and on a supply pin or grid shape that is
not joined. ``make floorplan-check`` holds the placed design to this plan: the
flat utilization within 3 points of 56% (with the lane and block-level figures
printed), the 370 um margins, R0 macros and their keep-outs, pad sides, lane pins
on the west edge and on Metal2 to Metal5, signal routing on Metal2 to Metal5,
and every scan flop in a chain of at most 1,200.
