Spare cell checks
=================

The spare checks were written before the flow placed spare cells of its own,
so they were first run on a test layout, and then on the flow's islands. ``make chip THREADS=4`` at commit
65e8f37 built both levels without spares. A script outside the repository
then added islands to both placed databases by the spare cell rules of the
netlist checks: one island on every point of a 250 um grid at the top and a
150 um grid in the lane, skipping points within 15 um of a macro or off the
rows, each island the initial mix of 16 cells with five ``sg13g2_tielo`` of
at most eight loads, and every flop clocked from the clock root. It added no
points at half pitch near the control logic. ``make chip THREADS=4`` with
both placed databases marked old (``-o``) then built the clock trees, the
routing and the GDS from them. The top got 27 islands and the lane five.

The plan figures were given on the command line, just above what the test
layout measured, and are not the plan's: ``SPARE_ISLANDS_top=27``,
``SPARE_ISLANDS_lane=5``, ``SPARE_SPREAD_top=270`` and
``SPARE_SPREAD_lane=180``. Every run below used the rules and scripts of commit
4b1cf13, with ``CHIP_LAYOUT=build/flow/top`` and the routed databases marked
old. The floorplan check was run through ``make lane-script`` and
``make top-script`` with the plan of each level, since the Makefile's
``floorplan-check`` does not pass the plan yet.

Result
------

Every check passed on the test layout.

.. list-table::
   :header-rows: 1

   * - Level
     - Islands
     - Cells, tie cells
     - Sites measured
     - Spread, placed
     - Spread, routed
   * - ``turkana_cvl``
     - 27
     - 432, 135
     - 443,454 on 467 rows of the spine (x 1,164.6 to 1,634.4 um)
     - 265.2 um
     - 265.9 um
   * - ``cvl_lane``
     - 5
     - 80, 25
     - 65,880 on 40 rows below the bank
     - 176.5 um
     - 174.9 um

Every type has the same spread here, since every island holds the whole mix.
Legalisation moved the islands' centres by a few um between the placed and
the routed database. The lines that decide the netlist checks:

.. code-block:: text

   spare inputs: 999 on 135 tie-low nets of at most 8 loads (limit 8), 54 flop clocks from u_pad_clk/p2c
   spare cell check of turkana_cvl: passed
   spare inputs: 185 on 25 tie-low nets of at most 8 loads (limit 8), 10 flop clocks from clk
   spare cell check of cvl_lane: passed
   scan flops: 5725, on chains: 5725
   spare flops: 54, outside the chains
   scan chain check of turkana_cvl: passed

The chains held 1,186 to 1,189 flops. The chain order, the scan shift and
the reset simulation of ``make netsim`` gave:

.. code-block:: text

   chain order: 9509 of 9509 scan flops on 8 chains, 94 spare flops outside them
   NETLIST SCAN PASS: 8 chains, 9509 flops, longest 1189, 10944 shift clocks
   reset flops: 6529 checked, 324 data registers, 2656 without reset, 94 spare flops held in reset
   NETLIST RESET_X PASS: outputs known in 4000 cycles after reset, 6529 control flops known

``make -j4 views`` built every view with the spare cell list, 567 lines for
the top and 105 for the lane, and the manifest holds its checksum.

The spread was also computed by a search over every site of the spine and of
the lane, in a scratch session. It gave the same distance at the same site,
with all islands and with four random subsets of the top's islands.

Bad inputs
----------

``make spare-faults`` wrote each bad copy with ``tests/spares/mutate.tcl``
and ran the checks on it. Every check failed with the expected fault, and
the target passed:

.. list-table::
   :header-rows: 1

   * - Copy
     - Fault
     - Check, faults
   * - placed chip
     - island 023 removed, which widens the spread most
     - floorplan check, 2
   * - placed chip
     - ``spare_000_00`` put ahead of ``u_clk_rst.dp_active_n``
     - floorplan check, 1
   * - routed lane
     - island 004 removed
     - spare cell check, 2
   * - routed chip
     - island 023 removed
     - spare cell check, 2
   * - routed lane
     - ``spare_000_02/A`` left unconnected
     - spare cell check, 1
   * - routed lane
     - ``spare_004_05/A`` moved onto ``spare_000_lo_0``
     - spare cell check, 1
   * - routed lane
     - ``spare_000_02`` removed
     - spare cell check, 1
   * - routed lane
     - ``spare_000_00/CLK`` moved onto ``scan_en``
     - spare cell check, 1
   * - routed lane
     - ``spare_000_00`` put ahead of ``acc_cell[0]``
     - spare cell check, 2; chain walk, 2; chain order of the chip, error

.. code-block:: text

   FAIL: 26 spare islands in turkana_cvl, the plan has 27
   FAIL: spare sg13g2_a22oi_1, ..., sg13g2_xor2_1 in turkana_cvl: 514.2 um from the site at (1634.2, 2133.8) um to the nearest island, the plan allows 270 um
   FAIL: spare flop spare_000_00 is on the chain from u_pad_fea_data7/p2c
   FAIL: 4 spare islands in cvl_lane, the plan has 5
   FAIL: spare sg13g2_a22oi_1, ..., sg13g2_xor2_1 in cvl_lane: 328.3 um from the site at (795.1, 153.1) um to the nearest island, the plan allows 180 um
   FAIL: spare spare_000_02/A is floating
   FAIL: tie cell spare_000_tie_0 drives 9 loads, more than 8
   FAIL: spare island 000: sg13g2_inv_1 3 of 4, against the mix
   FAIL: spare spare_000_00/CLK is not clocked from clk
   FAIL: spare spare_000_00/Q drives spare_chain_link
   FAIL: spare spare_000_00/SCD is on part_cell[1], driven by part_cell[1]$_DFF_PN0_ (sg13g2_sdfrbpq_1), not tied low
   FAIL: spare flop spare_000_00 is on the chain from scan_in
   FAIL: chain from scan_in holds 947 flops, the placement's record 946
   Error: chain_order.tcl, 296 chain 0 from u_pad_fea_data0/p2c passes the spare flop u_lane0/spare_000_00

Before a plan was given, the floorplan check failed with
``spare cells not checked: SPARE_MIX is not set``, as a check that cannot
run must.

The flow's islands
------------------

The flow's spare placement (merged in commit 6d044aa) gave 36 islands at the
top, with the points at half pitch over the control logic, and six in the
lane. ``make chip THREADS=4`` built both levels, and the spare checks of
commit d25528c failed on both placed and both routed databases. The spare
flops' clocks were left unconnected:

.. code-block:: text

   FAIL: spare spare_000_00/CLK is floating
   ...
   spare inputs: 1332 on 180 tie-low nets of at most 8 loads (limit 8), 0 flop clocks from u_pad_clk/p2c
   floorplan check of turkana_cvl: 72 faults

The insertion skips every pin whose type is not SIGNAL before it connects
the clock, and the kit's LEF gives the flop's ``CLK`` the type CLOCK. The
same check found all 12 spare flop clocks of the lane open.

To go on, a scratch script joined every spare flop's clock to the clock
root in both placed databases, as the flow means to, and ``make chip
THREADS=4`` with those databases marked old built the trees and routing
from them. With the checks of commit d1395a2 and the plan figures
``SPARE_ISLANDS_top=36``, ``SPARE_ISLANDS_lane=6``, ``SPARE_SPREAD_top=335``
and ``SPARE_SPREAD_lane=195``, again just above what was measured and not
the plan's, every check passed:

.. list-table::
   :header-rows: 1

   * - Level
     - Islands
     - Cells, tie cells
     - Spread, placed
     - Spread, routed
     - Farthest site
   * - ``turkana_cvl``
     - 36
     - 576, 180
     - 329.0 um
     - 328.8 um
     - north-east corner of the spine (1,634.2, 2,133.8 um)
   * - ``cvl_lane``
     - 6
     - 96, 30
     - 188.4 um
     - 190.8 um
     - south-west corner of the rows (5.0, 5.7 um)

.. code-block:: text

   spare inputs: 1332 on 180 tie-low nets of at most 8 loads (limit 8), 72 flop clocks from u_pad_clk/p2c
   spare inputs: 222 on 30 tie-low nets of at most 8 loads (limit 8), 12 flop clocks from clk
   chain order: 9509 of 9509 scan flops on 8 chains, 120 spare flops outside them
   NETLIST SCAN PASS: 8 chains, 9509 flops, longest 1189, 10944 shift clocks
   reset flops: 6529 checked, 324 data registers, 2656 without reset, 120 spare flops held in reset
   NETLIST RESET_X PASS: outputs known in 4000 cycles after reset, 6529 control flops known

The chains held 1,186 to 1,189 flops. ``make spare-faults`` passed on these
databases as on the test layout, with the floorplan check now also failing
on a floating input, a tie cell with nine loads, an island off the mix and a
spare flop clocked from the scan enable pad. The island that widens the
spread most is 010 at the top (499.1 um placed, 499.6 um routed, at the
spine's south-west corner) and 000 in the lane (317.3 um). ``make -j4
views`` built every view, and the spare cell list has 756 lines of the top
and 126 of the lane.

The top's spread comes from the band above the highest row of points, which
lies about 215 um below the core's north edge, so a plan figure under 329 um
needs another row of islands there.

Not checked
-----------

- The flow's islands were checked only with their clocks joined outside the
  flow. Their spread against the plan's own figures is still to be judged.
- The scan shift was not run with a spare flop in a chain. The chain order
  refuses such a chip before the bench starts.
- A spare input tied high, a spare of a type outside the mix and a spare
  output in use on its own were not made as separate bad inputs. The last was
  seen in the chain case.
- The floorplan check was not run on a bad copy of the lane. It shares its
  count and spread with the spare cell check, which failed on the lane.
