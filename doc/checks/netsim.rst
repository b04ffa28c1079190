Simulations of the routed netlist
=================================

Three testbenches run the routed chip netlist with the four routed lanes in it.
The simulator is four-state, every flop starts at X, and the cells are the
kit's own cell and pad models with no timing. The SRAMs are our models, which
can hold one bit of one word stuck. Each bench prints a PASS or FAIL line and
exits non-zero on a miss.

``make netsim`` runs after routing. It writes the scan chain order, then runs
the scan bench, the memory test bench, two more memory test runs with a forced
failure and the four-state reset bench, and leaves their logs in
``build/netsim``. ``make netsim-rtl`` runs the memory test bench on the RTL and
compares its run times with the netlist's. ``make netsim-faults`` gives each
check a bad input and fails if any check passes on it.

The kit models have no delays. A flop behind a deeper branch of the clock tree
could therefore take the new value of a flop on a shallower branch in the same
clock edge. We added no unit delay, because the shift bench measures every
chain at its exact length and reads every flop at its position, so such a race
would show as a short chain or a misplaced bit.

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

The sequence is:

#. a flush from power-up, in which each chain must read X until exactly its
   listed length and then the flushed pattern,
#. a load of zeros, one capture clock (``scan_en`` low) and an unload that must
   be known in every bit,
#. a second load of zeros, the pad reset (``rst_n`` low for 1 us) and an unload
   that must be all zeros,
#. a load of ones, a capture clock and an unload that must be known,
#. a load of a pseudo-random pattern, followed by the position check below,
#. a final flush that must come out exactly.

Every load, unload and flush is one pass of 1,216 clocks, nine passes in all
(10,944 shift clocks).

Review finding DR-7 is the case of the second and third steps. With a reset
synchronizer or a soft reset bit driving its domain's reset in test mode, a 0
in the synchronizer or a 1 in the soft reset bit clears the domain while it
shifts, and the flush after it comes out wrong.

The macro models check that ``A_MEN`` and ``A_BIST_MEN`` are low around every
change of ``A_BIST_EN``. A shifted pattern breaks that rule by design, so the
scan bench turns the models' assertions off.

Chain order and flop positions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/chain_order.tcl`` walks the eight chains through both routed
netlists and writes ``build/netsim/top/chain_order.txt``, one line per flop with
its chain, its position from the scan input, its functional clock and the edge
on which it shifts in test mode. The format is described in the scan
procedure, section "Chain order". The script fails on a chain that forks, is
cut, comes back to a flop, passes a spare flop or inverts its data, on a flop
that shifts on another test clock and on a scan flop that no chain reaches.
Spare flops are on no chain and only counted, and the scan bench's log ends
with that count.

The bench reads the order with ``+order``. Positions must follow each other
without a gap, and each chain must list as many flops as the chain list gives
it. The make rule turns the order into one probe per flop
(``build/netsim/top/chain_probes.svh``), which the bench includes when it is built
with ``CHAIN_PROBES``. After the pseudo-random load it reads the output of
every listed flop by its netlist name, and each must hold the bit that its
position predicts. In this pattern two flops of one chain hold different bits
in about half the cases, whatever their distance, so a flop or a group of
flops listed in the wrong place shows as wrong bits.

The host-out registers at the ends of chains 2 and 7 take their bit on the
falling edge of ``clk``. The probes are therefore read 10 ns after the last
falling edge of the load.

Memory test
-----------

``tb/netlist/tb_netlist_bist.sv`` releases the chip reset, writes
``COMMAND.BIST_START`` through the host-in port and reads ``BIST_RESULT`` and
``STATUS`` back through host-out. Each run is timed from the ``hin_clk`` edge
that takes the last byte of the start write to the rise of the ``status`` pad.
During the run ``STATUS_SEL`` points at the first macro that is expected to
pass, so a failing run is timed too. After every run the bench steps
``STATUS_SEL`` through all 16 values and checks the pad at each: the aggregate
pass at 0, each macro's own pass at 1 to 9 and 0 at 10 to 15. The result bits
and selects of the macros are listed in ``doc/memory_test.rst``.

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
   * - eight timed starts
     - none
     - 0x000

Each timed start waits one ``hin_clk`` period longer than the one before, so
its last byte lands at another phase of ``clk``. The 13 runs take 5,150 to
5,152 cycles. The spread comes from the pins, not from the run. The last byte
crosses from ``hin_clk`` to ``clk`` through the host-in FIFO, which takes it one
edge earlier or later depending on where the ``hin_clk`` edge falls in the
``clk`` cycle, and the ``status`` register changes only on alternate cycles.
Every run must end within the specification's limit of 16,000 cycles. The
macro models' enable rule stays checked here.

Forced failures
~~~~~~~~~~~~~~~

With ``+fault_macro=NAME`` the bench holds word 100, bit 3 at 1 in the named
macro during the first run. That run passes only if ``BIST_RESULT`` holds
exactly the macro's own bit and the pad differs from a passing run only at
``STATUS_SEL`` 0 and at the macro's select. ``make netsim`` runs it for two
macros, without the timed starts:

.. list-table::
   :header-rows: 1

   * - Macro
     - ``BIST_RESULT``
     - Pad for ``STATUS_SEL`` 0 to 15
   * - lane 1's bank (``u_lane1``)
     - 0x020
     - 0111110111000000
   * - ping buffer 0 (``g_buffer[0]``)
     - 0x001
     - 0011111111000000

The other four runs follow as in the table above.

Comparison with the RTL
~~~~~~~~~~~~~~~~~~~~~~~

``make netsim-rtl`` runs the same bench on the RTL with the same SRAM models.
Both start every run at the same phase of ``clk``, so the cycle count of each
of the 13 runs must equal the netlist's, and the target fails on any
difference. It is not one of the layout checks that ``make signoff`` runs.

Four-state reset
----------------

``tb/netlist/tb_netlist_reset_x.sv`` starts with ``rst_n`` at X, holds it low
for 1 us with every clock running and releases it. Every output pad must be
known in the last four cycles of reset and in the 4,000 ``clk`` cycles after
it. At the end every flop with a reset must be known.

The list of those flops is written from the two netlists before the run by
``tests/netlist/reset_flops.tcl``. A flop whose reset pin sits on a tie cell has
no reset and is left out. Spare flops are held in reset by a tie cell and
take no part in the design, so they are left out too and counted apart. So are the data registers named in
``tests/netlist/data_registers.txt``: the operand registers ``op_a`` and
``op_b`` with their per-lane copies ``g_lane*.op_b_*`` at the top, and
``in_a`` and ``in_b`` in each lane. They have a reset but load sample words,
which have none, on every clock, and their valid flags are checked.

Results of 23 December
----------------------

The figures are from ``make netsim``, ``make netsim-rtl`` and
``make netsim-faults`` on the development build of 23 December (the final
databases of both levels, rebuilt from commit 60e62b4), with the benches and
rules of commit 3bce89e. The run is recorded in ``runs/netsim.rst``.

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
     - Simulated
   * - chain order
     - 9,499 of 9,499 scan flops on 8 chains, 56 lockup latches
     - none, a netlist walk
   * - scan shift
     - 8 chains, 9,499 flops, longest 1,188, chain 3 1,183, all 9,499 flops at
       their position
     - 10,944 shift clocks, 439 us
   * - memory test
     - 13 runs, 5,150 to 5,152 cycles from the start to the status pad
     - 711 us
   * - forced failures
     - lane 1 0x020, ping buffer 0 0x001, each on its own bit and select only
     - 274 us each
   * - memory test on the RTL
     - 13 runs, the same cycle count as the netlist in every run
     - 711 us
   * - four-state reset
     - 6,519 flops checked, 324 data registers, 2,656 without reset
     - 4,000 cycles after reset

Chains 0 to 3 each start with the 946 flops of one lane. The timed starts took
their last byte 0.50 to 8.66 ns after a rising edge of ``clk``. On four threads
``make netsim`` took 1 min 15 s with the chain order and every build,
``make netsim-rtl`` 2.5 s and ``make netsim-faults`` 1 min 9 s.

Bad inputs
----------

``tests/netlist/mutate.tcl`` writes a copy of the chip netlist with one fault.
The faulty chain orders are edited copies of the good one, written by the make
rule.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Check
     - Result
   * - a flop left out of chain 7 (``u_fitter.u_arbiter.out_lane[1]``)
     - scan shift
     - chain 7 reads known after 1,187 clocks, 37 errors
   * - the scan outputs of chains 4 and 5 swapped
     - scan shift
     - each reads the other's input after 1,188 clocks, 72 errors
   * - the same netlist
     - chain order
     - stops on chain 4, with no way on after its last flop (position 1,188)
   * - the core reset taken from its synchronizer in test mode (DR-7)
     - scan shift
     - chains 0 to 3 and 7 read 0 up to 191 clocks early, 295 errors
   * - the host-out divider flops with their reset tied high
     - four-state reset
     - ``hout_clk`` and ``hout_valid`` unknown, 4 of 6,519 flops unknown
   * - a stuck bit in lane 1 during the run that must pass
     - memory test
     - ``BIST_RESULT`` 0x020, 4 errors
   * - lane 1's forced failure planted in lane 0
     - memory test
     - ``BIST_RESULT`` 0x010, pad wrong at ``STATUS_SEL`` 5 and 6, 3 errors
   * - a chain order without the last flop of chain 5
     - scan shift
     - chain 5 lists 1,187 flops against 1,188, 1 error
   * - a chain order with positions 100 to 131 of chain 4 reversed
     - scan shift
     - 20 of the 32 flops off their position, 20 errors

The reset check runs against the flop list of the unchanged netlist, so the
divider flops themselves are reported. With a list written from the faulty
netlist they would count as flops without a reset, and only the flops and pads
that they drive would show the fault.

Limits
------

- The simulations have no timing. Setup and hold are left to sign-off.
- After a capture the bench checks only that every bit is known, not its
  value. The position check follows a load. The capture of the falling-edge
  host-out registers with ``scan_en`` changed inside the input window of the
  shift constraints is not simulated, because the bench changes ``scan_en`` at
  the falling edge.
- The memory test runs from idle. Starts during traffic and datapath resets
  during a run are covered by the testbench on the RTL and by sign-off's
  netlist runs of it.
- ``make netsim-rtl`` has not yet been run on a bad input.
