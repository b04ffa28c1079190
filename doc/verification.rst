Verification
============

The chip is verified at its pins by one self-checking testbench, ``tb_turkana_cvl``, against a
bit-accurate reference model in Python. The bench drives the two front ends, the host link, ``sync``
and ``rst_n`` the way the board does, and reads everything back through host packets and the output
pads. It never looks inside the design. The RTL is written from the specification by others, so the
bench and the model are read against the specification only.

A second, small bench, ``tb_cvl_lane``, drives one lane at its own pins. It is the lane's bench in
sign-off, because some rules of the lane section cannot be seen at the chip's pins, and it checks them
to the cycle. The lane's RTL is also run, as part of the chip, by every run of the chip bench.

Reference model
---------------

``model/cvl_model.py`` models what the chip computes, ping by ping:

- the per-ping shift of each 12-bit word to 8 bits, rounded and saturated,
- every inter-ping and same-ping product of a window instant, summed by lag into 22-bit lag sums,
- the 1,264 bins (158 lags by 8 cells) after an average, the first pair clearing each bin,
- the bottom pick from the same-ping zero-lag bins, the altitude filter and the window tracking,
- the ping sequencer: fill-only pings, first pairs, averages, chain breaks and the held window start,
  interval and shift,
- the fit of the bottom cell, through the fitter's own bit-exact model ``model/cvl_fit.py``, and the
  16 report bytes.

The lag placement (lane and slot of each lag) comes from the schedule generator. The model checks that
the committed schedule package places every lag where the generator does, so the bench and the RTL
cannot drift apart on bin addresses.

Test inputs and expected values
-------------------------------

The bench replays a sample scene that ``tests/cases/scene.py`` defines and ``tb/tb_pkg.sv`` computes
again in SystemVerilog: hash noise on every instant, plus a bottom echo over a set run of instants whose
pattern moves across the array from ping to ping, so that the inter-ping correlation has a real peak.
A run's scene parameters (seed, noise and echo levels, motion, bottom position and descent) sit at the
head of its case file. The two scene codes were compared on 600 samples over echo, motion and descent
before the first run.

``tests/cases/gen_cases.py`` plays each bench run through the model and writes
``tests/cases/<run>.hex``: the parameters, the kind, window start and interval of every ping, the 16
bytes and ping of every report, and the bins the run reads back. Each file says that it is generated.
The files must be written again whenever the model, the fitter model or the schedule changes::

    python3 tests/cases/gen_cases.py

The bench reads a run's file from ``tests/cases`` beside its own ``tb`` folder, which it finds from the
path of its source as the simulator was given it, and prints the path it read. Sign-off builds the bench
from full paths, so the built bench runs from any working folder. A bench built from relative paths
needs ``+cases=FOLDER`` when it is started elsewhere. A file that cannot be read, or that does not end
where its counts say, fails the run.

The bench numbers pings by the rising edges of ``tx_gate``. A ping starts on the instant taken just
before its edge, which is the last frame that both front ends have finished, so each frame that follows
carries the ping and instant number that the model gives it. Window instants never start before instant
16, so the one or two frames already on the wire when an edge is seen do not matter.

Bench
-----

Clocks run at their stated periods (``clk`` 8.680 ns, ``fea_clk`` and ``feb_clk`` 208.33 ns,
``hin_clk`` 40 ns) in every run but ``sync``, where both front-end clocks are 50 ppm slow. Front-end
words are driven 50 ns and host bytes 10 ns after their clock edge. Port B starts each frame a set
number of words after port A, 0 unless a test changes it. ``rst_n`` pulses are 1 us, the shortest that
the specification allows.

.. list-table:: Checks made in every run
   :header-rows: 1

   * - Check
     - Rule
   * - reports
     - every byte equal to the model, in the ping the model gives, none missing or extra
   * - ping starts
     - interval between ``tx_gate`` edges equal to the held interval of the model
   * - ``tx_gate``, ``tr_switch``
     - high for ``TX_LEN`` and ``TX_LEN`` + ``TR_GUARD`` instants
   * - ``tx_gate``, ``tr_switch``, ``status``
     - no change in two consecutive ``clk`` cycles
   * - chip start
     - the first ``hout_clk`` rise after ``rst_n`` rises falls on the fourth rising ``clk`` edge (two edges
       of reset synchronizer, two of the host-out divider); a release within 1 ns of a ``clk`` edge is
       not judged
   * - host-out
     - ``hout_data`` and ``hout_valid`` change only at the ``clk`` edge at which ``hout_clk`` falls,
       ``hout_data`` is 0 while ``hout_valid`` is 0, packets are whole and separated by an idle period
   * - reads
     - every register and bin read gets its response within 20,000 cycles, with the address echoed; a
       busy bin read carries zero data
   * - SRAM models
     - ``A_MEN`` and ``A_BIST_MEN`` low in the cycle before and after every ``A_BIST_EN`` change (an
       assertion in each of the nine macro models)

The bench reads ``status``, ``tx_gate``, ``tr_switch``, ``hout_clk``, ``hout_valid`` and ``hout_data``
in one process on the rising ``clk`` edge, where each pin still shows the value it took at the edge
before. A ``hout_clk`` rise is therefore taken one ``clk`` cycle after it happens, with ``rst_n`` and
``test_mode`` as they were at the rise. The host-out pins hold until the falling edge of ``hout_clk``,
so the byte is the one the board would sample, but the bench sees a response one cycle later than the
pins give it. Changes of ``hout_valid`` and ``hout_data`` and the edges of ``tx_gate`` and
``tr_switch`` are followed as events, at the time they happen. The bench has few processes on pins and
clock edges, because the simulator evaluates every event that a process waits on several times in each
time step (see ``runs/bench_time.rst``).

Each run has a watchdog set a quarter, and at least 2 ms, above the chip time it takes (the table under
Results), so that a run that hangs under a mutant or a netlist ends early. ``+watchdog_ms=N`` overrides
it.

The SRAM models in ``tb/models`` behave as the macros' data sheet describes (write with bit mask, write
through on a read-write, read data held until the next read, BIST port selected by ``A_BIST_EN``) and
start with pseudo-random contents. A variable of ``tb_pkg`` forces one bit of one word of every model
whose instance path contains a given name, which is how a stuck bit is placed in lane 2's bank.

Figures
~~~~~~~

A run prints at its end a ``FIGURE`` line for each figure it measured, with the worst value, and none
for a figure it did not measure. Sign-off takes a figure from the ``workload`` run, or else from the
first run that prints it. ``instant_cycles`` comes from the ``workload`` run, ``fit_cycles`` from every
run that sees a report and ``bist_cycles`` from the ``bist`` run. All are ``clk`` cycles taken at the
pins:

- ``instant_cycles``: from the last word of a window's instant 255 at the front-end pads to the host
  bin read that is first answered not busy. It bounds the time the lanes take to commit the last instant
  of a window, with the resolution of one read, about 75 cycles.
- ``fit_cycles``: from the last word of the window's last instant to the first byte of its report.
- ``bist_cycles``: from the last byte of the ``BIST_START`` write to the rise of the ``status`` pad.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Run
     - What it does and checks
     - Review findings
   * - ``workload``
     - A full average of three pairs at the lowest window start (16) and the shortest interval (300),
       then the next average starting at once. Checks the report and the result registers, measures all
       three figures and gives the activity for power.
     - DR-2 (drain time)
   * - ``bins``
     - Averages of N = 1, 2 and 16 over random samples with the echo in cell 7 (``AVG_N`` written as
       32, 2 and 17), each followed by a read of all 1,264 bins through host bin reads. ``RUN`` is
       cleared before the first fit and in the last, and a datapath reset lands while the last report
       is sent. The clock gates are active throughout.
     - DR-1, DR-2, R2-1
   * - ``bist``
     - BIST from idle (nine passes, status pad for every ``STATUS_SEL``); a stuck bit in lane 2's bank
       with a datapath reset written with the start, and again 2,000 cycles into the run, with bin reads
       across the end of the run; starts at +0, +300, +1,000 and +11,000 cycles after the window's last
       sample, refused while the bottom pick, fit or report are pending and accepted after; a run between
       the report and the next ping with both ports streaming, then an exact average. Then, with
       ``RUN`` at 0, a start decoded in the cycle of an instant strobe must be taken (``BIST_BUSY``
       at once, the pad 5,150 to 5,152 cycles after the last byte, ``ERR`` 0), and a pad reset 2,500
       cycles into a run must end it with no access next to an ``A_BIST_EN`` change, ``BIST_DONE``,
       ``BIST_PASS`` and ``BIST_RESULT`` at 0 and the next run passing.
     - DR-5, DR-6, DR-8, DR-15
   * - ``resets``
     - Pad reset, datapath reset, port B reset and port A reset, each alone in a window, each followed
       by an access (a register read 16 ``hin_clk`` periods after ``rst_n``, a bin read right behind the
       datapath reset, front-end words in every cycle). The pad and datapath resets land 200 cycles after
       an instant of a first pair, while the lanes work on it, and the 158 cell-7 bins are read back after
       the next average. Then port A reset at each of the 32 word positions at skews 0 and 8 words; the
       length of each port reset, with ``RUN`` at 0 and both ports streaming: a ``STATUS`` read sent 192
       cycles after the write's last byte (and decoded inside the 256 cycles) must show that port closed
       and the other open, and one sent 544 cycles after it both open; all soft resets together; a pad
       reset during a port reset; a register read whose first byte is sampled
       on the third and on the fourth ``hin_clk`` edge after ``rst_n`` rises (dropped with ``BAD_CMD``,
       then answered); pad resets in each of 8 ``clk`` cycles after a host byte and released in each of 24
       cycles of a front-end word. A datapath reset lands in the fit of one average and the pad reset
       during a port reset in the fit of another, and neither is reported. Every group ends with an
       exact average.
     - DR-5
   * - ``tracker``
     - A bottom in cell 6 after power-up (random SRAM contents) and again after a datapath reset with
       BIST (zeroed SRAMs): one window move and one fill-only ping each; then a shift change alone and an
       interval change alone, each giving one fill-only ping. A report is held behind a bin read
       response. Last, a datapath reset decoded one and then two cycles after the strobe that starts a
       ping, so that one of them lands a cycle before the ``tx_gate`` edge: both pins must rise and
       fall together and stay high for 2 cycles, or 2 or 4.
     - DR-3, R2-3
   * - ``descent``
     - A bottom descending 12 instants a ping with tracking on and averages of two pairs. At every ping
       the bench reads ``CUR_WIN_START`` and ``CUR_INTERVAL`` and asserts that no average spans two of
       either, besides comparing them with the model.
     - DR-4
   * - ``sync``
     - Pings on ``sync`` edges with both front-end clocks 50 ppm off. Each ping must start on the first
       instant after its rising edge. Pulses last 40 words, so a ping started on the falling edge would
       start one instant late. An edge before instant WS + 283 is ignored; a change of the sync interval
       breaks the chain.
     - R2-2
   * - ``host``
     - Reset value, write and read-back of every register, writes to read-only and unlisted addresses,
       ``ERR`` write-one-to-clear, bad command bytes, a packet abandoned after 1,024 cycles, a bin read in
       an open window (busy), and three back-to-back reads during a report (one answered,
       ``RD_OVERRUN`` set). The scene is silent water (every word rounds to 0), so every bin is empty and
       the report carries ``PHASE_BAD`` and ``SINGULAR`` without ``VALID``. Then a BIST start and soft
       resets in test mode (see Test mode).
     - R2-5, DR-7

The bench sees no strobe, so the writes of the last ``bist`` and ``tracker`` cases are aimed from
the pins. ``hin_clk`` is parked and released at a ``clk`` edge counted from the sampling of word 20 of
port B, which fixes the decode cycle against the strobe. ``RUN`` writes then find the count whose
decode falls in the strobe cycle: one edge earlier the ping starts at that strobe, at the count it does
not. A case fails if no count within 4 edges of the expected 263 does this. On the RTL before the
tracker's permission and pin reset and the collar's ``A_BIST_EN`` register were corrected, the start was
refused (``STATUS`` 0xE6, ``ERR`` 0x020), the SRAM models stopped the ``bist`` run at the pad reset
("A_BIST_EN changed from 1 with A_MEN 0/0 and A_BIST_MEN 1/0"), and ``tx_gate`` was high for 0 and
1 cycles with a change in two consecutive cycles. The ``bist`` run grew by 16,238 cycles and the
``tracker`` run by 4,427 with these cases.

The shift in the scan chains (DR-7) and the floorplan findings are covered outside this bench. The
rule behind DR-7, that no soft reset acts in test mode, is checked at the pins in the ``host`` run.

Test mode
~~~~~~~~~

In test mode every domain runs on ``clk`` and every domain reset follows the ``rst_n`` pad, so a value
left in a soft-reset flop must not reset anything. The RTL has no scan chains, but a soft reset that is
still running when test mode is entered holds its flop at 0 just as a scan load would. The ``host`` run
uses that. The bench then drives host bytes and front-end words 2 ns after each ``clk`` edge, one a
cycle, with the same frames on both ports. The first frame pair must be taken and start a ping, so
``tx_gate`` must rise while the second frame is sent. On the RTL it rises 8 and 9 cycles after the
first frame.

- Port resets. ``FEA_RESET`` and ``FEB_RESET`` are written in functional mode and ``RUN`` after them,
  while both ports are closed. Test mode is entered 80 cycles after the command, well inside the
  256-cycle reset, and the frames start 16 cycles later.
- Datapath reset. ``DP_RESET`` is written during a BIST run, so it waits for the end of the run, which
  comes in test mode. The frames start as the ``status`` pad rises, so that the first frame falls inside
  the 16 cycles of the reset.

Each step ends with a pad reset that is entered in test mode and released in functional mode, so the
clock muxes switch back while every domain is held. The output rules on ping lengths are not applied
in test mode. At one word a cycle the FIFOs soon fill and the chip slips, so only the first ping is
judged.

Lane bench
----------

``tb/tb_cvl_lane.sv`` connects one ``cvl_lane`` to the bench's SRAM model and drives its pins directly.
It exists because the chip never exercises some of the lane's rules. The lag schedule never fills the
queue, every reset reaches the lane through a reset synchronizer with ``clk`` running, and the chip
only looks at ``rd_data`` with ``rd_valid``.

The bench keeps its own copy of the bins and a model of the queue as the lane section gives it. An
entry is pushed 4 cycles after the last operand of its lag, one entry is popped in every read cycle that
finds the queue not empty, and a push into a full queue without a pop in the same cycle is dropped. The
read phase is taken from a readout, which is answered 6 cycles after its request when the second cycle
after it is a read cycle and 7 cycles otherwise. The write of an entry popped in cycle r lands at the
end of cycle r + 4, so ``lane_idle`` must be 1 again in cycle r + 6.

.. list-table::
   :header-rows: 1

   * - Step
     - Checks
   * - 64 lags of 1 to 5 pairs, each a first update
     - every bin, ``lane_idle`` low from the second cycle after the first operand until 6 cycles after
       the last pop, ``lane_error`` low in every cycle
   * - 7 lags of one pair and 8 of two, the first push in a read cycle
     - the queue reaches 4 entries and every later push meets a pop, so nothing is dropped and
       ``lane_error`` stays low
   * - 9 lags of one pair
     - the eighth is dropped, ``lane_error`` rises in the next cycle and stays, the other bins are right
   * - ``dp_rst_n`` falling 2 ns into the cycle of a readout answer
     - ``rd_valid``, ``rd_data`` and ``lane_error`` 0 and ``lane_idle`` 1 before the next edge, and a
       readout in the first cycle after the release answered with the bin
   * - a compared read that fails, then ``bist_clear``
     - ``bist_fail`` high exactly 6 cycles after the bus cycle, low after the clear
   * - zeros written to word 263 and ones to word 7, then both compared
     - ``bist_fail`` stays low
   * - a bus access in the last cycle of ``bist_en`` and one in its first cycle
     - the first writes nothing, and the SRAM model's ``A_BIST_EN`` rule holds
   * - an ``rst_n`` pulse inside one cycle while a compared read is in the collar's pin register, and
       again while it is in the capture stage
     - ``bist_fail`` stays low

Every readout must come after 6 or 7 cycles, in step with the read phase, with ``rd_valid`` for one
cycle. The chip reset pulse is 4 ns long, far below the chip's 1 us. The lane section gives ``rst_n`` as
asynchronous without a length, and a pulse between two ``clk`` edges is the case in which a flop that
lacks its reset keeps its value. The run takes 1,954 cycles (17 us of chip time) and a few
milliseconds, and its watchdog ends a run that hangs after 10,000 cycles.

Mutants and coverage
--------------------

We answer mutant survivors with tests at the pins. The new checks are the chip start after ``rst_n``,
the first host byte taken after ``rst_n``, ping starts against 40-word ``sync`` pulses, cell-7 bins after
resets in the middle of an instant, a fit of silent water, a BIST start written in test mode and soft
resets cut short by test mode.

The kept reset bypass muxes of ``cvl_reset_mux`` brought a new survivor into the chip's draw. With the
select of port B's core bypass stuck at 0, ``feb_active_n`` keeps the core side of port B in reset in
test mode. The chip's pins showed nothing, because no run entered test mode during a soft reset. The
test-mode steps of the ``host`` run now fail it.

The lane's six survivors of the chip bench changed nothing at the chip's pins. We ran each of them
through all eight runs with a log of every output pad, and only the inverted multiply clock left a
trace, a report one ``hout_clk`` period early. The lane bench is therefore the lane's own bench in
sign-off, where it fails 29 of the 30 mutants of the lane's draw and 18 of the 20 in control logic, and
reaches every line and branch of the lane's RTL. The lane's power figure comes from its run too. An extra
bench would not count in a release run, which is why the lane bench is not one.

.. list-table::
   :header-rows: 1

   * - Level
     - Caught before
     - Caught after
     - Control logic after
   * - chip
     - 23 of 30
     - 26 of 30, after the test-mode check and the power-up reset edge (commit 3661070)
     - 17 of 20
   * - chip, with ``cvl_reset_mux``
     - 25 of 30
     - 26 of 30, after the soft resets in test mode
     - 18 of 20
   * - lane
     - 24 of 30 (23 before the chip bench's own checks)
     - 29 of 30, with the lane bench as the lane's bench
     - 18 of 20

The bench that reads its pins in one process (``runs/bench_time.rst``) catches the same mutants as
before: 26 of 30 and 18 of 20 at the chip, with the same six survivors, and 29 of 30 and 18 of 20 at
the lane, with the same three. So does the bench with the pairs field in the RTL and the cases of
Pairs in the report (commit ``981d386``, ``signoff run ... --only lock,design,bench,coverage,mutants``
into ``build/signoff/m_chip`` and ``build/signoff/m_lane``, both passed). The survivors below change no
output under the stimulus that the specification allows, and none of the new cases reaches them:

- ``read_count[6]`` set while the fit engine is idle is cleared by ``fit_start`` before it is read.
- ``busy_seen`` with its hold inverted moves the window close by at most one ``clk`` cycle, and no rule
  gives the report latency to the cycle.
- The fitter's clock gate held on reloads only the multiplier pipeline and the scratch capture register
  while idle, and both are written again before the next fit reads them.
- A front-end pointer synchronizer without reset is cleared on the first ``clk`` edge of every reset,
  because ``clk`` runs through the 1 us reset and its input is a reset flop.
- ``read_lag`` after the same-ping zero lag is never used, since that lag is the last one read.
- The converter's ``STAGE_TOP`` match inverted for ``top`` alone loads the leading-one position of the
  magnitude in the last rotation cycle instead of the cycle after it. The last rotation step moves the
  magnitude by at most ``|y| >> 13``, a few LSBs, so ``top`` differs only for a magnitude within a few
  LSBs of a power of two, and only then is the log magnitude an octave off. No bin sum of the bench's
  scenes lands there, and no test at the pins can place one there without a scene built for it.
- A stuck-high BIST read enable (the collar's ``A_BIST_REN``, or the lane's ``test_ren``) turns BIST
  writes into write-throughs. The new ``A_DOUT`` lands one edge after the collar captures, every compared
  read replaces it, and the functional side reads before it uses ``A_DOUT``. The data sheet states no
  rule that such a write breaks.
- ``queue_count == 0`` stuck at 1 in the lane's readout issue lets a readout take a read cycle while the
  queue holds entries, but a readout is only allowed while ``lane_idle`` is 1.

The lane bench catches what the chip's pins could not show. A lane's ``rd_valid`` without reset stays
high after ``dp_rst_n`` falls, the collar's ``cmp_q`` or ``cmp_capture`` without reset sets ``bist_fail``
after a reset inside one cycle, the overflow flag with ``~queue_pop`` stuck or inverted rises on a full
queue whose pushes meet pops, the inverted multiply clock pushes every sum one cycle early so that the
full-queue stream drops one, and ``|pipe_update`` stuck at 0 raises ``lane_idle`` before the last bank
write. The collar's ``access_ok`` stuck at 1 breaks the SRAM model's ``A_BIST_EN`` rule.

Coverage over all eight runs is 98.5% of lines and 96.9% of branches (2,097 of 2,128 and 963 of 994)
with the pairs field in the RTL, where it was 98.7% and 96.9% (2,096 of 2,124) before. It was 98.4% and
96.8% with and without the soft resets in test mode, before the bench read its pins in one process,
and 98.1% and 95.9% before the checks above. The ``log2_count`` entries for pair
counts 11, 13, 17, 19, 22, 23, 25 to 27 and 29 to 31 are unreachable, since no lag has those pair
counts.

Four-state reset simulation
---------------------------

``tests/reset_x/tb_reset_x.sv`` runs the chip RTL in the simulator's four-state mode with the kit's cell
and pad models and the bench's SRAM models. Every flop starts unknown. ``rst_n`` is held low for 1 us
with all clocks running and no traffic, and ``status``, ``tx_gate``, ``tr_switch``, ``hout_valid``,
``hout_clk`` and ``hout_data`` must be known in the last cycles of reset and in each of the 4,000
cycles after it. ``make reset-x`` runs it. A scratch copy of the top with an unreset flop on ``status``
made it fail, as it should.

Results
-------

All eight runs pass on the RTL as it stands, built by sign-off with Verilator 5.046 (``--binary
--timing``, one thread). The runs take 168 ms of chip time together, and nearly all of it is the pings
that the case files ask for: the ``bins`` run needs 22 pings of 300 instants for its three averages,
and no ping can be shorter than 285 instants. We have not shortened any run below what its review
finding asks for. The netlist runs of sign-off were last made with the bench before the pairs field
and have not been repeated with this one.

The seconds a run takes follow the load of the machine more than anything else. The run record
"Testbench run time" says where the time goes, what the bench does to keep its share small, and gives the instructions and
seconds measured for each version of the bench.

.. list-table::
   :header-rows: 1

   * - Run
     - Chip time (ms)
     - Watchdog (ms)
     - ``instant_cycles``
     - ``fit_cycles``
     - ``bist_cycles``
   * - ``workload``
     - 8.0
     - 11
     - 524
     - 15,446
     -
   * - ``bins``
     - 44.7
     - 57
     -
     - 15,444
     -
   * - ``bist``
     - 8.7
     - 11
     -
     - 15,446
     - 5,152
   * - ``resets``
     - 34.8
     - 44
     -
     - 15,446
     -
   * - ``tracker``
     - 31.4
     - 39
     -
     - 15,447
     -
   * - ``descent``
     - 21.5
     - 27
     -
     - 15,445
     -
   * - ``sync``
     - 14.8
     - 19
     -
     - 15,445
     -
   * - ``host``
     - 4.0
     - 7
     -
     - 5,164
     -

The worst figures are 524, 15,447 and 5,152 cycles against the specification's 768, 20,000 and
16,000, from the sign-off bench check of commit ``981d386``, which passed all 14 of its items with the
case files listed as bench data.

The checks were each seen to fail on a bad input:

- an inverted ``sync`` pad started ping 0 at frame 3 instead of 2,
- a core reset taken straight from the pad put the first ``hout_clk`` rise on edge 2,
- a host-in reset taken straight from the pad answered a read sampled on the third edge,
- a lane queue read pointer without reset left 8 of 158 cell-7 bins wrong,
- a ``CHKPOS`` check that never fails gave ``PITCH`` 0x7fff on the silent-water report,
- a host-in clock mux with ``clk`` tied low kept the status pad low in test mode,
- a scratch copy of the clock and reset unit whose port B core bypass ignored ``test_mode`` started no
  ping in four frames after the port resets, as did the same fault on port A and sign-off's mutant of
  port B's bypass select, and a copy whose datapath bypass ignored ``test_mode`` started the ping with
  the second frame after the BIST run, 40 cycles after the first,
- a scratch copy of the clock and reset unit whose port A reset counter held at its load value (the
  count-down condition inverted) ended the port reset after one cycle, and the ``resets`` run read
  ``STATUS`` 0xe0 (port A open) with the read's last byte 203 cycles after the ``FEA_RESET`` write's;
  the same fault on port B's counter failed the same way,

- a stuck bit in one word of lane 1's bank model made the ``bins`` run report that bin against the
  model,
- a fitter model older than the fitter RTL made the ``workload`` report differ in ``VX``,
- a behavioural stand-in of the sample unit, used to bring the bench up before the RTL existed, did
  not drain one port while the other was in reset, and the ``resets`` run flagged ``FIFO_A`` and
  ``FIFO_B`` at all 32 word positions,
- an SRAM model driven with ``A_MEN`` high in the cycle before an ``A_BIST_EN`` edge stopped on its
  assertion,
- the four-state reset simulation failed on a copy of the top whose ``status`` came from an unreset
  flop,
- with the pins read in one process, host-out registers clocked on the rising divider edge changed
  ``hout_data`` off the falling edge of ``hout_clk``, a ``status`` pad inverted for one cycle in 256
  changed in two consecutive cycles, ``tx_gate`` one instant longer broke ``TX_LEN``, a core reset taken
  from the pad put the first ``hout_clk`` rise on edge 2, and a tracker that never raises ``tx_gate``
  ended the ``workload`` run at its 11 ms watchdog.

Pairs in the report
~~~~~~~~~~~~~~~~~~~

Byte 15 of the report carries the pairs of the fitted average in bits 7:3 ("Turkana-CVL interface",
Velocity report). The model gives them from the pairs that the sequencer held for the average, and the
bench compares all 16 bytes of every report with it, as for every other field. The cases of the field
are ordinary cases of the runs:

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Outcome checked
   * - ``AVG_N`` written in the middle of an average
     - ``descent``: 3 written after ping 4, the first pair of an average of 2
     - the average's report keeps 2 and the next average takes 3, with no chain break (2, 2, 3)
   * - ``AVG_N`` written as 0
     - ``host``
     - 1 pair
   * - ``AVG_N`` written as 17
     - ``bins``, third average
     - 16 pairs
   * - ``AVG_N`` written as 32
     - ``bins``, first average
     - reads back as 0, 1 pair
   * - ``RUN`` cleared before the fit
     - ``bins``, first average: ``RUN`` written 100 cycles after the last word of the window
     - ``STATUS`` shows the fitter idle after the write, and the report follows with 1 pair
   * - ``RUN`` cleared between the fit and the report
     - ``bins``, average of 16
     - ``STATUS`` shows the fitter busy after ``RUN`` was cleared, and the report carries 16
   * - datapath reset while the report is sent
     - ``bins``, average of 16: ``DP_RESET`` written once the report's first byte is seen
     - the report is whole and equal to the model, and every bin reads back as before; the write's last
       byte must be taken at least 16 cycles before the report's last byte (38 in the run)
   * - datapath reset between the fit and the report
     - ``resets``: a one-pair average with the reset in its fit
     - the report is lost, ``SEQ`` does not advance, the next report carries its own pairs; ``STATUS``
       shows the fitter busy before the reset and idle after it
   * - chip reset between the fit and the report
     - ``resets``: the pad reset during a port reset, placed in the fit of the average after the soft
       resets
     - ``STATUS`` shows the fitter busy before the reset, no report follows, the registers read their
       reset values, and the next report has ``SEQ`` 0 and 1 pair
   * - report held behind a read response
     - ``tracker``, reports 3 to 6 until one is held, with ``AVG_N`` written as 5 while each waits and
       then written back as 1
     - 1 pair; the run fails unless one of the four reports starts in the idle byte right after a
       response
   * - first report after a chip reset
     - ``resets``, ``AVG_N`` not written after the reset
     - ``SEQ`` 0 and 1 pair

The held report waits on the bench's own events, not on the fit's length. From the third instant after
the window, bin reads follow one another, each sent once the response before it has been taken, until
one is answered not busy or the report begins. A bin read response takes 48 cycles, and the next one
starts only after the host has sent the three bytes of its read, so a report requested between two
responses goes out at once. Each try starts
its reads 18 cycles later than the one before, about a quarter of the time between two reads, so one
of the four tries falls on a response whatever the fit's length. In the run the reports of tries 0 and 1
went out at once and that of try 2 (report 5) was held, at commits ``1f53068`` and ``981d386``.

On release 1.1's RTL (bits 7:3 sent as 0, scratch copies of its three changed files) every run fails,
with one error on byte 15 in each of the 25 reports and no other, for example ``byte 15 is 0x03, model
0x1b`` in ``workload``. The checks of the new cases were
each seen to fail on a bad input:

- with a scratch copy of the host-out transmitter that leaves a second idle byte after a response
  before it loads a waiting report, none of the four reports of the ``tracker`` run was held and the
  run failed;
- with ``RUN`` written 700 cycles after the window instead of 100, ``STATUS`` showed the fitter busy
  and the ``bins`` run failed;
- with the host-out transmitter reset by the datapath reset (a scratch copy of the top), the report
  sent during the reset was cut after 9 bytes and the ``bins`` run failed;
- with a landing bound of 60 cycles, the datapath reset during the report was judged too late;
- with expected values that keep the report of the fit cut by the chip reset, the ``resets`` run
  failed on the missing report.

Weaknesses of these cases:

- The held-report check is made at the pins. It cannot tell a report that waited from one requested
  during the last byte of the response.
- The reports lost to a datapath or chip reset come from one-pair averages, as do the ones after them,
  so the report after a loss cannot show that no old count leaked through.
- The datapath reset during the report is judged from the write's last byte, with a bound taken from
  the bench runs, because no pin shows the reset itself.
- Taking the pairs when the fit starts or when the report is loaded would give the same bytes as
  taking them when the average completes, because the next ping always starts after the report. No
  case tells these designs apart.

Failed fit run
~~~~~~~~~~~~~~

``FAIL_RUN`` at 0x18 counts fits in a row without a valid result, and ``STATUS_SEL`` = 10 puts the
bottom-lost level on the ``status`` pad ("Turkana-CVL interface", Registers). The model counts ``FAIL_RUN`` at the end of every fit, holds it at 255, clears it on a
valid fit and on a chip reset, and restores it when a reset cuts off a fit. Each report in a case file
carries the count after it and the bottom-lost level, and the bench compares register reads and the
pad with them.

The cases are ordinary cases of the ``host``, ``bins`` and ``bist`` runs:

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Outcome checked
   * - read after each fit
     - ``host``, all eight reports; ``bins``, its three reports with ``RUN`` cleared between them
     - ``FAIL_RUN`` equal to the model after every report (1, 2, 3, 1, 2, 3, 4, 0 and 1, 2, 0)
   * - chip reset between the third and fourth failed fit
     - ``host``: three failed fits, then the pad resets of the test-mode steps
     - ``FAIL_RUN`` reads 0 after the resets and 1 after the next failed fit, with the pad low
   * - four failed fits raise the pad
     - ``host``: ``STATUS_SEL`` = 10 from the fill-only ping after the resets on
     - pad low after the first three fits and high after the fourth
   * - ``STATUS_SEL`` changed at the threshold
     - ``host``: 11 to 15, 9, 0 and 10 written in turn at ``FAIL_RUN`` = 4
     - pad high for 10 alone (no BIST has run since the reset, so 0 to 9 give 0)
   * - a write, a stop and a datapath reset
     - ``host``: 0xFFFF written to 0x18, ``RUN`` cleared, ``DP_RESET`` written
     - ``FAIL_RUN`` stays 4 and the pad stays high
   * - a valid fit drops the pad
     - ``host``: ``WIN_START`` moved to 64, over the echo, then one fill-only ping and one first pair
     - report status 0xC1, ``FAIL_RUN`` 0, pad low
   * - ``STATUS_SEL`` 11 to 15
     - ``bist``, after a passing run, where 0 to 9 give 1
     - pad low
   * - reset value and writes
     - ``host`` and ``resets``: 0x18 among the reset values, and 0x1234 written to it at count 0
     - reads 0
   * - saturation
     - unit testbench ``tests/unit/control/tb_fail_run.sv`` (below)
     - 255 held

The ``host`` scene keeps silent water in the window at 16, so report 0 is unchanged (status 0x0C). Its
bottom echo now has full level and lies at instants 280 to 311, just past that window and inside the
one at 64. The generator stops if the counts after the ``host`` reports are not 1, 2, 3, 1, 2, 3, 4 and
0, so a change of scene cannot quietly drop a case.

Saturation needs 255 failed fits, about 0.5 s of chip time at the shortest interval, so it is shown on
the register file alone. ``tests/unit/control/tb_fail_run.sv`` drives ``cvl_regs`` at its command and
fit pins: 300 failed fits with every failing status code in turn, a read and the pad after each, a write
and the valid bit without a fit end at 255, every ``STATUS_SEL`` at 255, a valid fit with every flag
set, two fit ends in consecutive cycles, and a chip reset at 255. It takes 30 us of chip time, and CI
runs it (``sh tests/unit/control/run_fail_run.sh``).

The ``host`` run carries nine pings for these cases and takes 22.5 ms of chip time (2,591,202 cycles),
with a watchdog of 28 ms.

The new checks were each seen to fail on a bad input:

- on release 2.0's RTL the ``host`` run failed with 12 errors (``FAIL_RUN reads 0x0000 after
  report 0, model 1`` first) and ``bins`` with 2, while ``bist`` and ``resets`` passed,
- with the threshold at 5 (a scratch copy of the register file) the pad stayed low after the fourth
  failed fit and at ``STATUS_SEL`` = 10, 3 errors,
- with the bottom-lost level at choice 11 instead of 10, the pad was wrong for 10 and 11, 4 errors,
- with a count that the chip reset does not clear, 0x18 read 3 after the test-mode resets and the
  count ran on to 4 and more, 10 errors,
- the unit testbench failed on release 2.0's RTL at the first failed fit, and on a copy without the
  hold at 255 at fit 256 (``FAIL_RUN reads 0x0, expected 255``).

Weaknesses of these cases:

- Saturation is shown only by the unit testbench, which sign-off does not count.
- Every failed fit at the chip carries status 0x0C (``host``) or 0x02 and 0x52 (``bins``). The other
  failing codes are driven only in the unit testbench.
- No failed fit in the runs is cut off by a reset, so the model's rule that such a fit is not counted
  is not checked against the RTL. Port resets and BIST runs during a failed-fit run are not tried.
- The pad is judged 40 cycles after each event, not to the cycle. The rule that it changes at most
  every other cycle is checked in every cycle, as for every run.

Not covered
~~~~~~~~~~~

- A random start state reaches the design only through the SRAM models' contents and the traffic before
  each reset. Random flop values are left to the gate-level starts of sign-off.
- Pad resets are placed in each ``clk`` cycle after a host byte and of a front-end word. The transfers
  inside the chip (FIFO pointer crossings) are not observed, only their effect on registers, errors and
  the next exact average.
- The ``instant_cycles`` figure bounds the drain of the last window instant from outside, with the
  resolution of one bin read.
