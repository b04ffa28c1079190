Netlist simulations on the routed snapshot
==========================================

The three netlist benches were run on the routed snapshot of both levels
before their make rules had a routed build of their own. We printed the rules
with ``make -n netsim netsim-faults`` and ``TOP``, ``LANE`` and ``NETSIM_DIR``
set to the snapshot and to ``build/netsim/snap1``, and ran the simulation and
script lines that it printed. Together with the planted faults that took 31 s.

Result
------

All three benches passed on the unchanged netlists.

.. code-block:: text

   NETLIST SCAN PASS: 8 chains, 9195 flops, longest 1150, 9728 shift clocks
   NETLIST BIST PASS: 5 runs, longest 5151 cycles from the start to the status pad
   reset flops: 6283 checked, 256 data registers, 2656 without reset
   NETLIST RESET_X PASS: outputs known in 4000 cycles after reset, 6283 control flops known

The flush from power-up gave each chain its length from the first known bit.
It matched the chain list for all eight chains: 1,150 flops each, and 1,145 in
chain 3. The capture after the loads of zeros and of ones left every bit known,
and the unload after the pad reset read all zeros. The memory test took 5,151
cycles from the start to the status pad, against the specification's 16,000,
and each of the three stuck bits was reported in its own ``BIST_RESULT`` bit.

The first version of the reset bench read every flop out through the chains
after reset, and found 1,949 unknown. Of the 2,656 flops without a reset,
1,696 were still unknown, which is expected of FIFO and buffer words with no
traffic. The other 256 had a reset: ``u_operand.op_a`` and ``op_b`` and each
lane's ``in_a`` and ``in_b``. These operand registers load the unreset sample
words on every clock, and ``op_valid`` qualifies them. The bench now checks the
flops with a reset by name, and these four groups are listed as data registers
with that reason.

Planted faults
--------------

Each bench failed on its bad input:

.. code-block:: text

   shorten: \u_clk_rst.dp_count[0]$_DFFE_PP0P_ now reads \u_clk_rst.dp_count[1]$_DFFE_PP0P_, \u_clk_rst.dp_count[3]$_DFFE_PP0P_ left out of its chain
   ERROR flush from power-up: chain 6 step 1149 reads 0, expected X
   NETLIST SCAN FAIL: 33 errors in 9728 shift clocks

   swap: hout_data4 and hout_data5 exchanged
   ERROR flush from power-up: chain 4 of 1150 flops, 33 wrong bits, its output is the input of chain 5 after 1150 clocks
   NETLIST SCAN FAIL: 64 errors in 9728 shift clocks

   reset_bypass: _26944_ (sg13g2_a21o_2) replaced by a buffer from the synchronizer
   ERROR flush from power-up: chain 7 step 309 reads 0, expected X
   NETLIST SCAN FAIL: 264 errors in 9728 shift clocks

   unreset: \u_clk_rst.hout_phase[0]$_DFF_PP0_ reset pin tied high
   flop u_clk_rst.hout_phase[0] is x after reset
   NETLIST RESET_X FAIL: 4004 samples with an unknown output, 4 of 6283 control flops unknown

   ERROR run from reset: BIST_RESULT 0x020, expected 0x000
   NETLIST BIST FAIL: 3 errors

``make netsim-faults`` checks the faulty netlist against the flop list of the
unchanged one. With a list written from the faulty netlist, the divider flops
count as flops without a reset, and the bench failed on the two host-out flops
that they drive and on the pads (2 of 6,281).

Not run
-------

``make netsim`` itself has not run on a routed build of its own, since a real
make with ``TOP`` and ``LANE`` at the snapshot would rebuild the flow there.

Final netlists, chain order and forced failures
-----------------------------------------------

``make netsim``, ``make netsim-rtl`` and ``make netsim-faults`` ran on 2026-12-23 from 16:01 UTC on
the final databases of both levels in ``build/flow``, rebuilt in place from commit 60e62b4, with the
benches, rules and chain order script of commit 3bce89e. Their ``final.def``, ``final.v``,
``final.spef`` and ``final.gds`` are byte for byte those of both clean-checkout ``make signoff`` runs
(``make_signoff.rst``). Make was given ``-o`` on both ``final.odb``, so that it read the databases as
they were. The simulator ran on four threads: ``netsim`` took 1 min 15 s, ``netsim-rtl`` 2.5 s and
``netsim-faults`` 1 min 9 s.

What changed in the benches
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``scripts/chain_order.tcl`` writes every flop of the eight chains in shift order from both routed
  netlists, with its functional clock and the edge on which it shifts. The scan bench checks its
  count per chain against the chain list, and after a new pseudo-random load it reads all 9,499 flops
  by name and compares each with the bit its position predicts.
- The memory test bench checks the ``status`` pad for all 16 values of ``STATUS_SEL`` after every
  run, and adds eight timed starts, each one ``hin_clk`` period later than the one before.
- ``+fault_macro=NAME`` forces a failure of one macro in the first run and expects exactly its bit.
  ``netsim`` runs it for lane 1's bank and ping buffer 0.
- ``netsim-rtl`` runs the memory test bench on the RTL and compares its run times with the netlist's.

Results
~~~~~~~

.. code-block:: text

   chain order: 9499 of 9499 scan flops on 8 chains
   chain 2: ... 1188 flops, 8 on the falling edge, 7 lockup latches, clocks clk > hin_clk > clk > fea_clk > hout_div
   chain order, random load: 9499 flops read, 0 of them off their position
   NETLIST SCAN PASS: 8 chains, 9499 flops, longest 1188, 10944 shift clocks
   NETLIST BIST PASS: 13 runs, 5150 to 5152 cycles from the start to the status pad
   NETLIST RESET_X PASS: outputs known in 4000 cycles after reset, 6519 control flops known
   run from reset, u_lane1 forced to fail: BIST_RESULT 0x020
   run from reset, u_lane1 forced to fail: status pad for STATUS_SEL 0 to 15: 0111110111000000
   run from reset, g_buffer[0] forced to fail: BIST_RESULT 0x001
   run from reset, g_buffer[0] forced to fail: status pad for STATUS_SEL 0 to 15: 0011111111000000

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed snapshot
     - ``make signoff`` of 3a43cfd
     - This run
   * - Chain lengths
     - 1,150, chain 3 1,145
     - 1,188, chain 3 1,183
     - 1,188, chain 3 1,183
   * - Flops placed by the chain order
     - not checked
     - not checked
     - 9,499, none off its position
   * - Shift clocks
     - 9,728
     - 9,728
     - 10,944
   * - Memory test runs, cycles to the pad
     - 5, longest 5,151
     - 5, longest 5,151
     - 13, 5,150 to 5,152
   * - Forced failures, own bit and pad only
     - not run
     - not run
     - lane 1 (0x020), ping buffer 0 (0x001)

The chain order agrees with the chain list and the flush in every chain. The chain walk of the
netlist checks (``scripts/scan_chains.tcl`` with the rule's settings, into ``build/netsim/netchk``)
gave the same lengths and 8, 8, 6, 5, 4, 7, 6 and 8 lockup latches at the top, to which chains 0 to
3 add the lane's one, as in the chain order. Chains 2 and 7 end in the host-out registers (eight and
one flops), which shift on the falling edge of ``clk``.

Run time of the memory test
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip testbench measured 5,152 cycles on the RTL and the first netlist record 5,151. The 13 runs
here took 5,150 to 5,152 cycles from the ``hin_clk`` edge of the last byte to the ``status`` pad,
depending on where that edge fell in the ``clk`` cycle (0.50 to 8.66 ns after a rising edge) and on
the alternate-cycle update of the pad. ``make netsim-rtl`` ran the same bench on the RTL and gave the
same count in every run, so the netlist adds no cycle and the two records differ by the phase of the
start alone.

A bench fault found on the way
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first position check read the flops in the time step of the last falling edge and found
positions 1182, 1184, 1186 and 1188 of chain 2 one bit behind. They are the falling-edge host-out
registers, which had not yet taken their bit when the bench read them. The check now reads a quarter
period after the edge, and every flop is in place.

Bad inputs
~~~~~~~~~~

.. code-block:: text

   NETLIST SCAN FAIL: 37 errors in 10944 shift clocks      (a chain one flop short)
   NETLIST SCAN FAIL: 72 errors in 10944 shift clocks      (hout_data4 and hout_data5 exchanged)
   NETLIST SCAN FAIL: 295 errors in 10944 shift clocks     (core reset from its synchronizer in test mode)
   Error: chain_order.tcl, 284 chain 4 from u_pad_fea_data4/p2c: 0 ways on after u_sample.g_buffer[3].y_low[55]$_DFF_P_
   ERROR chain order: chain 5 lists 1187 flops, the chain list 1188
   ERROR chain order: chain 4 position 101 holds 0, expected 1      (20 errors, positions 100 to 131 reversed)
   NETLIST RESET_X FAIL: 4004 samples with an unknown output, 4 of 6519 control flops unknown
   NETLIST BIST FAIL: 4 errors                               (stuck bit in lane 1, a pass expected)
   ERROR run from reset, u_lane1 forced to fail: BIST_RESULT 0x010, expected 0x020
   ERROR run from reset, u_lane1 forced to fail, STATUS_SEL 5: status pad is 0, expected 1
   ERROR run from reset, u_lane1 forced to fail, STATUS_SEL 6: status pad is 1, expected 0

The last three lines are the forced failure of lane 1 planted in lane 0, which the bench must reject
on the result and on the pad.

Sign-off figures for the procedures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``runs/signoff.csv`` holds the worst slack over the modes only. Sign-off's slack check alone
(``--only slack``, four cores, ``--out build/netsim/signoff_slack``) ran on the same databases and
ended PARTIAL with its one check passed. In shift mode setup is +1.255 ns at the slow corner, on the
falling-edge ``hout_valid`` register to ``hout_data[7]``, and hold +0.061 ns at the fast corner. In
mbist mode setup is +0.632 ns and hold +0.061 ns. These are the figures of the whole runs.

Not run
~~~~~~~

- The capture of the falling-edge host-out registers with ``scan_en`` changed inside the input
  window of the shift constraints. The bench changes ``scan_en`` at the falling edge, and after a
  capture it checks only that every bit is known.
- The simulations have no timing, and ``netsim-rtl`` is not one of the layout checks of
  ``make signoff``.
- ``make netsim`` from a clean checkout. The runs here were made in place.
