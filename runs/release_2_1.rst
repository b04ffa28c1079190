Release 2.1
===========

Release 2.1 is commit dfc55f1: release 2.0's die with ECO 2, the bottom-lost alarm, made in metal
alone on its spare cells (run record "ECO 2"). The base layers, ``Metal1``, the grid's top layers, every
cell and fill cell and the lane are release 2.0's; ``Via1`` to ``Metal5`` change. ``make signoff``
rebuilds release 2.0 at both levels, applies ECO 2 and signs off ``cvl_lane``, ``turkana_cvl``
(release 2.0) and ``turkana_cvl_eco2`` (release 2.1), with every layout check on both chip layouts.

It was built and judged once from a fresh clone of that commit in a folder beside the project, with an
empty build folder, an empty home folder and only the kit and tool paths in the environment, as for
release 2.0:

.. code-block:: text

   git clone turkana-cvl turkana-cvl-2.1 && cd turkana-cvl-2.1 && git checkout dfc55f1
   mkdir -p ../scratch/turkana-cvl-2.1 && ln -s ../scratch/turkana-cvl-2.1 build
   env -i PATH="$PATH" PDK_ROOT="$PDK_ROOT" PDK="$PDK" FLOW_HOME="$FLOW_HOME" \
     PYTHON_EXE="$PYTHON_EXE" HOME="$(mktemp -d)" sh -c 'make chip; make lane'
   then, in the same environment: make signoff followed by make views, and
   make release-signoff once both chips' sign-off runs had ended

CI ran on the same commit beside it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make chip``, ``make lane``
     - both levels of release 2.0 to GDS, exit 0
     - 5 min
   * - ECO 2 (``make eco``, inside ``make signoff``)
     - patched sources and their synthesis, the delta on spare types, the stage and the GDS
     - a few minutes
   * - sign-off of ``cvl_lane``
     - SIGNOFF PASS, 29 checks
     - under 5 min
   * - sign-off of ``turkana_cvl`` (release 2.0)
     - SIGNOFF PASS, 31 checks, every figure equal to release 2.0's record
     - about an hour, beside ECO 2's run
   * - sign-off of ``turkana_cvl_eco2`` (release 2.1)
     - SIGNOFF OPEN, 31 checks passed and ``frozen`` open on its ``Metal1`` item alone, which
       ``signoff/pending`` holds as a tool row (below)
     - about an hour, beside release 2.0's run
   * - layout checks on release 2.0's and then ECO 2's layout, three at a time
     - every check passed and every bad input failed: strict antennas (0 markers on both chip GDS and
       the lane's), flat timing, clocks and utilization, netlist checks with the spare cells (92 in
       use on ECO 2), netlist simulations and their faults, spare-cell bad inputs, pad list and its
       fault, full-load grid, the mask comparison and its bad inputs, the register unit bench
     - within make signoff
   * - ``make signoff`` as a whole
     - exit 0, with the verdict lines of the three runs
     - 68 min
   * - ``make views``
     - every view of release 2.1 and the spare-cell list (933 lines, the 92 spares of ECO 2 marked
       ``ECO2``), manifest ``chip turkana_cvl ECO 2 (release 2.1)``, ``tree clean``, exit 0
     - under 1 min
   * - ``make release-signoff``
     - SIGNOFF PASS ``cvl_lane``, 29 checks, and SIGNOFF PASS ``turkana_cvl`` (release 2.0), 31 checks,
       with nothing pending. SIGNOFF FAIL ``turkana_cvl_eco2``: 31 checks passed and ``frozen`` failed
       on its ``Metal1`` item alone, since the release bars admit no open row; exit 2
     - 62 min for the three, started once both chip runs had ended
   * - CI (``.ci/run``)
     - 12 of 12 steps passed, the new ones being the bench of ECO 2's patched sources, ``make eco``, the
       early sign-off of ECO 2 and the mask comparison's bad inputs
     - 27.7 min, beside the sign-off runs above

.. code-block:: text

   SIGNOFF PASS cvl_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS turkana_cvl: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF OPEN turkana_cvl_eco2 (not signed off): 31 passed; open: frozen; not applicable: rebuilt, faults
   figures (turkana_cvl_eco2): synth_cells=31105 cell_area_um2=7.2537e+05 wire_length_um=2.9689e+06
     power_mw=42.04 setup_slack_ns=0.66227 hold_slack_ns=0.074555 timed_endpoints=52975
   frozen (turkana_cvl_eco2): cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
     nets_rerouted 193 (at most 400)
   PASS  bench   (turkana_cvl: the runs took 53 s in all; turkana_cvl_eco2: 55 s)
   release bars: SIGNOFF PASS cvl_lane: 29 passed; SIGNOFF PASS turkana_cvl: 31 passed
   SIGNOFF FAIL turkana_cvl_eco2 (not signed off): 31 passed; failed: frozen

.. code-block:: text

   masks changed: Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
   57 layers compared in 611 s, 0 frozen layers changed
   NETLIST SCAN PASS: 8 chains, 9517 flops, longest 1197, 10944 shift clocks
   chain order: 9517 of 9517 scan flops on 8 chains, 96 spare flops outside them
   NETLIST BIST PASS: 13 runs, 5150 to 5152 cycles from the start to the status pad
   NETLIST RESET_X PASS: outputs known in 4000 cycles after reset, 6537 control flops known
   spare inputs: 1206 on 182 tie-low nets of at most 8 loads (limit 8), 64 flop clocks from
     u_pad_clk/p2c, 92 spares in use
   drop VDD 1.132 % (limit 2.0 %), drop VDD with the lane's own 1.273 % (limit 3.0 %)
   full-load power 142.17 mW, core 137.29 mW (SRAMs 55.26 mW), pads 4.88 mW
   FAIL RUN UNIT PASS

Release 2.0 beside release 2.1
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Setup, worst (slow, to the host-out pads)
     - +0.662 ns
     - +0.662 ns
   * - Setup between registers (slow)
     - +0.979 ns
     - +0.791 ns, ECO 2's count
   * - Hold, worst (shift, fast)
     - +0.076 ns
     - +0.075 ns
   * - Hold, func and mbist (fast)
     - +0.113 ns
     - +0.113 ns
   * - Flat timing across the lanes, setup / hold
     - +0.597 / +0.057 ns
     - +0.597 / +0.056 ns
   * - Power on the workload
     - 42.03 mW
     - 42.04 mW
   * - Cells as synthesized (top)
     - 31,042
     - 31,105 (the patched RTL's synthesis, the equivalence reference)
   * - Scan flops, longest chain
     - 9,509, 1,189
     - 9,517, 1,197
   * - Free spares at the top
     - 608
     - 516
   * - Wire length
     - 2.952 m
     - 2.969 m
   * - Masks
     - all
     - 8 of them (``Via1`` to ``Metal5``)

The timing of both releases by mode and corner is in run record "ECO 2".

Open
----

- ``turkana_cvl_eco2`` is SIGNOFF OPEN, so release 2.1 is not signed off. The ``frozen`` check counts
  each new ``Via1`` as a change of ``Metal1``, since the via carries a ``Metal1`` enclosure, and every
  used spare's output needs one; 129 such vias stand in ECO 2. The comparison of the two GDS finds
  ``Metal1``, its pins and its fill unchanged, and stands in for that item (``signoff/pending``).
- ``make release-signoff`` fails on ``turkana_cvl_eco2`` (its ``frozen`` item) while that row is open.
- The bench took 53 and 55 s in the two chip runs, side by side and beside the layout checks, over
  sign-off's 40 s note.
- ``make signoff`` now signs off three runs and judges two chip layouts in 68 min, against 66 to 88 min
  for two runs before the strict antenna check ran on several cores.
