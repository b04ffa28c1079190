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

Results on the routed snapshot
------------------------------

The figures below are from the routed snapshot of both levels. Flat timing
(flat) and timing with the lanes' views (views) use the same scaled
extractions and agree within 10 ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup flat (ns)
     - Setup views (ns)
     - Hold flat (ns)
     - Hold views (ns)
   * - func, mbist
     - slow
     - -0.216
     - -0.216
     - 0.237
     - 0.238
   * - func, mbist
     - typ
     - 1.176
     - 1.176
     - 0.117
     - 0.117
   * - func, mbist
     - fast
     - 1.467
     - 1.467
     - 0.046
     - 0.046
   * - shift
     - slow
     - 0.814
     - 0.823
     - 0.237
     - 0.238
   * - shift
     - typ
     - 3.502
     - 3.502
     - 0.117
     - 0.117
   * - shift
     - fast
     - 5.033
     - 5.029
     - 0.046
     - 0.046

The slow corner misses setup at three ``u_operand.op_b`` endpoints (TNS
-0.354 ns). With the router's nominal extraction the same path passes at
+0.315 ns. Every path across a lane boundary has at least 0.22 ns of hold at
the fast corner and 1.15 ns of setup at the slow corner. On these paths the
flat figures are up to 65 ps worse than the views' at the slow corner and
16 ps worse at the fast corner, because the lane's views are written from its
nominal extraction while the flat run scales the lane's capacitance too. With
the nominal extraction on both sides the two agree within 8 ps.

Insertion of ``clk`` in the functional mode (ns):

.. list-table::
   :header-rows: 1

   * - Corner
     - All registers
     - Spread
     - Top flops
     - Lane registers at the chip
     - Lane registers at the lane pin
     - SRAMs ahead of their registers
   * - slow
     - 1.730 to 2.192
     - 0.462
     - 1.770 to 2.192
     - 1.773 to 1.916
     - 0.827 to 0.912
     - 0.20 to 0.41 top, 0.59 lanes
   * - typ
     - 1.065 to 1.366
     - 0.300
     - 1.104 to 1.366
     - 1.101 to 1.208
     - 0.512 to 0.574
     - 0.12 to 0.26 top, 0.37 lanes
   * - fast
     - 0.692 to 0.889
     - 0.198
     - 0.726 to 0.889
     - 0.722 to 0.801
     - 0.332 to 0.373
     - 0.08 to 0.16 top, 0.24 lanes

The four ping buffers run only 0.20 to 0.34 ns ahead of the top registers at
the slow corner, against the 0.5 ns that their read path budget assumes. The
lane banks keep 0.59 ns. In the shift mode every domain runs on ``clk`` and the
spread over all registers grows to 1.17 ns at the slow corner, set by the
host-out launch flops at 2.90 ns.

.. list-table::
   :header-rows: 1

   * - Utilization
     - Value
   * - Flat, as synthesized (target 56%)
     - 56.0%
   * - Flat, final layout
     - 63.3%
   * - Registers, clock tree, delay cells, other logic (points)
     - 16.1, 0.8, 0.4, 11.6
   * - Lane, own core, final layout
     - 87.8%
   * - Top with the lanes as blocks
     - 68.0%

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
