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

Memory, release 2.1
-------------------

A clean ``make signoff`` of ``c075480`` (release 2.1's design with its records) was ended on another
machine of the project's kind by the kernel's out-of-memory killer, with 49 GB resident. The jobs
that run side by side were therefore measured on this machine (15 cores, 47 GiB, no swap), and
``make signoff`` now holds each large job until its peak fits in a budget.

How it was measured
~~~~~~~~~~~~~~~~~~~

``scripts/mem_profile.py record`` runs a command and samples, every 2 s from ``/proc``, the resident
set of every process below it; ``report`` gives the peak of the whole tree (the sum over its
processes at one sample) and the peak of each job, a job being a sign-off run or else a recipe that
make started, with all that it started in turn. Resident sets are summed process by process, so
pages that processes share count once for each of them and the figures lie above what the kernel
had in use. With ``--budget`` the report fails when the tree's peak was above it; on the first run
below it failed, as it should (``FAIL: tree peak 49.0 GiB above the budget of 40.0 GiB``).

Each run was made from a fresh clone with an empty build folder and home and only the kit and tool
paths in the environment, as in the runs above, under the recorder:

.. code-block:: text

   python3 scripts/mem_profile.py record --out mem.txt -- env -i PATH="$PATH" ... make signoff
   python3 scripts/mem_profile.py report mem.txt --budget 40

First run, before the budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff CHECK_JOBS=2`` of ``c075480``, on the idle machine, 02:17 to 03:20 UTC on 2026-12-25,
exit 2 after 63 min. The kernel killed ECO 2's sign-off run 49.6 min in, when the mask comparison
(six processes, 12.5 GiB) started beside the two chip sign-off runs (17.3 and 18.4 GiB with their
layout-viewer and Magic children) and the strict antenna check of ECO 2's layout (6.9 GiB): the tree
stood at 49.0 GiB. Three of the killed run's layout-viewer children ran on without it until they
were ended by their process ids. The lane and release 2.0's chip signed off (SIGNOFF PASS, 29 and
31); every layout check that ran passed. So the review's failure is this machine's too, at two checks at a time instead of
three.

.. code-block:: text

   samples 1866 over 63.1 min
   tree peak 49.0 GiB at 49.6 min
   peak GiB  start    end  job
      18.35    9.2   49.8  signoff run signoff/turkana_cvl_eco2.toml        (killed)
      17.32    9.2   62.1  signoff run signoff/turkana_cvl.toml
      12.47   44.0   52.7  mask_diff.py, release 2.0 against ECO 2, 6 processes
       7.20    8.8   41.8  check_antenna.py, release 2.0's chip GDS, 6 processes
       6.92   42.1   63.1  check_antenna.py, ECO 2's chip GDS, 6 processes
       5.05    6.5    9.2  signoff run signoff/cvl_lane.toml
       2.66    6.8    7.8  check_antenna.py, the lane's GDS, 6 processes
       1.26    4.2    6.2  fill of ECO 2's GDS (in the flow, before the runs)
       0.98    9.3   10.1  netlist simulation of the scan shift (4 threads)
   FAIL: tree peak 49.0 GiB above the budget of 40.0 GiB

Every other job stayed under 1 GiB. A chip sign-off run peaks in its layout checks, where its main
process (7 to 8 GiB) has the design rule decks beside it (0.8 to 3.0 GiB each) and Magic (0.7 GiB).

The budget
~~~~~~~~~~

The Makefile (MEMORY) gives each job that passed a GiB its peak with about 10% on top, and
``scripts/memgate.py`` holds the job until that peak fits in ``MEM_BUDGET`` = 40 GiB beside the
stated peaks of the gated jobs already running, or until none runs; jobs start in the order in which
they asked. The ledger is one file for the machine (``/tmp/turkana_cvl_memory``), so runs in other
checkouts and CI share the budget. The 7 GiB that the budget leaves serve the ungated jobs, at most
three at a time of under 1.3 GiB each, and the system. Each gated job adds its measured peak to
``build/memory/peaks.txt``, marked ``OVER`` if it passed the stated one.

.. list-table:: Stated peaks (GiB)
   :header-rows: 1

   * - Job
     - Measured
     - Stated
   * - sign-off run of ``cvl_lane``
     - 5.05
     - 6
   * - sign-off run of a chip (``turkana_cvl``, ``turkana_cvl_eco2``)
     - 17.32, 18.35 (killed before its end); in the second run below 17.37, 18.46
     - 20 each
   * - strict antenna check, lane / chip (6 processes)
     - 2.66 / 7.20
     - 3 / 8
   * - mask comparison of the two chip GDS (6 processes), also ``make release-compare``
     - 12.47
     - 14
   * - CI's sign-off runs: lane, chip, ECO 2's sources, ECO 2 early (the higher of the recorder's
       and the gate's sample)
     - 1.94, 2.27, 0.95, 3.29
     - 2.5, 3, 1.5, 4
   * - early sign-off runs (``make early``): lane, chip
     - 1.07, 2.53
     - 1.5, 3

The two chip runs together take the whole budget, so the gate runs them side by side only when no
other gated job runs, and holds the large checks until one of them has ended.

Second run, with the budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` of ``6c79869`` (release 2.1 as signed off: the budget in place, every peak
stated), on the idle machine with the default three checks at a time, 03:43 to 04:51 UTC on
2026-12-25: exit 0 after 67.5 min, SIGNOFF PASS for ``cvl_lane`` (29), ``turkana_cvl`` (31) and
``turkana_cvl_eco2`` (32), every layout check passed. The whole tree peaked at 29.0 GiB, within
the budget; no gated job passed its stated peak.

.. code-block:: text

   samples 2008 over 67.5 min
   tree peak 29.0 GiB at 42.9 min
   tree peak within the budget of 40.0 GiB

   build/memory/peaks.txt (measured and stated peak, time held by the gate, time run):
   build/antenna/cvl_lane/report.txt measured 2.61 GiB stated 3 GiB held 0 s ran 70 s status 0
   signoff/cvl_lane measured 5.03 GiB stated 6 GiB held 0 s ran 150 s status 0
   build/antenna/top/report.txt measured 7.15 GiB stated 8 GiB held 0 s ran 1175 s status 0
   signoff/turkana_cvl measured 17.37 GiB stated 20 GiB held 0 s ran 2402 s status 0
   signoff/turkana_cvl_eco2 measured 18.46 GiB stated 20 GiB held 1107 s ran 2084 s status 0
   build/antenna/eco2/report.txt measured 7.02 GiB stated 8 GiB held 1287 s ran 882 s status 0
   build/masks/eco2.txt measured 12.64 GiB stated 14 GiB held 2056 s ran 282 s status 0

ECO 2's sign-off run waited 18 min for the antenna check of release 2.0's layout, and the checks of
ECO 2's layout waited for the chip runs; the run still took no longer than the unbudgeted 68 min of
dfc55f1 (run record "Release 2.1"): the two chip runs took 40 and 35 min and overlapped for 22 min,
where in the first run above, side by side from the start, release 2.0's took 53 min. Every figure of the three sign-off runs equals that record's. The bench of ECO 2's
chip took 67 s beside release 2.0's run and the checks (a note of sign-off, not a failure); release
2.0's bench stayed under 40 s.

``make release-signoff`` followed in the same clone: exit 0 after 58.3 min, SIGNOFF PASS at the release
bars for all three, one run at a time, with a tree peak of 14.1 GiB (release 2.0's chip 13.2 GiB,
ECO 2's 14.1 GiB, below their peaks in ``make signoff``; the cause was not looked into).

CI
~~

``.ci/run`` of ``cbb4ed3`` (the budget in place, with first guesses for CI's own peaks) on the idle
machine, 03:28 to 03:42 UTC on 2026-12-25, empty home: 12 of 12 steps passed in 861 s (14.4 min),
with a tree peak of 3.3 GiB, in ECO 2's early sign-off run. CI runs its steps one at a time, so its
peak is its largest step's. The next commit gave CI's gated steps the peaks measured here; on the
idle machine no step was held. CI of ``9950154`` (release 2.1's records), on the idle machine
at 05:55 UTC: 12 of 12 in 825 s (13.8 min), each gated step under its stated peak (at most
3.06 GiB, ECO 2's early sign-off run).

Release 3.0
~~~~~~~~~~~

``make signoff`` of ``8bc37d5`` judges one chip layout beside the lane, so the second chip run, its
layout checks and the mask comparison are gone. From a fresh clone beside the project, on the idle
machine, 18:49 to 19:32 UTC on 2026-12-25: exit 0 after 43.3 min, SIGNOFF PASS for ``cvl_lane`` (29)
and ``turkana_cvl`` (31), every layout check passed, and no gated job was held.

.. code-block:: text

   samples 1289 over 43.3 min
   tree peak 18.5 GiB at 22.6 min
   tree peak within the budget of 40.0 GiB

   build/antenna/cvl_lane/report.txt measured 2.65 GiB stated 3 GiB held 0 s ran 66 s status 0
   signoff/cvl_lane measured 5.00 GiB stated 6 GiB held 0 s ran 143 s status 0
   build/antenna/top/report.txt measured 6.94 GiB stated 8 GiB held 0 s ran 1093 s status 0
   signoff/turkana_cvl measured 17.13 GiB stated 20 GiB held 0 s ran 2201 s status 0

``make release-signoff`` followed in the same clone: exit 0 after 29.8 min, with a tree peak of
13.3 GiB.

CI of ``33e944f`` (release 3.0's records; one chip layout, no ECO steps), in a fresh clone on the idle
machine, 20:09 to 20:17 UTC on 2026-12-25, empty home: 10 of 10 steps passed in 506 s (8.4 min). The
gated steps measured 1.71 GiB (the lane's sign-off of its sources) and 2.87 GiB (the chip's), against
2.5 and 3 stated, and neither was held.
