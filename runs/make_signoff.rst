make signoff from a clean checkout
==================================

``make signoff`` builds both levels from the RTL to GDS and then runs the whole sign-off of
``cvl_lane``, the whole sign-off of ``turkana_cvl`` and every layout check of the project, whatever
an earlier step says, and fails if any of them failed. It ran once on a fresh clone of commit
3a43cfd, outside the project folder, with an empty build folder, an empty home folder and only the
kit, flow and tool paths in the environment, at the Makefile's six threads. The commands are given
from the folder that holds the project's checkout (``turkana-cvl`` here) and place the clone in the
folder above it, where the lock check finds no locked limits:

.. code-block:: text

   git clone turkana-cvl ../turkana-cvl-signoff && cd ../turkana-cvl-signoff && git checkout 3a43cfd
   env -i PATH="$PATH" PDK_ROOT="$PDK_ROOT" PDK="$PDK" FLOW_HOME="$FLOW_HOME" \
     PYTHON_EXE="$PYTHON_EXE" HOME="$(mktemp -d)" make signoff

It ended with exit code 0 after 1 h 37 min (07:31 to 09:08 UTC on 2026-12-23), on a machine that
also ran CI and the strict antenna check beside it.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Took
   * - lane synthesis to GDS, abstract and three timing views
     - 07:31:27
     - 0 min 15 s
   * - chip synthesis to the filled GDS with seal ring
     - 07:39:01
     - 7 min 34 s
   * - whole sign-off of ``cvl_lane``
     - 07:43:24
     - 4 min 23 s
   * - whole sign-off of ``turkana_cvl`` (``drc`` alone 50 min)
     - 08:33:59
     - 50 min 35 s
   * - fill check
     - 09:05:04
     - 31 min
   * - flat timing and clocks, flat utilization, netlist checks, netlist simulations and their faults,
       full-load grid
     - 09:08:33
     - 3 min 29 s

Sign-off
--------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 260 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS cvl_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults

   PASS  crossings    10 of 10 items passed, 158 s
   PASS  slack        69 of 69 items passed, 189 s
   PASS  mutants      2 of 2 items passed, 997 s
   PASS  lvs          26 of 26 items passed, 1518 s
   PASS  drc          3 of 3 items passed, 3032 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_instant_cycles=523 bench_fit_cycles=15446 bench_bist_cycles=0 synth_cells=31049
     die_area_um2=7.0553e+06 core_area_um2=3.6621e+06 cell_area_um2=7.0576e+05
     wire_length_um=2.9059e+06 power_mw=41.686 period_ns=8.68 setup_slack_ns=0.63234
     hold_slack_ns=0.061127 timed_endpoints=52792 exceptions=15 excepted_endpoints=7318
   SIGNOFF PASS turkana_cvl: 30 passed; not applicable: lock, frozen, rebuilt, faults

Both levels are signed off. The ``record`` check compared every recorded figure with
``runs/signoff.csv``, which the in-place run of commit 11aa7d1 on an earlier machine wrote, and all of
them agreed: 15 at the lane and 19 at the chip. The layout built here is therefore the same in every
figure that sign-off records. The ``lock`` check reads N/A, since a clone outside the project folder
has no locked limits beside it, and so does the CI clone. In the project folder the same command with
``--only lock`` passed at both levels (``PASS lock 2 of 2 items passed``).

``bench_bist_cycles`` is the figure of the bench's first run, which starts no memory test, so it
reads 0. The goal of 16,000 cycles is judged on the longest run, ``bench_max_bist_cycles``, which was
5,152.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cvl_lane``
     - ``turkana_cvl``
   * - Setup, slow, func and mbist (ns)
     - +1.148
     - +0.632
   * - Setup, slow, shift (ns)
     - +13.676
     - +1.255
   * - Hold, fast, every mode (ns)
     - +0.099
     - +0.061
   * - Power on the workload (mW)
     - 5.26
     - 41.69 (lanes 21.05, pads 3.58)
   * - Static IR drop
     - 0.026%
     - 0.364%
   * - Mutants, all / control
     - 96.7% / 90%
     - 86.7% / 90%
   * - Synthesized cells
     - 3,555
     - 31,049

Layout checks
-------------

Every layout check passed, and each of its fault cases failed as it should:

.. code-block:: text

   fill check: pass                     (lowest window 28.5% Metal2, density and filler rules 0 markers)
   flat timing, func slow: setup +0.373 ns, u_operand.g_lane[2].slot[1] to b_select[30]
   flat timing, func fast: hold +0.028 ns, u_fitter.u_collar.addr_q[7] to the scratch SRAM
   flat utilization as synthesized: 55.9% (target 56%); of the final layout: 63.8%
   clock report turkana_cvl func slow: passed
   scan flops: 5715, on chains: 5715; latches: 52, on chains: 52 (8 chains, longest 1188)
   macro path check of turkana_cvl: passed   (3474 functional cone cells, none of them test logic)
   macro path check of cvl_lane: passed      (76 functional cone cells)
   NETLIST SCAN PASS: 8 chains, 9499 flops, longest 1188, 9728 shift clocks
   NETLIST BIST PASS: 5 runs, longest 5151 cycles from the start to the status pad
   NETLIST RESET_X PASS: outputs known in 4000 cycles after reset, 6519 control flops known
   NETLIST SCAN FAIL: 263 / 33 / 64 errors    (faults: shortened chain, swapped outputs, reset bypass)
   NETLIST BIST FAIL: 3 errors                (fault: a stuck SRAM bit)
   NETLIST RESET_X FAIL: 4 of 6519 control flops unknown   (fault: two flops without reset)
   full-load power 141.83 mW; drop VDD 1.217% (1.342% with the lane's own), VSS 0.849%
   POWER GRID PASS turkana_cvl

The strict antenna check was added after this run and ran on its GDS (``antenna.rst``).

Second run, with the antenna check
----------------------------------

``make signoff`` ran again, the same way, on a fresh clone of commit 222f965, whose layout checks
include the strict antenna check. It started at 09:24:44, with CI of the same commit beside it for
its first 14 minutes, and ended with exit code 0 at 12:47:24, after 3 h 23 min, of which the strict
antenna check took 1 h 36 min.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
   * - both levels to GDS
     - 09:33:52
   * - whole sign-off of ``cvl_lane``: SIGNOFF PASS, 28 passed, record 15 of 15
     - 09:37:43
   * - whole sign-off of ``turkana_cvl``: SIGNOFF PASS, 30 passed, record 19 of 19 (``drc`` 59 min)
     - 10:36:56
   * - strict antenna check, lane: PASS, no marker
     - 10:39:18
   * - strict antenna check, chip: PASS, no marker (93 min)
     - 12:12:37
   * - fill check, flat timing and clocks, flat utilization, netlist checks, netlist simulations and
       their faults, full-load grid: all passed, with the same results as the first run (the reports
       differ only in the run times that they print)
     - 12:47:24

Every DEF, netlist, GDS, SPEF and timing view of both levels that this run built is byte for byte the
same as the first run's (``cmp`` of ``final.def``, ``final.v`` and ``final.gds`` of both levels, the
chip's ``final.spef`` and the lane's fast view).

What was not run
----------------

- Determinism against the earlier machine was not compared file by file, since its build folder is
  gone. The record check's agreement of every figure, and ``make pictures`` in the clone, which drew
  the four layout pictures of ``runs/`` again byte for byte, stand for it. Between the two runs on
  this machine the files were compared, and are equal.
- The lock check reads N/A outside the project folder, in this run and in CI; it was run in place
  with ``--only lock``.
