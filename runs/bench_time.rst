Testbench run time
==================

Sign-off's bench check builds the chip bench once and runs its eight plusargs entries. It timed the
runs at 47 s together against the 40 s it aims at, because gate-level simulation and mutants repeat
them many times. We looked for where the time goes before changing anything, and changed only the
bench. No check, case, run or assertion was removed, and the case files are the same.

Where the time goes
-------------------

The build takes about 28 s and is not part of the 40 s: Verilator itself needs 2 s, and 20 s go to
compiling the one 2.7 MB function that holds the main process with every test task inlined, which
sign-off builds without optimization. The simulator does not take tasks that touch module variables
out of line, so we left the build as it is.

The runs need 172 ms of chip time together (``bins`` 47, ``resets`` and ``tracker`` 34, ``descent`` 21,
``sync`` 15, ``bist`` 9, ``workload`` 8 and ``host`` 4). We marked the phases of every run with the
time of each ping start, report, run stop and bin readout. About 96% of the chip time is the pings
that the case files ask for, at 2.0 ms for a ping of 300 instants. The rest is small:

- three readouts of all 1,264 bins in ``bins``, 1.0 ms each,
- the two sweeps of port A resets over the 32 word positions in ``resets``, 0.9 ms each,
- BIST runs, run stops of 200 cycles, register checks and pad reset sweeps, together below 0.5 ms.

None of these idle gaps can shrink much without changing what a run checks, and a ping cannot be
shorter than 285 instants. The time is therefore in the cost of a simulated cycle, which we measured
as instructions with callgrind on the first 2 ms and the whole of the ``workload`` run. A ``clk``
cycle took about 19,000 instructions. 35% of them are the logic of the design and of the bench's
processes. The rest is the simulator's scheduling, which evaluates every event that some process
waits on about four times in each time step, at 2.7 time steps to a ``clk`` cycle (``clk``, ``hin_clk``
and the front-end clocks):

.. code-block:: text

   whole workload run, 8 ms       17.6 billion instructions, 45 events, 7 waiting lists
   design and bench logic         35.0%
   events evaluated               21.2%
   waiting lists and delays       18.7%
   nba dispatcher                 12.9%
   rest of the scheduling loop    11.3%

Of the 45 events, 14 were the bench's own, and 7 edge lists had processes waiting on them: ``clk``,
``hin_clk``, ``fea_clk``, ``feb_clk``, two named events and a ``wait`` on ``b_run``. Taking bench
processes out one at a time, on the first 2 ms of ``workload`` (4.18 billion instructions), showed
their share:

.. code-block:: text

   pin rule process on the falling clk edge      -5.0%
   tx_gate and tr_switch edge processes          -3.6%
   host-out timing check on hout_clk edges       -1.3%
   chip start process on rst_n and hout_clk      -0.8%
   all bench processes on pins (first 4 ms)     -14%

A process on the falling ``clk`` edge makes the simulator take a second pass through its regions in
every cycle. A process on a ``hout_clk`` edge does so every other cycle, because ``hout_clk`` only
changes after the design's registers have been updated. The test-mode clock muxes of the chip cost
another 8% (measured with ``test_mode`` never written), but they are the design's. Printing is a few
lines a run and plays no part.

The profile of the whole run also showed string copies and their memory calls. The SRAM models test
``fault_on`` before they call ``path_has`` of ``tb_pkg`` to match the stuck bit's instance path, but
the simulator evaluates the call, with a substring copy for every position of the path, on every read
of all nine SRAMs. The test's own waits, polled on ``clk`` edges, take 0.7% of a whole run.

The watchdog was 400 ms in every run, so a run that hangs under a mutant ran for about two minutes
before it failed, and on a netlist, which simulates at about 0.5 ms a second, for about 13 minutes.

Fixes
-----

- The output pins are read in one process on the rising ``clk`` edge, which sees each pin as it was
  before the edge. It checks the pin rule, takes the host-out bytes one ``clk`` cycle after the
  ``hout_clk`` rise, with ``rst_n`` and ``test_mode`` as they were at the rise, and counts the chip
  start. The bench keeps ``rst_n``'s last change in the task that drives it instead of a process on
  it.
- ``tx_gate`` and ``tr_switch`` are followed by one process, and the host-out timing check by one on
  the data pins, which asks for a change at the ``clk`` edge at which ``hout_clk`` falls.
- The front-end clock processes drive their own words 50 ns after the rising edge, so nothing else
  waits on those edges. Frames are taken by a call instead of a process on ``a_done`` and ``b_done``.
- The named events and the ``wait`` became polls on ``clk``, and the pauses of the skew change are
  constant delays. ``wait_instant`` now returns on the first ``clk`` edge after the frame, and the
  resets placed after it count that edge, so they land on the same cycle as before.
- ``path_has`` returns at once while no fault is on. The models are unchanged.
- Each run has its own watchdog, a quarter and at least 2 ms above its chip time (7 to 59 ms), and the
  lane bench's watchdog is 10,000 cycles instead of 200,000.

The bench now adds 5 events and 2 waiting lists (``clk`` and ``hin_clk``) to the simulator's work, 36
events in all. The whole ``workload`` run takes 14.65 billion instructions instead of 17.65 (-17%): 15.34
billion after the pins were read in one process, and the fault path match saved 4.5% more.

The one change that a run can see is that a host response or report is taken one ``clk`` cycle later.
The reads that follow then start up to one ``hin_clk`` period later, and the read that first finds the
drained bin in ``workload`` is one read earlier: ``instant_cycles`` reads 445 instead of 523, within its
stated resolution of one read. Every other figure of every run is the same.

Each changed check was seen to fail on a scratch copy of the RTL, built with the new bench:

.. code-block:: text

   host-out registers on the rising divider edge   ERROR hout changed at 3820298020, not with a falling edge of hout_clk
   core reset taken straight from the pad          ERROR first hout_clk rise on clk edge 2 after rst_n rose at 1000000, expected edge 4
   status pad inverted for one cycle in 256        ERROR output 100 (status, tr_switch, tx_gate) changed in two consecutive cycles
   tx_gate one instant longer                      ERROR tx_gate of ping 0 lasts 9 instants, TX_LEN is 8
   tx_gate never rises                             ERROR report 0: no window end seen for ping 3 ... ERROR watchdog (at 11 ms)
   lane bench with a 1,000-cycle watchdog          ERROR cycle 1000: watchdog

Figures
-------

Every run printed all three ``FIGURE`` lines, with 0 for a figure it had not measured. Sign-off takes
``bench_bist_cycles`` from the ``workload`` run, else from the first run that prints it, so it recorded
0. A run now prints only the figures it measured, and the report of the bench check gives
``bench_bist_cycles`` 5,152 from the ``bist`` run (commit ``1a93a6d``, ``build/bench/chip_1``), with
``bench_min_bist_cycles`` and ``bench_max_bist_cycles`` both 5,152 and ``bench_min_instant_cycles``
523 instead of 0.

Before and after
----------------

The instructions are callgrind's count of each whole run, on the bench built as sign-off builds it,
before (commit ``cd5cb78``) and after (commit ``3203cc0``). The seconds are the runs' own times from
two sign-off bench checks with ``-j 1``, one right after the other on a quiet machine
(``build/bench/cmp_old_j1_15315`` and ``build/bench/cmp_new_j1_16437``).

.. list-table::
   :header-rows: 1

   * - Run
     - Chip time (ms)
     - Instructions before (billions)
     - Instructions after
     - Change
     - Seconds before
     - Seconds after
   * - ``workload``
     - 8
     - 17.6
     - 14.7
     - -17%
     - 3.3
     - 3.3
   * - ``bins``
     - 47
     - 105.6
     - 85.4
     - -19%
     - 18.8
     - 15.5
   * - ``bist``
     - 9
     - 19.4
     - 16.0
     - -17%
     - 3.4
     - 3.3
   * - ``resets``
     - 34
     - 74.4
     - 61.5
     - -17%
     - 17.8
     - 12.4
   * - ``tracker``
     - 34
     - 74.8
     - 61.5
     - -18%
     - 14.6
     - 12.9
   * - ``descent``
     - 21
     - 47.3
     - 38.7
     - -18%
     - 9.5
     - 7.0
   * - ``sync``
     - 15
     - 32.1
     - 26.9
     - -16%
     - 6.0
     - 4.8
   * - ``host``
     - 4
     - 9.1
     - 7.4
     - -19%
     - 1.7
     - 1.4
   * - all eight
     - 172
     - 380.3
     - 312.0
     - -18%
     - 75.1
     - 60.5

The pair before it gave 82.5 s and 66.6 s. Six pairs of checks with ``-j 4``, taken while others loaded
the machine up to a load of 35, gave 108/98, 80/61, 102/100, 124/85, 88/86 and 88/69 s. The build
takes 28 to 33 s of each check, before and after.

Sign-off's checks of the new bench, with the commits above:

.. code-block:: text

   turkana_cvl  --only lock,design,bench,coverage,mutants   all PASS
     coverage   lines 98.682 % (2096 of 2124), branches 96.881 % (963 of 994); before 98.446 %, 96.781 %
     mutants    26 of 30 caught, control 18 of 20; the same six survivors as before
   turkana_cvl  --only gatesim                              16 of 16 items passed, 553 s
   cvl_lane     --only lock,design,bench,coverage,mutants   all PASS, 100 % lines and branches, 29 of 30, 18 of 20
   cvl_lane     --only gatesim                              2 of 2 items passed, 24 s

On a second machine
-------------------

The same bench (commit ``3203cc0``, unchanged since) was timed again on the machine of the later
sign-off runs, with sign-off 1.6d, on a quiet machine. The eight runs took 93 s with ``-j 1``
(``build/bench/quiet_j1``) and 82 s with ``-j 8`` (``build/bench/quiet_j8``), with the build taking
another 80 to 85 s, and 94 s when the built runs were started one after the other by hand. The
instructions are those of the first machine, which took 60.5 s for them, so this machine simulates
about 1.5 times slower, and the bench would need about 2.3 times fewer instructions to meet 40 s on
it. Single runs varied by up to 50% between these measurements (``workload`` 3.6 to 5.4 s).

.. code-block:: text

   run        chip time   seconds, -j 1   seconds, -j 8
   bins         47 ms        21.6            23.6
   resets       34 ms        18.3            15.5
   tracker      34 ms        16.5            15.4
   descent      21 ms        12.6            10.1
   sync         15 ms        12.0             7.4
   bist          9 ms         4.6             4.3
   workload      8 ms         5.4             4.2
   host          4 ms         2.3             1.9
   all eight   172 ms        93              82

A profile of the ``workload`` run on this machine (perf, whole run) gives the same picture as before.
The design's own sequential and combinational functions and the dispatcher that calls them, with
design logic inlined in it, take about 42% of the time, the computation of the design's 45 triggers
and the evaluation loop another 17%, and the simulator's run-time library, its delay and trigger
queues, coroutine resumes, memory calls and locks, about 15%. The bench's own processes are a small
part of every group.

Two ways to fewer cycles were looked at and not taken. Fewer or shorter pings change what the cases
check, and a ping already has the shortest interval that its window start allows (the window start
plus 284 instants). Running the core clock slower, or the front ends faster, in seven of the eight runs
would bring the 768 cycles of an instant towards the 388 of the lanes' schedule, at most by a factor
of about 1.8 and to about 50 s here, and it would test the chip away from its specified clock ratios.

On the machine of release 1.1
-----------------------------

The clean-checkout runs of commit ``88dbbdf`` ran on a machine that built both levels in 3 minutes,
where the second machine took 7. Sign-off's own figure for the eight runs (``rtl_simulation_s``, the
sum of their times) was 39.1 s in the chip's sign-off run of ``make signoff`` and 43.9 s in the release
run beside it, with the layout checks running at the same time. On a machine loaded only by the strict
antenna check, two bench checks gave 39.9 s and 39.2 s (sign-off folders ``bench_q1`` and ``bench_q2``), and the
built runs took 37.0 s one after the other by hand:

.. code-block:: text

   run        by hand, before   by hand, after
   workload        1.78             1.66
   bins           10.17             9.57
   bist            1.90             1.77
   resets          7.21             6.73
   tracker         7.27             6.77
   descent         4.58             4.32
   sync            3.25             3.15
   host            0.87             0.82
   all eight      37.0             34.8

That met the 40 s with no margin. One source of time steps was still the bench's: ``hin_clk`` ran at
25 MHz through every run, and its edges are 0.43 of the 2.7 time steps of a ``clk`` cycle, while the host
link is idle for most of a ping. With ``hin_clk`` at a quarter of its rate as a probe (not kept), ``bins``,
``tracker`` and ``workload`` ran 7 to 11% faster and still passed.

The host now stops ``hin_clk`` low while the bench waits for a ping, an instant, a report or a window end,
once the clock has given 16 rising edges with no host byte and with ``rst_n`` high, out of test mode, and
it starts again within half a period when the wait ends. A host that forwards its clock only while it
has work is one that the chip must serve, and ``doc/interface_packets.rst`` now states when the host may
stop the clock. The clock runs as before in every reset, every host transfer and every test-mode
sequence. The 16 edges are a margin: with none, the last byte of a write stays in the host-in capture
register and all four runs tried (``workload``, ``bins``, ``tracker``, ``host``) end on their watchdog;
with two they pass.

The eight runs then took 34.8 s by hand (-6%, table above) and 36.6 s in a bench check with the chip's
strict antenna check beside it (sign-off folder ``scr_gate_chk``). Every run passes with the same cycle counts
within 12 cycles, coverage is unchanged (98.682% of lines, 96.881% of branches), the mutants are
caught as before (26 of 30 and 18 of 20, the same six survivors), and the 16 netlist runs pass. The
workload's ``instant_cycles`` reads 524 instead of 445. The reads that follow a wait now start once the
host's clock has started again, so the read that first finds the drained bin can come one read later. Both
are within the figure's stated resolution of one read and well under the 768 cycles of an instant.

Open
----

The seconds depend on the machine far more than on the bench. On the first machine the bench before took 75
to 83 s with ``-j 1``, not the 47 s recorded earlier, and the shared machine was busy during most of our
measurements. The instruction counts are exact. The bench now needs 18% fewer instructions, so the
eight runs that took 47 s take about 38.5 s on that machine, just under the 40 s and well above the
30 s we aimed at. The rest is the pings that the cases ask for and the design's own events: the
chip's test-mode clock muxes alone cost 8%. A larger saving needs fewer or shorter pings in the cases,
which would change what the runs check, or a faster build of the simulation, which sign-off makes.

The seconds follow the machine: the same instructions took 60.5 s on the first machine, 93 s on the
second and 37.0 s on that of release 1.1. On the second machine no change to the bench alone could reach 40 s,
since the design's own functions took about 42% of the 93 s, or 39 s. The release run's figure is in
``runs/release_1_1.rst``.

Gate-level simulation and mutants were not timed before and after on equal terms. Sign-off's netlist
runs took 680 s (before the fault path change) and 553 s for the 16 items with the new bench, where earlier whole sign-off runs took
463 to 798 s, and the mutant check took 1,124 s and 1,312 s against 997 to 1,366 s. A netlist simulates
about five times slower than the RTL, so the bench's share there is smaller. The new watchdogs shorten
only runs that hang.

After the pairs field
---------------------

With the report's pairs field in the RTL (commit ``65e8f37``), sign-off's bench check noted that the
runs took 55 and 60 s in an outside run, and 44 to 49 s on this machine when idle. We marked the phases
of every run again with the time of each ping start, window end and report, at that commit and after
each change. The chip time is the cycle count that each run prints, at 8.68 ns.

Nearly all of it is still the pings that the cases ask for, which take their whole interval of 300 to
420 instants. We found four places where chip time passed without a check:

- In ``resets`` the port B and port A resets land at instant 100 of their pings, and ``ERR`` is read
  three frames later. The bench then waited out the rest of both cut pings, 1.3 ms each, for the next
  ping to start by the interval.
- In ``bins`` the first two readouts of all 1,264 bins ran with ``RUN`` cleared, 1.0 ms each, before the
  next average's fill-only ping started. A fill-only ping takes no products, so the lanes stay idle
  and every bin read is answered.
- The sweep of port A resets waited for word 0, 1, 2 and so on in turn. Each reset and its ``ERR`` read
  take three frames and about five words, so each position waited most of a frame (64 waits of about
  27 words, 0.35 ms in all).
- The ``tracker`` scene started at window 64 and moved to 128, so its pings ran at intervals of 348 and
  412 instants. The interval follows the window start (at least WS + 284), and nothing in the run
  needs the window that far out.

No ping was idle otherwise. A fill-only ping follows every restart and every change of settings, and
each is the case of its run or the start of an exact average. No scene was repeated without a new
check.

The bench now sets ``RUN`` again right after the check of each port reset, reads the bins of an average
while the next average's fill-only ping runs, takes the sweep's word positions seven apart (7 and 32
have no common factor, so each position still comes once), and starts the ``tracker`` scene at window
32 with its bottom 32 instants nearer. The scene then still gives one window move (32 to 96) and one
fill-only ping after power-up and after the datapath reset, with the bottom in cell 6 and then cell 4,
and its intervals are 316, 380 and 420 instants. The three cases added to the runs at the same time
("Verification", Pairs in the report) cost one ping in ``resets``.

.. list-table:: Chip time per run, from the cycle counts of the sign-off bench checks
   :header-rows: 1

   * - Run
     - Pings before
     - Pings after
     - Chip time before (ms)
     - With the new cases (ms)
     - After (ms)
   * - ``workload``
     - 5
     - 5
     - 8.02
     - 8.02
     - 8.02
   * - ``bins``
     - 22
     - 22
     - 46.77
     - 46.77
     - 44.74
   * - ``bist``
     - 4
     - 4
     - 8.65
     - 8.65
     - 8.65
   * - ``resets``
     - 19
     - 20
     - 35.84
     - 37.72
     - 34.76
   * - ``tracker``
     - 13
     - 13
     - 33.98
     - 33.98
     - 31.44
   * - ``descent``
     - 10
     - 10
     - 21.53
     - 21.53
     - 21.53
   * - ``sync``
     - 8
     - 8
     - 14.76
     - 14.76
     - 14.76
   * - ``host``
     - 2
     - 2
     - 4.05
     - 4.05
     - 4.05
   * - all eight
     - 83
     - 84
     - 173.6
     - 175.5
     - 167.9

"Before" is commit ``65e8f37``, "with the new cases" commit ``1f53068`` and "after" commit ``981d386``
(sign-off folders ``build/signoff/base1``, ``t2`` and ``t3``). The eight runs need 3.3% less chip time
than before, and 4.3% less than with the new cases alone.

The three figures that sign-off records are unchanged: ``bench_instant_cycles`` 524,
``bench_fit_cycles`` 15,446 and ``bench_bist_cycles`` 5,152. ``bench_max_fit_cycles`` reads 15,447
instead of 15,473. The 15,473 came from the held report of the ``tracker`` run, which waited 27 cycles
behind a bin read response that the bench sent 65 cycles before the fit's end. The report that is held
now follows the stream of bin reads, and the ``tracker`` run's worst figure is 15,464 cycles with the
new cases and 15,447 after the scene change, within a few cycles of an ordinary report.

Seconds before and after
~~~~~~~~~~~~~~~~~~~~~~~~

The seconds are sign-off's own sum of the eight runs' times (``rtl_simulation_s``, the figure of its
note "the runs took N s in all"), from ``signoff run signoff/turkana_cvl.toml -j 4 --only
lock,design,bench``. Before is commit ``65e8f37`` (checked out in a work tree in the build folder, run
with ``--only design,bench``), after is commit ``981d386``. The six checks alternated on an idle
machine: the load average was 0.00 before the first and rose to 2.4 with the checks themselves.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (s)
     - After (s)
   * - first pair
     - 40.4
     - 37.5
   * - second pair
     - 39.0
     - 36.6
   * - third pair
     - 37.5
     - 38.5
   * - mean
     - 39.0
     - 37.5

The after runs take 4% less on average, close to the 3.3% less chip time, with a spread of 3 s between
checks of the same bench. Per run, on the mean of the three after checks: ``bins`` 9.9 s, ``resets``
7.9, ``tracker`` 7.1, ``descent`` 4.8, ``sync`` 3.4, ``bist`` 1.9, ``workload`` 1.8 and ``host`` 0.9.
The lane bench's run, which sign-off times in the lane's own check, took 0.002 s of its 1,954 cycles
(``build/signoff/m_lane``).

On the same machine under the load of other runs the seconds were far higher: 67.9 s for the bench
before at a load of 1 to 2 (``build/signoff/base1``, sign-off's default cores), 55.0 s with the new
cases and 44.8 s after at loads of 10 to 15 (``t2`` and ``t3``), and 55 s for the after
bench inside the mutant run, with coverage running beside it. The 40 s bound is met on this machine
only when it is idle, by about 2.5 s, and not under load. The rest of the time is the pings that the
cases ask for and the design's own cost per cycle, as before.

Checks of the changed runs
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every run passes, with the same cases and checks. The bins read during a fill-only ping equal the
model in all three readouts of ``bins``. The port B and port A resets still land at instant 100 of a
first-pair ping and of a fill-only ping, and the ping after each is fill-only as before. The sweep
still resets port A once at each of the 32 word positions at skews 0 and 8. Coverage and mutants with
the new bench are in "Verification", Mutants and coverage.
