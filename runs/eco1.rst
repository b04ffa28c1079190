ECO 1: pairs of the average in the velocity report
=================================================

ECO 1 puts the number of ping pairs of the fitted average into bits 7:3 of the velocity report's byte
15, which release 1.1 sends as 0 (``doc/interface_packets.rst``, Velocity report). It is made on the
routed chip of release 1.1, as a change reaches a block after tape-out: the RTL, testbench, model and
flow of release 1.1 stay as they are, and ``make`` still builds release 1.1's databases. The lane is
not touched and keeps its release 1.1 views.

Patch
-----

``eco/rtl.patch`` changes three files of the RTL (14 lines):

- ``cvl_tracker`` keeps the sequencer's held pairs (``avgn_held``, which is ``AVG_N`` clamped to 1 to
  16 when the average started) in ``avg_pairs`` when the average completes, beside ``avg_ws``, and
  copies them to a new output ``fit_pairs`` when the fit starts, beside ``bottom_cell``.
- ``turkana_cvl`` wires ``fit_pairs`` from the tracker to the host-out transmitter.
- ``cvl_host_tx`` loads ``{fit_pairs, bottom_cell}`` as byte 15 of the report frame.

An average completes at least one ping (285 instants, about 220,000 cycles) after the one before, and
its bottom pick and fit start within a few hundred cycles, so ``avg_pairs`` cannot be overwritten
before the fit takes it. ``eco/bench.patch`` changes the model, the testbench and the case generator
(``doc/verification.rst``, ECO 1). ``make eco-sources`` applies both patches to copies of the
released sources in ``build/eco1/src`` and generates the patched cases there.

Why an all-layer ECO
--------------------

Release 1.1 has no spare cells, so the change cannot be made in metal alone. ECO 1 is an all-layer
ECO that keeps every unchanged cell where it is: new cells go into free sites near their fan-in, the
released cells are locked while they are placed, and only the nets that the patch changes are routed
again. The base layers change where the new cells stand and where fill cells gave way to them.

Stage
-----

The patched RTL is synthesized as release 1.1's RTL was (``build/flow/eco1/synth.v``). That netlist is
``files.synth`` of the ECO's sign-off configuration, so sign-off's equivalence check proves the ECO
layout against it, and its RTL check compares the layout with the patched RTL.

``scripts/eco_patch.py`` takes from that netlist the fan-in cones of the registers that the patch
changes or adds: ``u_host_tx.frame[3]`` to ``frame[7]`` (changed) and ``u_tracker.avg_pairs[4:0]`` and
``u_tracker.fit_pairs[4:0]`` (new). A cone ends at registers, macros and pads, which the routed
database has under the same names. The cones hold 84 logic cells. The stage ``flow/eco1.tcl`` then
works on release 1.1's routed database:

- It removes the fill cells and starts an incremental global route.
- It creates the cone cells and the ten new flops, connects the changed registers' D pins to their new
  cones, and removes the five gates whose only load was the old constant-0 load of frame bits 3 to 7.
- Each new flop takes its clock, reset and scan enable from the nearest released flop on the same net
  of the synthesized netlist whose net has room under Liberty's fanout limit of 8, so the clock,
  reset and scan-enable trees keep their buffers.
- The new flops are scan flops, like every flop of the release, and join the chain that runs through
  the nearest released flop of the same clock (``u_tracker.candidate[1]``), in front of it, so no
  lockup latch is needed. That chain, from ``fea_data6`` to ``hout_data6``, grows from 1,188 to 1,198
  flops. The flops are in the chain so that scan tests them and their cones like the rest of the
  chip.
- The released cells are locked, the new cells are legalized, and only the patch's cells and nets may
  be repaired (slew, capacitance, setup with 0.1 ns and hold with 0.1 ns of margin).
- Nets that gained or lost pins lose their wires, and the incremental global route and the detailed
  route wire them again. The fill cells go back under their old names where they still fit, and new
  fill closes the gaps.
- It writes the database, DEF, netlist, extraction, scan chain list and the list of added cells. The
  GDS is merged, sealed and filled as the release's is.

Result
------

.. list-table:: Patch on the routed chip (ECO stage and sign-off's frozen check)
   :header-rows: 1

   * - Figure
     - Estimate before the first run
     - Goal (twice the estimate)
     - ECO 1
   * - cells added
     - 110
     - 220
     - 85: 10 flops, 67 cone cells, 5 fanout buffers and 3 rebuilt gates of the repair
   * - cells removed
     - 10
     - 20
     - 5 (``_48256_``, ``_48257_``, ``_48259_``, ``_48260_``, ``_48261_``)
   * - cells resized, cells moved
     - 0
     -
     - 0, 0
   * - nets rerouted
     - 140
     - 280
     - 204
   * - fill cells
     -
     -
     - 147 of 81,899 gave way, and new fill closes the gaps

Of the 84 cone cells, the repair removed 12 synthesized buffers and rebuilt two cones in three gates.
The detailed route ended with no violation and the antenna check with none. The patch's cells lie
between x = 1,080 and 1,602 um and y = 1,275 and 1,718 um, in the spine: the pairs registers near the
tracker and the frame load logic near the host-out transmitter. The frozen check keeps ports, pins,
pin order, outline, placement and the clock tree of release 1.1, and lists the five removed gates and
the ten new clock sinks with their reason.

Timing
------

Sign-off times every mode at every corner. The ECO moves no figure by more than 5 ps, since its
paths have slack to spare and the released paths keep their cells and wires:

.. list-table:: Worst slack by sign-off (ns): release 1.1 and ECO 1, both judged by make signoff of
   the release 1.2 commit
   :header-rows: 1

   * - Mode, corner
     - Setup, release 1.1
     - Setup, ECO 1
     - Hold, release 1.1
     - Hold, ECO 1
   * - func, slow
     - +0.552
     - +0.551
     - +0.166
     - +0.166
   * - func, typical
     - +1.199
     - +1.202
     - +0.125
     - +0.125
   * - func, fast
     - +1.468
     - +1.468
     - +0.073
     - +0.073
   * - shift, slow
     - +1.088
     - +1.085
     - +0.166
     - +0.166
   * - shift, typical
     - +4.077
     - +4.075
     - +0.125
     - +0.125
   * - shift, fast
     - +5.594
     - +5.594
     - +0.073
     - +0.073
   * - mbist, slow
     - +0.552
     - +0.551
     - +0.166
     - +0.166
   * - mbist, typical
     - +1.199
     - +1.202
     - +0.125
     - +0.125
   * - mbist, fast
     - +1.468
     - +1.468
     - +0.092
     - +0.092

The worst setup path is still the operand select of lane 1 and the worst hold the scratch SRAM's
data input, both outside the patch. ``make eco-paths`` times the patch flat through the lanes, in
each mode, with the extraction scaled to the corner as in the flat timing check:

.. code-block:: text

   mode   check          slack     path
   func   setup, slow    +3.20 ns  u_clk_rst.u_rst_core.sync_q to frame[3] RESET_B (recovery)
                         +4.33 ns  u_host_tx.bytes_left[3] to frame[6] D
                         +6.64 ns  u_tracker.fit_pairs[3] to frame[6] D (out of the new flops)
   func   hold, fast     +0.78 ns  u_clk_rst.dp_active_n to fit_pairs[1] RESET_B (removal)
   shift  setup, slow    +5.17 ns  rst_n to fit_pairs[2] RESET_B
   shift  hold, fast     +0.17 ns  u_tracker.track_ws[4] to avg_pairs[0] SCD (the chain's new link)
   mbist  as func

No ``hout_data`` pad is driven from new logic. The patch ends at ``frame[7:3]``, two registers
ahead of the host-out launch registers, whose paths to the pads are those of release 1.1. Sign-off
gives the host-out pins the same margins as before within 5 ps:

.. code-block:: text

   output_setup/func/slow_1p08V_125C  0.66966 ns  u_host_tx.hout_data[3]$_DFF_NN0_/Q to hout_data[3]
   output_setup/func/fast_1p32V_m40C  1.4684 ns   u_host_tx.hout_data[7]$_DFF_NN0_/Q to hout_data[7]
   output_setup/shift/slow_1p08V_125C 1.0846 ns   u_host_tx.hout_valid$_DFF_NN0_/Q to hout_data[7]
   output_hold/shift/fast_1p32V_m40C  2.3753 ns   clk to hout_clk
   output_setup/mbist/slow_1p08V_125C 0.66966 ns  u_host_tx.hout_data[3]$_DFF_NN0_/Q to hout_data[3]

against +0.665 ns (func and mbist, slow) and +1.088 ns (shift, slow) in release 1.1. The pin timing
session on the ECO layout reads ``hout_data[3]`` settled 15.846 ns before the rising edge of
``hout_clk`` at the slow corner (15.85 ns in release 1.1).

Power and drop
--------------

.. list-table:: Power and drop by sign-off, typical corner, on the workload
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO 1
   * - chip power
     - 41.45 mW
     - 41.52 mW
   * - clock tree
     - 5.40 mW
     - 5.42 mW
   * - static drop, top
     - 0.396% (``VDD``)
     - 0.396% (``VDD``, 4.75 mV)

The workload run is the same in both, but its reports now carry the pairs, so frame bits 3 to 7
toggle where they held 0, and the ten new flops take their share of the clock.

Sign-off
--------

Sign-off of the ECO's configuration, ``signoff/turkana_cvl_eco1.toml``, in ``make signoff`` of a clean
checkout of 6b4990a (``runs/release_1_2.rst``):

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  bench        14 of 14 items passed     (the runs took 56 s in all; release 1.1's bench 48 s
                                                 in the same make signoff, a few minutes before)
   PASS  equiv        6 of 6 items passed       (compared only with scan_en = 0, test_mode = 0)
   PASS  frozen       7 of 7 items passed       (placement: frozen.except allows 5 changes;
                                                 clock_tree: frozen.except allows 10 changes)
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  rtl          7 of 7 items passed       (29 of 18786 compare points rest on 20000 random cycles,
                                                 in the fitter's multiplier, as in release 1.1)
   PASS  mutants      2 of 2 items passed       (26 of 30 and 18 of 20 caught, as in release 1.1)
   PASS  lvs          26 of 26 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed       (cells_added 85, cells_removed 5, nets_rerouted 204)
   PASS  record       19 of 19 items passed
   SIGNOFF PASS turkana_cvl_eco1: 32 passed; not applicable: rebuilt, faults

Every layout check of ``make signoff`` passed on the ECO's layout, and each of its bad inputs failed:
flat timing +0.487 ns setup (slow) and +0.063 ns hold (fast), flat utilization 64.2% as built, the
scan shift (8 chains, 9,509 flops, longest 1,198, every flop at its chain position), the memory test
(5,150 to 5,152 cycles to the ``status`` pad), the four-state reset run, the netlist checks, the
full-load grid (141.87 mW, ``VDD`` drop 1.170% and 1.295% with the lane's own, worst supply pad at
0.43 of its rating), no strict antenna marker and the pad list equal to the committed table.
``make release-signoff`` passed the release bars of the lane and of ``turkana_cvl_eco1``
(``runs/release_1_2.rst``).

The bench figures that sign-off records are unchanged (524, 15,446 and 5,152 cycles). The patched
runs simulate 1.2% more chip time. In the make signoff above, with other checks beside both runs, the
released bench took 48 s and the patched one 56 s. Run alone afterwards on the same machine and the
same clone, with nothing else loading it, sign-off's bench check noted:

.. code-block:: text

   signoff run ... --only bench     release 1.1 bench   patched bench
   first pair, one after the other       49 s               49 s
   second pair                           46 s               44 s

So the patch costs no measurable bench time, and the 8 s of the make signoff came from the load
beside it. On this machine both benches are over sign-off's 40 s even when it is idle, where the
machine of release 1.1 ran the released bench in 37.3 s.

Not done
--------

- The new logic is a copy of the synthesized cones. It repeats the average-complete decode and the
  frame-load decode that the released logic already has (about 20 cells), since no tool computes a
  smaller functional patch.
- The ECO's flat utilization "as synthesized" is that of release 1.1's synthesis, since the checks
  read release 1.1's floorplan figures.
