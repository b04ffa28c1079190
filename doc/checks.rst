Checks of the final layout
==========================

Sign-off judges each level on its own, and its verdict on timing, slew,
routing, antennas by the technology LEF, density, the kit's decks, LVS,
workload power and IR drop is final. The project adds checks only where
sign-off makes no judgement. Each one reads the routed databases, runs in
``make signoff`` beside the sign-off runs, and exits non-zero on a miss.

The chip's checks judge the routed chip in ``build/flow/top``, which
``CHIP_LAYOUT`` names, and write under folders named after it (``top``).

Both levels carry islands of spare cells for metal-only changes. The
floorplan check (``make floorplan-check``) counts them on the placed
databases, measures their spread and checks their tie cells and clocks, and
the netlist checks judge them again on the routed layouts. Spare flops are held
in reset outside the scan chains, and every check that counts flops counts
them apart: the chain walk, the chain order and scan shift, and the list of
flops that the four-state reset simulation checks. The flat clock report
counts them among the registers, since they are sinks of the tree. ``make spare-faults``
shows each spare check failing on a bad input, and CI runs its floorplan
part.

.. list-table::
   :header-rows: 1

   * - Target
     - What it judges
     - What sign-off leaves out
   * - ``antenna-check``
     - the kit's antenna deck with a diode counted only from the layer where
       it joins, on the lane GDS and the filled chip GDS
     - Sign-off's antenna check reads the technology LEF's rules and sees a
       lane only through its abstract, which has no antenna values. The
       kit's deck counts a driver that only a higher metal joins.
   * - ``power-grid``
     - static drop and DC electromigration of VDD and VSS of both levels at
       the memory test's activity, at the fast corner, on every grid layer,
       via and supply pad
     - Sign-off computes drop at the functional workload alone (about a
       fifth of the full load) and does not judge current density.
   * - ``flat-checks``
     - timing of the chip with the routed lane netlists and their parasitics
       in place, in every mode and corner, clock insertion from the clock
       ports to every register of both levels, and the flat utilization
     - Sign-off times the chip with each lane as a Liberty view, so a path
       inside a lane is never timed against the chip's clock tree, and no
       report spans both levels.
   * - ``netlist-checks``
     - no test logic between a macro's functional pins and its functional
       registers, the eight scan chains traced from pad to pad with their
       lengths, and the spare cells of both levels: count and mix of the
       islands, their spread against the plan, inputs tied low with at most
       eight loads per tie cell, flops clocked from the clock root and on no
       chain
     - Sign-off traces no scan chain, does not look at the structure around
       a macro and knows nothing of spare cells.
   * - ``spare-faults``
     - each spare check of the floorplan and netlist checks failing on a
       copy of the layout with an island removed, an input floating, a tie
       cell with nine loads, an island off the mix, a flop clocked from scan
       enable or a spare flop in a chain
     - It judges the spare checks rather than the layout.
   * - ``netsim``, ``netsim-faults``
     - scan shift through every chain, memory test runs and the four-state
       reset, on the routed chip netlist with the four routed lane netlists,
       and each bench failing on a netlist with a planted fault
     - Sign-off's gate simulation holds ``scan_en`` and ``test_mode`` at 0,
       starts from two-state values, and runs each lane as its RTL inside
       the chip netlist.
   * - ``pad-list``
     - the pad table of the package pins, written again from the routed
       database and compared with the committed one
     - Sign-off does not know the package or its pin numbers.
   * - ``mask-cases`` (in CI, not in ``make signoff``)
     - the mask comparison on its bad inputs: the lane's GDS with a box added on ``Metal1`` must fail
       with only ``Via1`` to ``Metal5`` allowed to differ, and with a box on ``Metal3`` pass and name
       the changed layer
     - The comparison serves ``release-compare`` and a metal-only change (integration notes,
       "Metal-only changes"), which sign-off's frozen check reads by DEF layer, not by mask.
   * - ``release-compare`` (not in ``make signoff``)
     - a checkout's routed DEF of the lane and the chip against a released build's, byte for byte,
       and the chip's GDS against the released one on every layer
     - Sign-off judges a layout, not whether it is the one released.

``make signoff`` holds the checks and the sign-off runs within a memory budget (Makefile, MEMORY;
run record "make signoff from a clean checkout", memory). The antenna check and the release comparison
state their peaks, which follow ``THREADS``.

The fill is not checked by the project. Sign-off's drc runs the kit's density
deck, filler tables and extra rules on the filled GDS and holds it to the
routed database, so ``make fill-report`` only gives the density figures of
each layer, as described in "Fill and density".

.. toctree::
   :glob:

   checks/*
