Netlist checks on the routed snapshot
=====================================

The macro path and scan chain checks were run on the routed snapshot of both
levels, before their make rules had a routed build of their own. The scripts
were called through the router with the variables that ``mk/netchk.mk`` sets
and with ``LANE`` and ``TOP`` at the snapshot, the lane first, since the chip's
chain check reads the lane's chain length:

.. code-block:: text

   $(LAYOUT) scripts/macro_paths.tcl    # lane, then chip
   $(LAYOUT) scripts/scan_chains.tcl    # lane, then chip

``make netlist-checks`` was then run on a copy of the snapshot's netlists,
with the routed databases marked old (``-o``), and gave the same reports. The
four runs take about a second together.

Result
------

All four runs passed. The lines that decide the result:

.. code-block:: text

   combinational cells driven from test logic: bist 1815, scan_en 1162, test_mode 1335
   macros: 5
     A_ADDR         9 pins,   74 cells (buf 73, dlygate4sd3 1) from 9 registers (u_sample.mem_addr 9)
     A_DOUT        64 pins,  156 cells (buf 18, inv 138) to 128 registers (u_sample.g_buffer[0].y_high 64, u_sample.g_buffer[0].y_low 64), 64 collar captures
   functional cone cells over all macros: 3183
   macro path check of turkana_cvl: passed

   scan in                  scan out                   here  lanes   length  lockups placement
   u_pad_fea_data0/p2c      u_pad_hout_data0/c2p        204    946     1150        7      1150
   u_pad_fea_data3/p2c      u_pad_hout_data3/c2p        199    946     1145        1      1145
   u_pad_fea_data4/p2c      u_pad_hout_data4/c2p       1150      0     1150        4      1150
   scan flops: 5411, on chains: 5411
   latches: 42, on chains: 42
   scan chain check of turkana_cvl: passed

The lane gave 79 cone cells, all repeaters, and one chain of 946 flops with
one lockup latch, as its placement recorded.

Bad inputs
----------

Three copies of the chip's routed netlist were edited by a short script, and each check
failed on them with exit status 1 from the script and 2 from make.

.. list-table::
   :header-rows: 1

   * - Edit
     - Result
   * - mux on ping buffer 0's ``A_ADDR[0]``, ``S`` on the test mode pad, ``A1`` from the collar's ``addr_q[0]``
     - 3 faults
   * - scan input of ``u_fitter.u_engine.dump_index[2]`` tied to its own output
     - 3 faults
   * - 60 scan flops added at the head of the chain from ``fea_data4``
     - 2 faults

.. code-block:: text

   FAIL: u_sample.g_buffer[0].u_sram.u_macro A_ADDR: starts at memory test register u_sample.g_buffer[0].u_collar.addr_q[0]$_DFF_PP0_/Q
   FAIL: u_sample.g_buffer[0].u_sram.u_macro A_ADDR: starts at test net u_pad_test_mode/p2c
   FAIL: u_sample.g_buffer[0].u_sram.u_macro A_ADDR: cell _90001_ (sg13g2_mux2_1) is driven from test_mode, bist

   FAIL: chain from u_pad_fea_data4/p2c is cut after u_fitter.u_engine.convert_count[1]$_DFFE_PP0P_
   FAIL: 1141 scan flops are on no chain, among them u_fitter.u_collar.addr_q[0]$_DFF_PP0_, ...
   FAIL: 4 latches are on no chain

   FAIL: chain from u_pad_fea_data4/p2c holds 1210 flops, more than 1200
   FAIL: chain from u_pad_fea_data4/p2c holds 1210 flops, the placement's record 1150

The mux was given a numbered name, as repair cells have, so it was found
through its sources alone.

A flop whose scan enable was moved to the test mode pad was found as well:

.. code-block:: text

   FAIL: scan enable of u_fitter.u_engine.divide_count[1]$_DFFE_PP0P_ is not on the scan enable net

The lane's netlist with the scan input of ``bank_din[5]`` tied to its own
output failed the lane's chain check, and a chip run given that lane's empty
chain record stopped at the lane:

.. code-block:: text

   FAIL: chain from scan_in is cut after u_collar.dout_capture[6]$_DFF_P_
   FAIL: 28 scan flops are on no chain, among them bank_din[0]$_DFF_PN0_, ...
   FAIL: chain from u_pad_fea_data0/p2c is cut after u_pad_fea_data0/p2c

Not run
-------

The rules have not yet run on a routed build of the current flow. The lane's
macro path check was not given a bad input of its own.
