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
