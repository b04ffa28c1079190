Release 2.1
===========

Release 2.1 is commit 6c79869: release 2.0's die with ECO 2, the bottom-lost alarm, made in metal
alone on its spare cells (run record "ECO 2"). The base layers, ``Metal1``, the grid's top layers,
every cell and fill cell and the lane are release 2.0's; ``Via1`` to ``Metal5`` change. ``make
signoff`` rebuilds release 2.0 at both levels, applies ECO 2 and signs off ``cvl_lane``,
``turkana_cvl`` (release 2.0) and ``turkana_cvl_eco2`` (release 2.1), with every layout check on
both chip layouts.

The layout was first built from dfc55f1, whose ``[frozen]`` table for ECO 2 still held ``Metal1``;
that run was SIGNOFF OPEN on that item and is recorded below ("First build"). Commit 6c79869 changes
no stage of the flow: the table holds the grid's top layers alone (run record "ECO 2", masks), and
``make signoff`` holds its jobs within a memory budget (run record "make signoff from a clean
checkout", memory).

Signed-off run
--------------

Release 2.1 was built and judged from a fresh clone of 6c79869 beside the project, with an empty
build folder, an empty home folder and only the kit and tool paths in the environment, on the idle
machine, starting at 03:43 UTC on 2026-12-25:

.. code-block:: text

   git clone turkana-cvl turkana-cvl-2.1 && cd turkana-cvl-2.1 && git checkout 6c79869
   env -i PATH="$PATH" PDK_ROOT="$PDK_ROOT" PDK="$PDK" FLOW_HOME="$FLOW_HOME" \
     PYTHON_EXE="$PYTHON_EXE" HOME="$(mktemp -d)" make signoff
   then, in the same environment, one after the other: make release-signoff, and
   make release-compare RELEASED=<the build folder of the clean run of dfc55f1>

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff`` (both levels to GDS, ECO 2, three sign-off runs, every layout check on both
       chip layouts)
     - exit 0; SIGNOFF PASS ``cvl_lane`` (29 checks), ``turkana_cvl`` (31) and ``turkana_cvl_eco2``
       (32, ``frozen`` 11 of 11); every layout check passed and every bad input failed; peak memory
       29.0 GiB, within the budget of 40
     - 67.5 min
   * - ``make release-signoff``
     - exit 0: SIGNOFF PASS at the release bars for ``cvl_lane`` (29), ``turkana_cvl`` (31) and
       ``turkana_cvl_eco2`` (32), with nothing pending; peak memory 14.1 GiB, one run at a time
     - 58.3 min
   * - ``make release-compare``
     - exit 0: the routed DEF of the lane, release 2.0 and ECO 2 byte for byte those of the clean run
       of dfc55f1, and ECO 2's GDS equal to that run's on all 57 layers (``masks changed: none``)
     - 5 min

.. code-block:: text

   SIGNOFF PASS cvl_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS turkana_cvl: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS turkana_cvl_eco2: 32 passed; not applicable: rebuilt, faults
   PASS  frozen       11 of 11 items passed (turkana_cvl_eco2)
   frozen (turkana_cvl_eco2): cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
     nets_rerouted 193 (at most 400)
   figures (turkana_cvl_eco2): synth_cells=31105 cell_area_um2=7.2537e+05 wire_length_um=2.9689e+06
     power_mw=42.04 setup_slack_ns=0.66227 hold_slack_ns=0.074555 timed_endpoints=52975
   bench: turkana_cvl under 40 s (no note); turkana_cvl_eco2 "the runs took 67 s in all"
   Via1 19/0   1919009   1919091   171   128   46   5.638  changed   (mask comparison: before,
                                         after, differ, added, removed, area um2)
   masks changed: Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
   57 layers compared in 282 s, 0 frozen layers changed
   release bars: SIGNOFF PASS cvl_lane: 29 passed; SIGNOFF PASS turkana_cvl: 31 passed;
     SIGNOFF PASS turkana_cvl_eco2: 32 passed; not applicable: rebuilt, faults
   release-compare: cmp of lane, top and eco2 final.def: equal; masks changed: none,
     57 layers compared in 307 s, 0 frozen layers changed

The figures line of each of the three sign-off runs equals the first build's below to the last
digit, and so do the layout checks' verdicts. Of the other figures in ``report.json``, the bench's
wall time differs, and the chip's share of control mutants caught (``turkana_cvl``, 90% here, 85% in
the first build): mutant 100 (``fetch_count[5]`` inverted in ``FIT_DECIDE`` of the fit engine) was
proved equivalent here in 13.5 s, while in the first build, under heavier load, its proof stopped
after 12.3 s and it stood as a survivor. The outcome of that proof thus depends on the machine's load.

First build, of dfc55f1
-----------------------

The same layout was first built and judged from a fresh clone of dfc55f1, in the same way, with
``make chip`` and ``make lane`` first, and with ``make release-signoff`` started once both chip runs
had ended, beside the layout checks:

.. code-block:: text

   git clone turkana-cvl turkana-cvl-2.1 && cd turkana-cvl-2.1 && git checkout dfc55f1
   mkdir -p ../scratch/turkana-cvl-2.1 && ln -s ../scratch/turkana-cvl-2.1 build
   env -i PATH="$PATH" PDK_ROOT="$PDK_ROOT" PDK="$PDK" FLOW_HOME="$FLOW_HOME" \
     PYTHON_EXE="$PYTHON_EXE" HOME="$(mktemp -d)" sh -c 'make chip; make lane'
   then, in the same environment: make signoff followed by make views, and
   make release-signoff once both chips' sign-off runs had ended

CI ran on the same commit beside it.

Results of the first build
~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Not run
-------

- ``make views`` was not run on 6c79869. The views of release 2.1 are those that the first build
  made (below); ``make release-compare`` shows that 6c79869 builds the same routed DEF and GDS that
  they were written from.
- CI was not run on 6c79869 itself. It ran on cbb4ed3, which differs from 6c79869 only in the peaks
  that CI's and the early sign-off runs state, and on 9950154, which adds this record and ignores
  the bytecode cache: 12 of 12 steps on the idle machine in 13.8 min, no gated step over its stated
  peak (run record "make signoff from a clean checkout", memory).

Open
----

- The bench of ECO 2's chip took 67 s in the signed-off run, beside release 2.0's run and the layout
  checks, over sign-off's 40 s note (a note, not a failure); release 2.0's bench stayed under it.
- The first build's records: its ``frozen`` item on ``Metal1`` was held as a tool row in
  ``signoff/pending``, which named as a fault of sign-off what was a fault of the table; its
  ``make release-signoff`` failed on that item, and its bench took 53 and 55 s. Those rows and figures
  are history; the table, the pending list and this record now say it as it is.
