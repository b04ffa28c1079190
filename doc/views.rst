Hand-off views
==============

The views of the chip (``turkana_cvl``) and of the lane (``cvl_lane``) are
taken from the routed databases of the flow, the same ones that sign-off
judges. ``make views`` writes them into ``build/views/``, together with a
manifest that names the release. It never starts a flow stage while the routed files exist, so a
later edit of the Makefile or the constraints leaves the layout alone. Each
session that reads a database runs on its own, so ``make -j`` runs the
corners side by side.

Views
-----

Files are named by level (``LEVEL`` is ``turkana_cvl`` or ``cvl_lane``),
corner (slow, typ, fast) and mode (func, shift, mbist).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
     - Kit SRAM models
   * - GDS
     - ``gds/LEVEL.gds``
     - Mask data. The chip's GDS holds the merged lanes, the seal ring and
       the fill.
     - no, but it holds the kit's SRAM layouts
   * - Netlist
     - ``verilog/LEVEL.v``
     - Gate-level simulation and equivalence checks of the routed design
     - no
   * - Netlist with supplies
     - ``verilog/LEVEL_pg.v``
     - LVS, power-aware simulation and the package's supply list
     - no
   * - Parasitics
     - ``spef/LEVEL_CORNER.spef``
     - Timing and power of the routed design at each corner
     - no
   * - Constraints
     - ``sdc/LEVEL_MODE.sdc``
     - Timing in any timer, with propagated clocks
     - no
   * - Abstract
     - ``lef/cvl_lane.lef``
     - Placing and routing the lane in the chip
     - yes, the SRAM's LEF is read with the database
   * - Abstract
     - ``lef/turkana_cvl.lef``
     - Package work: outline, the 72 bond pads as pins, blockages
     - yes, the SRAMs' LEF is read with the database
   * - Timing model
     - ``lib/cvl_lane_CORNER.lib``
     - Timing the chip with the lane as a cell
     - yes, the paths through the SRAM use its Liberty
   * - Timing model
     - ``lib/turkana_cvl_CORNER.lib``
     - Board timing at the chip's pins, in functional mode
     - yes, through the SRAMs' and the lanes' Liberty
   * - Scan chain order
     - ``scan/chain_order.txt``
     - Test pattern generation and tester set-up
     - no
   * - Spare cell list
     - ``spares/spare_cells.txt``
     - Metal-only changes: every spare cell and its tie cells at both
       levels, with type, place, level and island
     - no
   * - Manifest
     - ``manifest.txt``
     - Size and SHA-256 of each view, the commit and whether the tree was
       clean, and the checksums and dates of the flow's databases, GDS and
       route logs
     - no

The SRAMs' Liberty and LEF views are the kit's. A view that rests on them is
only as good as those models, and the kit gives no other source of SRAM
timing or SRAM blockages.

How they are made
-----------------

The GDS, the lane's abstract and the lane's timing models are copies of the
flow's files, which sign-off read. The lane's model of each corner comes from
the parasitics of that corner, scaled as below. The chip's timing model is written in one
session per corner, from the functional constraints, with the lanes by their
Liberty.

Each database is extracted again with the flow's rules, and the result must
match the flow's own extraction net by net, in capacitance and resistance,
to within 0.01%. The chip's worst net differs by 1.5e-5 in resistance, and
the lane's extraction is identical. The typical corner is the extraction
itself. As in sign-off and the flat timing, the slow corner takes every
capacitance times 1.12 and the fast corner times 0.88, with resistance
unchanged.

The constraints of each mode are read after the tree has been built, at the
three corners at once, each with its own parasitics, and are written back
with propagated clocks. The written file is then held to plain SDC. Every
line must be an SDC command whose objects come from SDC queries or lists,
with no variables, procedures, conditionals, ``source`` or ``expr`` outside
braced names. The library name is removed from the driving cell, so that
the file reads at any corner. Each committed constraint file fails this
check.

The spare cell list is read from the routed database of each level in a
session of its own. It has one line per cell of the islands, tie cells
included:

.. code-block:: text

   # lane u_lane0 at 1634.400 430.920 R0
   spare_000_00 sg13g2_sdfrbpq_1 501.120 1716.120 R0 turkana_cvl 000 free

The fields are the instance, its master (the type), the lower-left corner of
the placed cell in um as in DEF, its orientation, the level, the island and
its state: ``free``, ``tie`` for a tie cell, or the change that used it, so
that the next change starts from the free ones. Every spare of release 3.0 is
free.
A lane's cells are given in the lane's own coordinates. Each lane instance
holds them all, and the comment lines give every lane instance's corner and
orientation in the chip. A level without spares, or a spare that is not
placed, fails the view. The lines above come from the flow's islands in run
record "Spare cell checks", not from the release.

The chip's abstract must have the die's outline, blockages, and one pin that
covers each of the 72 bond pads. The check fails on an abstract with one pad
pin removed and on the lane's abstract.

Limits
------

- The pin budgets of the lane take a reference register from the clock
  arrivals. Sign-off picks it at each corner, and the written file holds the
  one register that suits all three. In the lane's modes the worst slack then
  moves by at most 1.5 ps against the committed constraints. The chip's
  constraints give the same slacks at every corner and mode.
- The timer leaves exceptions given by ``-through`` or ``-to`` out of a
  timing model. The chip's model therefore times the transmit and status
  pads over one cycle instead of two, and is pessimistic there.
- The chip's abstract blocks every layer in use over the whole die, and its
  TopMetal2 blockage also covers the bond pads. A tool that reads it must
  take the pad pins over the blockage.
- The chip's timing model covers functional mode only. Shift and memory test
  timing at the pins is in the constraint views.
