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

Spare cells
~~~~~~~~~~~

Both levels carry spare cells for metal-only changes after release 2.0. They
stand in islands of one fixed mix, placed after global placement and scan
stitching and before the clock tree, and they are counted apart from the
function's cells in every figure: cell counts, utilization, power and the scan
chains list the function alone, and each spare figure is given on its own.

The mix is sized from ECO 1, the change that release 1.1 needed without
spares. Its 10 flops and 67 cone cells used 14 cell types, so we synthesized
its patch again from the spare types alone (run record "Spare cells"). The
remapped patch is 10 flops and 87 gates, 37 of them inverters, 19 NAND2, 18
AOI22 and 10 NOR2. Beside that, a metal fix usually inverts a signal (an
inverter), gates one (a NAND2 or NOR2 with an inverter), selects between two
(a MUX2, or an AOI22 with an inverter), or adds a register bit, which takes a
flop and a hold select in front of it, since the kit has no flop with enable.

.. list-table:: Island (``SPARE_MIX``)
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - register bits; ECO 1 needed one flop for every seven gates
   * - ``sg13g2_inv_1``
     - 5
     - inversions, and the inputs of the other gates
   * - ``sg13g2_nand2_1``
     - 3
     - gating and decodes
   * - ``sg13g2_nor2_1``
     - 2
     - gating and decodes
   * - ``sg13g2_a22oi_1``
     - 3
     - selects and hold loops, as in ECO 1's frame load
   * - ``sg13g2_o21ai_1``
     - 1
     - an enable or clear on a hold loop
   * - ``sg13g2_mux2_1``
     - 1
     - a select in one cell
   * - ``sg13g2_xor2_1``
     - 1
     - a conditional inversion or a compare bit
   * - ``sg13g2_buf_2``
     - 1
     - driving a long wire from the island to the load
   * - ``sg13g2_tielo``
     - 6
     - tie-off of the 44 inputs, at most eight loads each

Against the first mix of 16 cells, the island has one more inverter, NAND2 and
AOI22, because those ran short first when ECO 1 was fitted. An island is 84 um
of row in two rows (317.5 um2) with its tie cells.

Islands are centred on a grid of the level's pitch that starts at the core's
lower left corner. The placement takes every second point of a grid at half the
pitch, and at the top it also takes the other points where at least 40 cells
of ``u_tracker``, ``u_host_tx``, ``u_host_rx``, ``u_regs`` and
``u_fitter.u_arbiter`` lie within half a pitch. An island is dropped where it
would leave the core, come within 36 um of a macro at the top (6 um in the
lane), or lie in the 100 um channel below an SRAM (12 um in the lane), where
the router brings the macro's pins in. The lane gaps at the top are narrower
than two keep-outs, so they get no island. The clock tree is built after the
islands, so its buffers are placed around them, and between two islands of a
row there are more than 150 um of rows free for the trunk.

.. list-table:: Spare plan (make spare-plan of commit bede7bc with the settings below, run record "Spare cells")
   :header-rows: 1

   * - Figure
     - Top
     - Lane
   * - pitch (``SPARE_PITCH_*``)
     - 195 um
     - 150 um
   * - islands (``SPARE_ISLANDS_*``)
     - 32, 10 of them at half pitch over the control logic
     - 5, in one row at y = 109.6 um
   * - spare cells, and tie cells
     - 608 and 192
     - 95 and 30 in each lane
   * - spares against the level's function cells
     - 1.96% of 31,049
     - 2.67% of 3,555
   * - area, and its share of the core
     - 10,160 um2, 0.28%
     - 1,588 um2, 0.57%
   * - spread (``SPARE_SPREAD_*``)
     - 292.5 um over the spine
     - 228.8 um

Release 3.0's placement has 31 islands at the top (589 spares, 186 tie cells, 1.90% of the cells):
the half-pitch points follow the placed control logic, and one fewer of them has 40 control cells
within reach. ECO 1's remapped patch still finds a spare of every type within 200 um of its cones, and
the spread stays within 292.5 um (make spare-placed and the netlist checks of release 3.0).

The count starts from the usual 2% of a level's cells. At the top, 32 islands
give 1.96%. Of the 14 islands within 200 um of ECO 1's cones, 10 are those at
half pitch. The lane is at about 80% of its core with the bank, and its rows are
only 151 um high, so its grid has one row of points. Above 151 um of pitch the
lane gets no island, and the 5 islands at 150 um are the fewest that the rule
gives. They cost the lane 0.57% of its core.

The spread is the largest Manhattan distance from a row site to the nearest
spare of each type, measured to the cells as the placement creates them. At
the top it is taken over the spine, the rows between the west column's macros
and the lanes (x from 1,175.04 to 1,624.32 um). Inside the grid it is about one
pitch. It is largest at the spine's corners, since the first row of points
lies three quarters of a pitch from the core's edge and the spine's islands
must stay 36 um from the ping buffers and the lanes: the worst site is the
spine's south-east corner. In the lane the worst site is at its west end.

A cell is near a spare when the spare lies within 200 um Manhattan. That much
wire is about 35 fF, which slows the weakest spare (``sg13g2_a22oi_1``, slow
corner) by about 0.35 ns against a short connection, so a cone of five such
stages loses less than 2 ns. ECO 1's paths into its registers had 3.2 ns or
more. With the mix and pitch above, every cell of the remapped ECO 1 finds a
spare of its type near its cone.

Every spare input is tied low through tie cells of at most eight loads, and
every output is left open, so a spare draws only leakage and no net reaches
it from the function. A spare flop has D, SCD and SCE tied low and RESET_B
tied low, so it is held in reset and reads 0 from power-up, in four-state
simulation too. Its clock pin is on the core clock root (the net from the
``clk`` pad at the top, port ``clk`` in the lane), so that the tree builder
balances it now, and a metal change adds no sink to a balanced tree. Spare
flops stay out of the scan chains, since a spare in a chain would be tested
for nothing now and would have to leave the chain when it is used.

A metal change brings a spare flop into use by moving D off its tie net onto
the new logic, and RESET_B onto the reset net of the flops beside it (the
level's core reset, from the nearest flop of the same reset). The clock is
already on the tree. The flop can join a chain by metal too: SCE goes to
``scan_en`` and SCD to the output of the flop before it in a chain of the same
clock branch, and the next flop's SCD takes the spare's Q. The chain then
grows by one, which the chain table and the test program must follow. A spare
left out of the chains is not tested by scan, so its logic has to be covered
by the function's tests instead.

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
