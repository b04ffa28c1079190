Release 2.0
===========

Release 2.0 is commit 7eb7795, the next tape-out of release 1.2's die. ECO 1 is part of the RTL, both
levels carry spare cells for metal-only changes, and every SRAM clock tap is aimed by its own arrival.
Outline, package, pad list, pad order, pin sides, macro and lane positions, modes, clocks and sign-off
constraints are those of release 1.2.

It was built and judged once from a fresh clone of that commit in a folder beside the project, so that
the lock check reaches the locked limits, with an empty build folder, an empty home folder and only the
kit and tool paths in the environment. The commands are given from the folder that holds the project's
checkout (``turkana-cvl`` here), and the build folder can be any empty scratch folder:

.. code-block:: text

   git clone turkana-cvl turkana-cvl-2.0 && cd turkana-cvl-2.0 && git checkout 7eb7795
   mkdir -p ../scratch/turkana-cvl-2.0 && ln -s ../scratch/turkana-cvl-2.0 build
   env -i PATH="$PATH" PDK_ROOT="$PDK_ROOT" PDK="$PDK" FLOW_HOME="$FLOW_HOME" \
     PYTHON_EXE="$PYTHON_EXE" HOME="$(mktemp -d)" sh -c 'make chip; make lane'
   then, in the same environment: make signoff followed by make views, and beside them
   make release-signoff once the chip's sign-off run had ended

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make chip``, ``make lane``
     - both levels to GDS, exit 0
     - 3.5 min
   * - sign-off of ``cvl_lane``
     - SIGNOFF PASS, 29 checks
     - 2 min
   * - sign-off of ``turkana_cvl``
     - SIGNOFF PASS, 31 checks, with the die-area goal and every figure within its bound of
       ``runs/signoff.csv``
     - 45 min
   * - layout checks, three at a time beside the sign-off runs
     - every check passed and every bad input failed: strict antennas (0 markers at both levels),
       flat timing, clocks and utilization, netlist checks with the spare cells, netlist simulations and
       their faults, spare-cell bad inputs, pad list and its fault, full-load grid
     - within the 66 min of make signoff, the chip's strict antenna check the longest
   * - ``make signoff`` as a whole
     - exit 0, with the verdict lines of both runs
     - 66 min
   * - ``make views``
     - every view and the spare-cell list (925 spares and tie cells of both levels), with the manifest
       (``chip turkana_cvl release 2.0``, ``tree clean``), exit 0
     - under 1 min
   * - ``make release-signoff``
     - SIGNOFF PASS ``cvl_lane``, 29 checks, and SIGNOFF PASS ``turkana_cvl``, 31 checks, with
       nothing pending; the kit's extra rules are left out at a release of this size
     - 25 min

.. code-block:: text

   SIGNOFF PASS cvl_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS turkana_cvl: 31 passed; not applicable: frozen, rebuilt, faults
   release bars: SIGNOFF PASS cvl_lane: 29 passed; SIGNOFF PASS turkana_cvl: 31 passed
   figures: bench_instant_cycles=524 bench_fit_cycles=15446 bench_bist_cycles=5152 synth_cells=31042
     die_area_um2=7.0553e+06 core_area_um2=3.6621e+06 cell_area_um2=7.2537e+05 wire_length_um=2.9521e+06
     power_mw=42.032 period_ns=8.68 setup_slack_ns=0.66247 hold_slack_ns=0.075813 timed_endpoints=52895
   PASS  bench   (turkana_cvl: the runs took 42 s in all)

.. code-block:: text

   NETLIST SCAN PASS: 8 chains, 9509 flops, longest 1189, 10944 shift clocks
   chain order: 9509 of 9509 scan flops on 8 chains, 104 spare flops outside them
   NETLIST BIST PASS: 13 runs, 5150 to 5152 cycles from the start to the status pad
   NETLIST RESET_X PASS: outputs known in 4000 cycles after reset, 6529 control flops known
   spare cells of turkana_cvl: 608 in 32 islands, with 192 tie cells (plan: 32 islands)
     sg13g2_nand2_1  96  32  289.0 um  292.5 um      (every type at 289.0 um)
   spare cells of cvl_lane: 95 in 5 islands, spread 220.5 um against 228.8 um
   spare inputs: 1408 on 192 tie-low nets of at most 8 loads (limit 8), 64 flop clocks from u_pad_clk/p2c
   drop VDD 1.132 % (limit 2.0 %), drop VDD with the lane's own 1.273 % (limit 3.0 %)
   full-load power 142.16 mW, core 137.28 mW (SRAMs 55.27 mW), pads 4.88 mW
   POWER GRID PASS turkana_cvl
   strict antennas: gates over a limit: 0 (chip and lane), PASS
   flat: setup +0.597 ns (func, slow), hold +0.057 ns (shift, fast), +0.086 ns (func, fast)
   flat utilization as synthesized: 55.9% (target 56%); of the final layout: 64.4%

CI on commit 7eb7795: 8 passed, 0 failed, in 10 minutes (591 s), in another fresh clone with an empty
home folder. Its steps are the lock, design, bench, coverage and mutants of both levels, the flow
through global placement, equivalence of the placed netlists, the floorplan check with its spare
bad inputs, early sign-off and the antenna check's drawn cases.

The layouts of this run equal those of the working build in which the chip's figures were recorded
into ``runs/signoff.csv`` (the flow is repeatable at a fixed thread count), so the record check
compares like with like.

Side by side with release 1.2
-----------------------------

Release 1.2's figures are those of make signoff of 6b4990a (``runs/release_1_2.rst``, ``runs/eco1.rst``),
release 2.0's those of the run above. Slack is the worst of sign-off's register and port checks in
each mode and corner, in ns.

.. list-table:: Worst slack by sign-off (ns), release 1.2 (ECO 1) and release 2.0
   :header-rows: 1

   * - Mode, corner
     - Setup, 1.2
     - Setup, 2.0
     - Hold, 1.2
     - Hold, 2.0
   * - func, slow
     - +0.551
     - +0.662
     - +0.166
     - +0.344
   * - func, typical
     - +1.202
     - +1.194
     - +0.125
     - +0.199
   * - func, fast
     - +1.468
     - +1.471
     - +0.073
     - +0.113
   * - shift, slow
     - +1.085
     - +1.077
     - +0.166
     - +0.225
   * - shift, typical
     - +4.075
     - +4.062
     - +0.125
     - +0.137
   * - shift, fast
     - +5.594
     - +5.601
     - +0.073
     - +0.076
   * - mbist, slow
     - +0.551
     - +0.662
     - +0.166
     - +0.344
   * - mbist, typical
     - +1.202
     - +1.194
     - +0.125
     - +0.199
   * - mbist, fast
     - +1.468
     - +1.471
     - +0.092
     - +0.113

.. list-table:: Other figures, release 1.2 and release 2.0
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - lane setup and hold (slow, fast)
     - +1.148 ns, +0.099 ns
     - +1.064 ns, +0.114 ns
   * - flat timing, setup (func, slow) and hold (fast)
     - +0.487 ns, +0.063 ns
     - +0.597 ns, +0.057 ns (shift; +0.086 ns in func)
   * - cells of the chip as synthesized, function only
     - 31,042 (patched synthesis) and ECO 1's 85 cells on the layout
     - 31,042
   * - cells of each lane as synthesized
     - 3,555
     - 3,555
   * - spare cells, and tie cells
     - none
     - top 608 and 192 in 32 islands, each lane 95 and 30 in 5 islands
   * - flat utilization as synthesized (spares apart)
     - 55.9% (release 1.1's synthesis)
     - 55.9%
   * - flat utilization as built (spares in it, 0.45 points)
     - 64.2%
     - 64.4%
   * - chip cell area as built (sign-off)
     - 717,967 um2
     - 725,368 um2
   * - power on the workload
     - 41.52 mW
     - 42.03 mW
   * - static drop on the workload, chip and lane
     - 0.396%, 0.026%
     - 0.356%, 0.031%
   * - full-load drop (VDD), top and with the lane
     - 1.170%, 1.295% on 141.87 mW
     - 1.132%, 1.273% on 142.16 mW
   * - scan chains
     - 8 of 1,183 to 1,198 flops, 9,509 flops
     - 8 of 1,186 to 1,189 flops, 9,509 flops, spare flops outside (64 top, 10 each lane)
   * - wire length, chip and lane
     - 2,987,860 um, 222,367 um
     - 2,952,126 um, 222,331 um
   * - spare spread, plan and measured (routed)
     -
     - top 292.5 and 289.0 um, lane 228.8 and 220.5 um
   * - bench runs in make signoff (chip)
     - 48 s (release 1.1's bench), 56 s (patched)
     - 42 s


What changed the figures:

- The worst setup is still the host-out data at the slow corner, where the forwarded clock sets the
  window, and improves by 11 ps. The spine's operand paths, which the spare islands and a first layout
  pushed to -1.1 ns at sign-off, are held by the 1 ns slew limit of the chip's repairs.
- The fast-corner hold moves from the scratch SRAM's data input (+0.073 ns) to a lockup latch in front
  of ``u_host_tx.hout_valid`` in shift mode (+0.076 ns). In func and mbist it is +0.113 ns, where it
  was +0.073 and +0.092 ns. The SRAM taps now lead the registers by 0.49 to 0.61 ns (ping buffers) and
  0.755 ns (scratch) in the flat clock report, against 0.22 to 0.54 and 0.33 ns before.
- Spares add 608 cells at the top and 95 in each lane, 0.45 points of the flat utilization, and the
  64 spare flops of the top and 10 of each lane are clock sinks held in reset.

What was not met or not run
---------------------------

- The bench's eight runs took 42 s in this make signoff, over sign-off's 40 s, which sign-off notes
  without failing. Alone on the idle machine they take 37.5 s (``runs/bench_time.rst``).
- The worst hold is thin in shift mode (+0.076 ns in sign-off, +0.057 ns flat), from lockup latch
  ``scan_lockup_24`` to ``u_host_tx.hout_valid``'s scan input.
- The SRAM taps lead their registers by more than the plan's 0.5 ns after routing (0.755 ns at the
  scratch SRAM), because the long tap wires route faster than their estimate. The setup cost is nil
  here, since the SRAM's input paths keep several ns of margin.
- The metal-only procedure of the integration notes has not been tried on this layout.
- The release bars leave out the kit's extra DRC rules on a design of over 10,000 cells. The sign-off
  run of the same GDS ran them and passed.
- No ``[[fault]]`` of the project's own is listed, so the faults check reads N/A.
- The first layouts with spares, on the working build, missed setup by 1.11 ns on the spine's operand
  paths and broke sign-off's slew limit (2.89 ns against 2.51 ns); they were not released. The chip's
  repairs now hold every net to 1 ns of slew. The layout with that fix and without the SRAM tap fix
  (commit 70db184) also signed off (SIGNOFF PASS at both levels in a clean checkout, with CI 8 of 8),
  with setup +0.595 ns and hold +0.063 ns (shift) and +0.066 ns (func, the scratch SRAM's BIST
  write enable), before the tap fix was taken in. Its make signoff was stopped once its sign-off runs
  had ended, so its layout checks did not finish.
