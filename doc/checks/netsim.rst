Simulations of the routed netlist
=================================

Three testbenches run the routed chip netlist with the four routed lanes in it.
The simulator is four-state, every flop starts at X, and the cells are the
kit's own cell and pad models with no timing. The SRAMs are our models, which
can hold one bit of one word stuck. Each bench prints a PASS or FAIL line and
exits non-zero on a miss. ``make netsim`` runs all three after routing and
writes their logs to ``build/netsim``. ``make netsim-faults`` runs each bench
on a netlist with a planted fault and fails if any bench passes on it.

The kit models have no delays. A flop behind a deeper branch of the clock tree
could therefore take the new value of a flop on a shallower branch in the same
clock edge. We added no unit delay, because the shift bench measures every
chain at its exact length and would show such a race as a short chain.

Scan shift
----------

``tb/netlist/tb_netlist_scan.sv`` holds ``test_mode``, ``scan_en`` and
``rst_n`` high, drives the scan inputs on ``fea_data[7:0]`` and reads the scan
outputs on ``hout_data[7:0]``. It shifts at 25 MHz, the clock of the shift
constraints, and keeps the other clocks low, since test mode puts every domain
on ``clk``. The chain lengths are read from the chain list that placement
writes.

The bench keeps a model of each chain's contents and compares every bit that
leaves a chain. The flush pattern is a 0011 background whose phase depends on
the chain, with one inverted marker whose position moves with the pass and the
chain. Stuck bits, a chain one flop short or long and two chains of equal length
that are swapped all give wrong bits. On a miss the bench reports which chain's
input the output repeats, and after how many clocks.

The passes, each of 1,216 shift clocks, are:

#. a flush from power-up, in which each chain must read X until exactly its
   listed length and then the flushed pattern,
#. a load of zeros, which puts 0 in every flop, then one capture clock
   (``scan_en`` low) and an unload that must be known in every bit,
#. a second load of zeros, then the pad reset (``rst_n`` low for 1 us) and an
   unload that must be all zeros,
#. a load of ones, a capture clock and an unload that must be known,
#. a final flush that must come out exactly.

Review finding DR-7 is the case of passes 2 and 3. With a reset synchronizer
or a soft reset bit driving its domain's reset in test mode, a 0 in the
synchronizer or a 1 in the soft reset bit clears the domain while it shifts,
and the flush after it comes out wrong.

The macro models check that ``A_MEN`` and ``A_BIST_MEN`` are low around every
change of ``A_BIST_EN``. A shifted pattern breaks that rule by design, so the
scan bench turns the models' assertions off.

Memory test
-----------

``tb/netlist/tb_netlist_bist.sv`` releases the chip reset, writes
``COMMAND.BIST_START`` through the host-in port and reads ``BIST_RESULT`` and
``STATUS`` back through host-out. Each run is timed from the ``hin_clk`` edge
that takes the last byte of the start write to the rise of the ``status`` pad.
``STATUS_SEL`` points at a macro that passes during the run, so a failing run
is timed too, and ``status`` is then checked with ``STATUS_SEL`` at 0.

.. list-table::
   :header-rows: 1

   * - Run
     - Stuck bit
     - ``BIST_RESULT``
   * - from reset
     - none
     - 0x000
   * - lane 2's bank
     - word 37, bit 5 at 1
     - 0x040
   * - ping buffer 3
     - word 511, bit 63 at 0
     - 0x008
   * - fitter's scratch memory
     - word 0, bit 0 at 1
     - 0x100
   * - after the faults
     - none
     - 0x000

Each run must end within the specification's limit of 16,000 cycles. The macro
models' enable rule stays checked here.

Four-state reset
----------------

``tb/netlist/tb_netlist_reset_x.sv`` starts with ``rst_n`` at X, holds it low
for 1 us with every clock running and releases it. Every output pad must be
known in the last four cycles of reset and in the 4,000 ``clk`` cycles after
it. At the end every flop with a reset must be known.

The list of those flops is written from the two netlists before the run by
``tests/netlist/reset_flops.tcl``. A flop whose reset pin sits on a tie cell has
no reset and is left out. So are the data registers named in
``tests/netlist/data_registers.txt``: the operand registers ``op_a`` and
``op_b`` at the top and ``in_a`` and ``in_b`` in each lane. They have a reset
but load sample words, which have none, on every clock, and their valid flags
are checked.

Results on the routed snapshot
------------------------------

.. list-table::
   :header-rows: 1

   * - Bench
     - Figures
     - Simulated
     - Run time
   * - scan shift
     - chains 0 to 7: 1,150 flops each, chain 3 1,145, 9,195 in all
     - 9,728 shift clocks
     - 1.3 s
   * - memory test
     - 5,151 cycles from the start to the status pad, 5 runs
     - 233 us
     - 5.7 s
   * - four-state reset
     - 6,283 flops checked, 256 data registers, 2,656 without reset
     - 4,000 cycles after reset
     - 1.1 s

Chains 0 to 3 hold the 946 flops of a lane behind the chip's own flops. The run
times include building the simulation, on four threads.

Planted faults
--------------

``tests/netlist/mutate.tcl`` writes a copy of the chip netlist with one fault.

.. list-table::
   :header-rows: 1

   * - Fault
     - Bench
     - Result
   * - a flop left out of chain 6 (``u_clk_rst.dp_count[3]``)
     - scan shift
     - chain 6 reads known after 1,149 clocks, 33 errors
   * - the ends of chains 4 and 5 swapped
     - scan shift
     - each reads the other's input after 1,150 clocks, 64 errors
   * - the core reset taken from its synchronizer in test mode (DR-7)
     - scan shift
     - every chain reads 0 hundreds of clocks early, 264 errors
   * - the host-out divider flops with their reset tied high
     - four-state reset
     - ``hout_clk`` and ``hout_valid`` unknown, 4 flops unknown
   * - a stuck bit in lane 1 during the run that must pass
     - memory test
     - ``BIST_RESULT`` 0x020, 3 errors

The reset list is written from the netlist under test, so a flop that has lost
its reset drops out of it and is seen only through the flops and pads that it
drives. With the list of the unchanged netlist the divider flops themselves
are reported.

Limits
------

- The simulations have no timing. Setup and hold are left to sign-off.
- After a capture the bench checks that every bit is known, not its value,
  and it does not tell which flop sits at which chain position. The chain walk
  of the netlist checks follows each chain through the netlist.
- The memory test runs from idle. Starts during traffic and datapath resets
  during a run are covered by the testbench on the RTL and by sign-off's
  netlist runs of it.
