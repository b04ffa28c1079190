Design review
=============

The plan was reviewed twice before the RTL was written, by reading and arithmetic only. Each row gives
the failing case that was shown, its severity, the change made to the plan or the reason for none, and
the test or run that covers it. Test names refer to the testbench runs listed in the verification plan
and to the records in ``runs/``. A row whose test has not yet passed is marked open in the last column.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - If the whole first pair of an average writes without reading, a bin keeps only the lag sum of the
       last instant of its cell. At N = 1, I = Q = 64 and shift 0 the zero-lag bin reads 262,144 instead
       of 8,388,608.
     - serious
     - Only the update for the first instant of a cell (t mod 32 = 0) in the first pair writes without
       reading. The lane sees this as ``op_first``.
     - Bench run ``bins``: all 1,264 bins against the reference model after averages of N = 1, 2 and 16.
   * - DR-2
     - A lane clock gated at window close loses the lag sums still queued, never answers the tracker's
       read, and leaves the bank collars unclocked in memory test.
     - serious
     - The lane's clock pin is never gated. The internal gate covers only the multiply and accumulate
       registers. The window closes on ``lane_idle`` of all lanes, and the fit budget counts the drain.
     - Bench run ``bins`` (cell 7 includes t = 255, gating active) and ``bist`` (nine passes from idle).
   * - DR-3
     - The tracker read the same bins after a fill-only ping and moved the window again on every ping.
       After reset the bins hold power-up contents.
     - serious
     - Tracker and fitter act only at the end of a complete average. After reset the window start and
       interval come from registers.
     - Bench run ``tracker``: one window move and one fill-only ping for a bottom at cell 6, also after
       reset with random SRAM contents and after a BIST run.
   * - DR-4
     - Following a descending bottom on every ping leaves no pair accumulated, and moving the window
       inside an average mixes range slices.
     - serious
     - Window start, interval and shift change only between averages. Any break ends the average without
       a result.
     - Bench run ``descent``: descending bottom with an assertion that no average spans two window
       starts or intervals.
   * - DR-5
     - A port reset in mid-window lets the other port's frames overflow its FIFO and pairs frames of
       different instants. Free-running front ends drift apart.
     - serious
     - Frames are paired by strobe arrival within 8 words. While one port is closed the other port's
       frames are dropped. A port reset or slip breaks the chain. The board gives both front ends one
       frequency reference.
     - Bench run ``resets``: port A reset at each of the 32 word positions at skews 0 and 8.
   * - DR-6
     - A datapath reset on the lane's ``rst_n`` would clear ``A_BIST_EN`` mid-run and wipe a fail flag.
       Without it, queued sums and a pending readout would survive the datapath reset.
     - serious
     - Separate lane port ``dp_rst_n``. Collars reset only on ``rst_n``. A datapath reset waits for the
       end of a BIST run. Lane fail flags are latched into the controller at the end of each run.
     - Bench run ``bist``: datapath reset at BIST cycles 1 and 2,000 with a stuck bit in lane 2's bank.
       The SRAM model asserts the idle-cycle rule around every ``A_BIST_EN`` edge.
   * - DR-7
     - During scan shift a 0 in a reset synchronizer's output resets its domain, and a 1 in a soft-reset
       bit clears the lane segments.
     - serious
     - In ``test_mode`` every reset synchronizer passes the ``rst_n`` pad and soft resets are forced
       inactive. The shift procedure holds ``rst_n`` high.
     - Scan shift simulation of the routed netlist (``make netsim``): loads of zeros and ones with a
       capture and a pad reset between them, all eight chains flushed after it. It fails on a netlist whose
       core reset follows its synchronizer in test mode (``make netsim-faults``).
   * - DR-8
     - A BIST start 1,000 cycles after window close overwrites the fitter's scratch data.
     - serious
     - BIST starts only between averages with the fit done and every lane idle, and holds the sequencer.
     - Bench run ``bist``: starts at window close +0, +300, +1,000 and +11,000 cycles.
   * - DR-9
     - Lanes at 70% of their own outline and the top at 67% counting lanes as blocks, against 56% for
       the flat sum.
     - serious
     - Utilization is the flat figure over the top core. The lane and block-level figures are derived
       and printed.
     - Floorplan check script in CI on the placed top.
   * - DR-10
     - A 290 um pad margin puts the core 30 um into the I/O cells.
     - serious
     - At least 370 um on each side, die about 2,740 x 2,440 um.
     - Floorplan check script, die area read from the placed database.
   * - DR-11
     - 528 same-ping products are not a multiple of 388, so some lane mixes product kinds.
     - minor
     - ``op_b`` selects from X and Y in every lane.
     - Schedule generator: lists each lane's operand sources.
   * - DR-12
     - Nine macros accessed every cycle take 105 mW at the fast corner, more than first estimated.
     - minor
     - Grid sized for 130 mW with clock and logic.
     - Full-load grid check (``make power-grid``) on the memory test's activity at the fast corner:
       141.8 mW, 1.34% drop on VDD through top and lane, every layer and supply pad within its DC limit.
   * - DR-13
     - With supplies at the middle of each side some interfaces split. The host-out window is 2.10 ns.
     - minor
     - Interfaces stay contiguous. 16 mA cells on every 10 pF output.
     - Pad ring script and setup report of the host-out outputs at the slow corner.
   * - DR-14
     - A scan flop is 63.5 um2, so the first cell area estimate was too small.
     - minor
     - Estimate by cell class, about 0.65 mm2, core about 3.4 mm2.
     - Cell area of the first synthesis (``runs/``).
   * - DR-15
     - ``A_BIST_EN`` has no timing arc, so timing never checks it.
     - minor
     - Driven from a collar register beside the macro and bounded by ``set_max_delay``.
     - mbist constraints, and the idle-cycle assertion in the SRAM model.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - All lanes report idle when instant 255 is taken, about 400 cycles before its products are
       committed. An idle flag that ignores the input, multiply and accumulate stages is high while the
       last products are still in flight.
     - serious
     - ``lane_idle`` covers the input registers, multiplier, accumulator, queue and read-add-write pipe.
       The window closes only after the last window instant has been issued, the operand network has
       been quiet for 8 cycles and every lane is idle.
     - Bench run ``bins``: cell-7 bins include t = 255 for a bottom in cell 7.
   * - R2-2
     - Pings counted in core cycles drift against the front ends' sample grid, so paired samples come
       from different echo delays.
     - serious
     - Pings, the window and the interval are counted in received instants. A sync-triggered ping starts
       on a received instant, and in sync mode an interval mismatch breaks the chain.
     - Bench run ``sync``: sync-triggered pings with front-end clocks 50 ppm off the core clock.
   * - R2-3
     - A shift or interval change without a window change paired pings of different settings.
     - serious
     - Any change of window start, interval or shift makes the next ping fill-only.
     - Bench run ``tracker``: a shift change alone and an interval change alone.
   * - R2-4
     - With ``scan_en`` held at 1 in shift mode, the capture cycle is never timed, so a synchronizer on a
       faster branch can capture wrongly on silicon.
     - serious
     - Shift mode fixes only ``test_mode`` by case analysis and leaves ``scan_en`` free, so that shift
       and capture are both timed on ``clk`` with no crossing exceptions.
     - Shift-mode constraints and the sign-off timing of mode ``shift``.
   * - R2-5
     - Back-to-back register reads during a report overflow the host-in FIFO or lose responses.
     - serious
     - The receiver consumes packets at the full input rate and never waits for host-out. At most one
       read may be outstanding, and a second read while one is pending is dropped and flagged.
     - Bench run ``host``: back-to-back reads during a report.

Review of release 1.1
---------------------

Release 1.1 was reviewed after its hand-off, on its run records and on a clean checkout of ``f56bef1``
built and judged by ``make signoff`` on another machine.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - RR-1
     - The run records of release 1.0, release 1.1 and the clean-checkout ``make signoff`` gave absolute
       folders of the machine they ran on, which a reader elsewhere cannot type.
     - minor
     - The commands are written relative to the checkout: a fresh clone beside the project folder, a
       build link to any scratch folder and an empty home.
     - The three run records as they stand; the release 1.2 record is written the same way.
   * - RR-2
     - On the other machine, sign-off noted 42 s for the chip bench's eight runs, over its 40 s, where
       the README gave 37.3 s. Every other figure equalled the README's.
     - minor
     - The README and the integration notes give the bench time as the range seen on different
       machines and say that the bound is not met on every machine. ECO 1's cases went into the
       existing runs, and its record gives the bench time before and after the patch on one machine.
     - ``runs/release_1_2.rst`` and ``runs/eco1.rst`` (bench time); open in the README.

Review of release 1.2
---------------------

Release 1.2 was reviewed after its hand-off, on its run records and on a clean checkout of ``6b4990a``
built and judged by ``make signoff`` on another machine (exit 0 in 63 min, every figure equal to the
README's).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - RR-3
     - The bench took 55 s and 60 s (release 1.1's and the patched bench) in that run, beyond the
       README's range, against sign-off's 40 s.
     - minor
     - The simulated time that checked nothing was found and removed (waits after two cut pings, two
       bin readouts with ``RUN`` cleared, a long port sweep, a late tracker window), 173.6 ms down to
       167.9 ms of chip time, every case, check and measured figure kept. The bound is still missed
       under load.
     - ``runs/bench_time.rst``; open in the README.
   * - RR-4
     - The README gave ``make signoff`` as about two hours, where the clean runs took 63 and 76 min.
     - minor
     - The README gives the range of the clean runs.
     - README, Using the repository; ``runs/release_2_0.rst``.
   * - RR-5
     - The fast-corner hold stayed thin at the scratch SRAM's data input (+0.073 ns, +0.063 ns flat),
       and the ping buffers' clock taps ran 0.33 to 0.47 ns ahead of their registers against the
       plan's 0.5 ns.
     - moderate
     - The taps were aimed from a mean taken with ``test_mode`` free, which the front-end and host-in
       registers pulled 0.3 ns late, and their window was set at the tree buffer, not at the SRAM pin.
       Each SRAM is now aimed 0.5 ns ahead of the functional mean by its own arrival, and repair gives
       SRAM inputs 0.05 ns more hold margin.
     - ``runs/sram_clock_tap.rst``; sign-off's slack check of release 2.0 (``runs/release_2_0.rst``).

Review of release 2.0
---------------------

Release 2.0 was reviewed on a clean checkout of ``0dcfccc`` (its design, ``7eb7795``, with later
records), built and judged by ``make signoff`` on another machine (exit 0 in 88 min, SIGNOFF PASS at
both levels, every figure equal to the README's), followed by ``make views``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - RR-6
     - The README called releases 1.1 and 1.2 by the tags ``v1.1`` and ``v1.2``, which a clone of the
       repository does not hold.
     - minor
     - Each release is named by its commit, with the command that makes a local tag where one is
       wanted.
     - README, Releases.
   * - RR-7
     - ECO 2's cases add to a bench that already stands over sign-off's 40 s note under load.
     - minor
     - The cases were added to the host and bins runs, and the saturation at 255 was left to a bench
       of the register block alone. The chip bench gains 18.5 ms of chip time (168 to 186.5 ms), and
       its wall time in the sign-off check moved by 1 to 2 s (44 to 45 s under load).
     - Verification plan, ECO 2 cases; run record "Release 2.1", bench.
   * - RR-8
     - ``make signoff`` took 88 min, 83 of them in the strict antenna check of the chip, which ran in
       one thread of the layout viewer, alone for its last half hour.
     - moderate
     - The check evaluates each layer's ratio in a process of its own, ``THREADS`` at a time, and
       joins them for the deck's sums and limits: 17 min instead of 62 min on the chip at 6 threads,
       with the same markers on both GDS and the drawn cases ending as before. ``make signoff`` also
       runs the two chip sign-off runs side by side after the lane's.
     - Run record "Strict antenna check on several cores"; run record "Release 2.1", run times.
   * - RR-9
     - The bench took 64 s in that run's chip sign-off, inside the README's range for a loaded
       machine.
     - note
     - None beyond RR-7.
     - Run record "Release 2.1", bench.

Review of release 2.1
---------------------

Release 2.1 was reviewed on a clean checkout of ``c075480`` (its design, ``dfc55f1``, with later
records), built and judged by ``make signoff`` on another machine of the project's kind (15 cores,
48 GiB), with an empty build folder and home.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - RR-10
     - The kernel's out-of-memory killer ended ECO 2's sign-off run 60 min into ``make signoff``,
       with 49 GB resident: two chip sign-off runs with their layout-viewer and Magic children, the
       strict antenna check's per-layer processes and the layout checks three at a time. Whether
       ``make signoff`` passed depended on the order in which its jobs met.
     - major
     - Each job that can take more than a GiB states its measured peak, and a gate holds it until
       that peak fits in a budget of 40 GiB beside the gated jobs already running, first come first
       served, on a ledger that every checkout on the machine shares. CI's and the early sign-off
       runs are gated too. Every gated job records its measured peak beside the stated one.
     - Run record "make signoff from a clean checkout", memory (the failure seen on this machine too,
       the peaks, and the gated run's whole-run peak); Makefile, MEMORY.
   * - RR-11
     - The pending row on ECO 2's frozen ``Metal1`` item blamed sign-off, which reports what its
       table asks: a ``Via1`` has its ``Metal1`` enclosure, so new vias on spare pins are changes on
       ``Metal1``. The requirement that the table hold ``Metal1`` was what was wrong.
     - major
     - The table holds the grid's top layers alone, with cells, places, base layers, pins and clock
       tree as before; the row is gone; the mask comparison remains the record that the ``Metal1``
       mask is unchanged. The integration notes say which layers a change on these spares must leave
       out of the table.
     - Whole sign-off of ``turkana_cvl_eco2`` and its release bars; run record "Release 2.1";
       integration notes, "Metal-only changes".
   * - RR-12
     - The records gave 125 and 129 new ``Via1``.
     - minor
     - The mask comparison counts the shapes each layer gained and lost; ECO 2 adds 128 ``Via1``
       cuts and removes 46, the one figure in every record.
     - Run record "ECO 2", masks.
   * - RR-13
     - CI took 27.7 min beside two sign-off runs, against an aim of about 20 min.
     - minor
     - Its time on an idle machine was measured: 14.4 min (12 of 12 steps) at ``cbb4ed3``, with a
       peak of 3.3 GiB.
     - Run record "make signoff from a clean checkout", memory; README, Using the repository.
