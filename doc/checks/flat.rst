Flat timing, clock insertion and flat utilization
=================================================

Sign-off times each level alone, and the chip sees each lane only through the
lane's Liberty view. These checks link the routed chip netlist with the routed
lane netlist, so that every lane register is timed in place under the chip's
own constraints and clock tree. They also measure clock insertion from the
clock ports to every register of both levels and the chip's flat utilization
on the final layouts.

``make flat-checks`` runs all three after routing and exits non-zero on a
miss. ``flat-timing``, ``flat-clocks`` and ``flat-utilization`` run each part
alone. Reports go to ``build/flat``, one file per mode and corner.

Flat timing
-----------

``scripts/flat_design.tcl`` reads the corner's Liberty for cells, SRAMs and
pads, reads both routed netlists and links ``turkana_cvl`` with its hierarchy
kept. It then reads the chip's extraction and the lane's extraction once for
each lane instance (``read_spef -path u_lane0`` and so on), and the mode's
chip constraints with ``::clock_tree_built`` set, so that the forwarded host-out
clock takes the built tree and not the stand-in source latency. Clocks are
propagated. ``scripts/flat_timing.tcl`` runs in one session per mode and
corner, because corners in one session mix their clock latencies.

Note that the hierarchical link gives each lane after the first a module of its
own (``cvl_lane_u_lane1``). The lanes are therefore found by the prefix of
their module name. A search for ``cvl_lane`` alone finds only ``u_lane0``.

The router writes one extraction, with the kit's nominal rules. Sign-off takes
its slow corner with the capacitance times 1.12 and its fast corner times 0.88,
so ``scripts/scale_spef.py`` writes a copy of both extractions for each corner
with every ground and coupling capacitance scaled by that factor. Resistance is
kept as extracted. Net names stay escaped as the router wrote them
(``u_clk_rst\.dp_count\[0\]``), and the reader matches them to the escaped
netlist names without any change.

The check fails on any of these:

- a driver with no parasitics or partial parasitics, which is how a lane read
  to the wrong instance or a netlist from another stage shows,
- any setup or hold violation, recovery and removal included,
- an unconstrained endpoint that is neither an output port carrying a clock
  (``hout_clk``) nor an input bounded by ``set_max_delay`` with hold cut.

For each lane the report gives the worst setup and hold path into it, out of
it and inside it. Paths into a lane pass one of its data input pins and paths
out of it one of its outputs. The lane's clock pin is left out of the inputs,
because a lane's Liberty view launches its outputs through that pin. With
``LANE_VIEW`` set to a lane Liberty view, the same script times the chip as
sign-off does, for comparison.

Clock insertion
---------------

``scripts/clock_report.tcl`` reads the design as above, in the functional and
shift modes at each corner, once for the chip and once for the lane alone with
the lane's constraints. The mode's 5% derates are set to 1 first, so the
figures are the tree's own delays. Every register, latch and SRAM clock pin is
a sink. The active edge of each sink is its rising edge, and where the tree
inverts the clock (the host-out launch flops) that edge comes from the source's
falling edge, so half a period is taken off.

For each clock the report gives the count, minimum, mean, maximum and spread of
insertion over all sinks, over all registers, and over the registers of the
top and of each lane. It then gives each SRAM's clock arrival and how far it
runs ahead of the mean of its level's registers, followed by the skew between
joined registers with uncertainty and CRPR.

The check fails on a register clock pin that no clock reaches and on an SRAM
clock that arrives after the mean of its registers, because the read path
budget counts on the SRAM clock being early.

Flat utilization
----------------

The specification defines utilization as the leaf cells of both levels as
synthesized plus the SRAMs of both levels, over the top's core. The lane is
counted in a session of its own, because a session holds one database.
``scripts/flat_utilization.tcl`` counts every standard cell of the final
layouts that serves the function, in four classes: registers, clock tree
cells (those driving a clock net), delay cells and other logic. Fill, antenna
diodes and the pad ring are left out. The synthesized areas come from the
figures that each floorplan wrote before the scan swap.

The check fails when the flat figure as synthesized is more than 3 points off
the 56% target. The final layout's figure by the same definition is printed
beside it, with the points that each class takes, and with the lane's own
utilization and the top's figure with the lanes as blocks.

Results on the release layout
-----------------------------

The figures below are from the layout checks of ``make signoff`` of release 1.1, in the clean checkout
of commit ``a46b5dd`` (``runs/release_1_1.rst``); the clean checkout of ``88dbbdf`` built the same
layout and gave the same figures. Flat timing reads
the router's extraction of each level scaled to the corner, with the lanes' netlists in place. The
sign-off columns are sign-off's own slack check of the same layout, which extracts the chip itself
and times the lanes by their Liberty views.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup flat (ns)
     - Setup sign-off (ns)
     - Hold flat (ns)
     - Hold sign-off (ns)
   * - func
     - slow
     - 0.489
     - 0.552
     - 0.131
     - 0.166
   * - func
     - typ
     - 1.138
     - 1.199
     - 0.090
     - 0.125
   * - func
     - fast
     - 1.436
     - 1.468
     - 0.063
     - 0.073
   * - shift
     - slow
     - 0.751
     - 1.088
     - 0.131
     - 0.166
   * - shift
     - typ
     - 3.903
     - 4.077
     - 0.090
     - 0.125
   * - shift
     - fast
     - 5.529
     - 5.594
     - 0.063
     - 0.073
   * - mbist
     - slow
     - 0.489
     - 0.552
     - 0.131
     - 0.166
   * - mbist
     - typ
     - 1.138
     - 1.199
     - 0.090
     - 0.125
   * - mbist
     - fast
     - 1.436
     - 1.468
     - 0.064
     - 0.092

The worst setup path at the slow corner is the same in both (``u_operand`` lane 1 operand select, inside
the top), and the flat figure is 63 ps lower. The thinnest hold is the scratch SRAM's data input
(``u_fitter.u_engine.sram_din[0]``) at the fast corner. Flat timing is the lower of the two in every
mode and corner. The lane's views are written from its extraction scaled to their corner, with the
same factors as the flat run.

Insertion of ``clk`` in the functional mode (ns):

.. list-table::
   :header-rows: 1

   * - Corner
     - All registers
     - Spread
     - Top flops
     - SRAMs ahead of their level's register mean
   * - slow
     - 1.719 to 2.152
     - 0.433
     - 1.800 to 2.152
     - 0.33 to 0.47 ping buffers, 0.39 scratch, 0.58 lane banks
   * - typ
     - 1.067 to 1.335
     - 0.268
     - 1.124 to 1.335
     - 0.20 to 0.27 ping buffers, 0.25 scratch, 0.36 lane banks
   * - fast
     - 0.695 to 0.882
     - 0.187
     - 0.736 to 0.882
     - 0.13 to 0.16 ping buffers, 0.16 scratch, 0.24 lane banks

Each lane's own registers span 0.098 ns at the slow corner (0.812 to 0.910 ns at the lane's pin). The
four ping buffers run 0.33 to 0.47 ns ahead of the top registers at the slow corner, against the 0.5 ns
that their read path budget assumes; the read paths still meet setup with the margins above. In the
shift mode every domain runs on ``clk`` and the spread over all registers grows to 1.28 ns at the slow
corner, set by the host-out launch flops at 3.0 ns.

.. list-table::
   :header-rows: 1

   * - Utilization
     - Value
   * - Flat, as synthesized (target 56%)
     - 55.9%
   * - Flat, final layout
     - 64.1%
   * - Registers, clock tree, delay cells, other logic (points)
     - 16.5, 0.8, 0.3, 12.4
   * - Lane, own core, final layout
     - 88.7%
   * - Top with the lanes as blocks
     - 68.6%

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - flat timing
     - lanes searched by the module name ``cvl_lane``, so that only ``u_lane0`` gets its extraction
     - 13,569 unannotated drivers and 12 hold violations, exit 1
   * - flat timing
     - the lane's placed netlist with its routed extraction
     - 128 unannotated and 368 partially annotated drivers, exit 1
   * - flat timing
     - ``clk`` period tightened to 7.5 ns, typical corner
     - setup -1.184 ns at 9 endpoints, exit 1
   * - clock insertion
     - functional constraints without ``hin_clk``
     - 162 register clock pins with no clock, exit 1
   * - flat utilization
     - target 50%
     - 56.0% off the target by more than 3 points, exit 1

Limits
------

- The scaled extraction stands in for sign-off's corner extraction, which
  also sets via resistances of its own. Its slack can differ by some tens of
  picoseconds.
- Coupling capacitance is timed as grounded, so crosstalk is not analysed.
- Slew, capacitance and fanout limits are left to sign-off, which sees the
  same cells at each level.
- Clock insertion is reported for the functional and shift modes. The memory
  test mode has the functional clocks.
