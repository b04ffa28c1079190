Memory test
===========

The chip tests its nine SRAMs with one March C- controller (``u_mbist``) at the full 115.2 MHz
clock. Its registered bus reaches each macro's ``A_BIST_*`` port through a collar beside the macro.
The four ping buffers and the fitter's scratch memory have their collars at the top, and each lane
has the collar of its bank inside it. All nine run in
parallel, 5,120 accesses over 512 addresses, and the 256-word scratch memory skips the upper half. A
run is started by a register write on host-in, and its result is read back by packet or seen on the
``status`` pad. The controller and the collars are reset by the chip reset alone.

The same procedure serves the host software in the field and the test engineer on a tester. On a
tester ``test_mode`` and ``scan_en`` are held low, ``clk`` runs at 115.2 MHz and the host-in pads
are driven as the host would drive them (``hin_clk`` at 25 MHz).

Starting a run
--------------

A run is accepted only while ``STATUS.BIST_ALLOW`` is 1, that is between averages: no average or
fill-only ping in progress, no window open, no fit or report pending, every lane idle, no ping
starting in that cycle and no run in progress. After a chip reset with ``CTRL.RUN`` at 0 this is always the case. The host sends these
packets on host-in, each byte taken at a rising edge of ``hin_clk`` with ``hin_valid`` high, at
least 16 ``hin_clk`` periods after ``rst_n`` has risen.

.. list-table::
   :header-rows: 1

   * - Step
     - Bytes sent
     - Answer on host-out
   * - read ``STATUS``, check ``BIST_ALLOW``
     - 0x52 0x03
     - 0x72 0x03 0x00, then bit 7 of the last byte
   * - optional: choose the ``status`` pad source
     - 0x57 0x0C 0x00 0x0S
     -
   * - start the run (``COMMAND.BIST_START``)
     - 0x57 0x02 0x00 0x08
     -
   * - after the run: read ``STATUS``
     - 0x52 0x03
     - 0x72 0x03 0x00, then ``BIST_DONE`` in bit 1 and ``BIST_PASS`` in bit 2
   * - read ``BIST_RESULT``
     - 0x52 0x0D
     - 0x72 0x0D, result[15:8], result[7:0]

The start is taken when the write is decoded. If ``BIST_ALLOW`` is 0 in that cycle nothing starts
and ``ERR.BIST_REFUSED`` (bit 5) is set. It is cleared by writing 0x57 0x04 0x00 0x20. With
``CTRL.RUN`` at 1 the window for a start is the gap between the velocity report of a complete
average and the next ping, so the host should send the start right after a report.

What the chip does during a run
-------------------------------

- No ping starts. In interval mode a ping that falls due during the run starts at the first instant
  after it, and in sync mode a rising edge of ``sync`` during the run is not accepted. An accepted edge
  whose ping has not started when a BIST run starts is forgotten.
- The run breaks the ping chain, so the first ping after it is fill-only. ``ERR.CHAIN_BREAK`` is not
  set, because no average was in progress when the run started. Every tested word holds 0 after the
  run, so the bins of the last average are gone.
- Both front-end ports stay open. Their frames are still received, and dropped, because no ping
  starts and no window instant is taken. A slip is reported as usual.
- Register reads and writes work as usual. A bin read is answered with status 1 and eight zero data
  bytes.
- ``STATUS.BIST_BUSY`` is 1 and ``BIST_ALLOW`` is 0, so a second ``BIST_START`` is refused.
- A ``COMMAND.DP_RESET`` is held back and applied in the first cycle after the run, so the collars
  keep their flags. ``DP_RESET`` written together with ``BIST_START`` starts the run, and the reset
  follows at its end.
- A chip reset ends the run at any point of it. ``BIST_DONE`` and ``BIST_RESULT`` then return to 0,
  and the memories hold what the run had written up to the reset.

Run time
--------

``BIST_DONE`` is set 5,141 ``clk`` cycles after the start is decoded. At the pins a run takes 5,150
to 5,152 ``clk`` cycles (44.7 us) from the ``hin_clk`` edge that takes the last byte of the start
write to the rise of the ``status`` pad, against the specification's limit of 16,000 cycles. The
host can therefore read the result 45 us after its write, or poll ``STATUS.BIST_DONE``.

The spread of two cycles comes from the pins, not from the run. The last byte crosses from
``hin_clk`` to ``clk`` through the host-in FIFO, which takes it one edge earlier or later depending
on where the ``hin_clk`` edge falls in the ``clk`` cycle, and the ``status`` register changes only on
alternate cycles. The chip testbench on the RTL measured 5,152 cycles in its ``bist`` run. The first
netlist record gave 5,151 as its longest of five runs. The netlist memory test bench now adds eight
runs, each started one ``hin_clk`` period later than the one before, and measures 5,150 to 5,152 on
the routed netlist, and the
same bench on the RTL gives the same count in every one of its 13 runs (``make netsim-rtl``). The
one-cycle difference between the two records is thus the phase of the start, and the netlist adds no
cycle.

Result register
---------------

``BIST_RESULT`` (address 0x0D) holds one fail flag per macro. It is cleared when a run starts and
loaded when it ends, and it keeps its value through a datapath reset. ``STATUS.BIST_PASS`` is 1 when
the run is done and every flag is 0. The positions are the placed outlines in the routed chip
(``build/flow/top/final.def`` and, for the banks, ``build/flow/lane/final.def``), read by a query of
the placed instances, in um from the die's lower-left corner. The die is 2,815.2 x 2,506.1 um and
every macro is placed in R0 with its pins on its south edge.

.. list-table::
   :header-rows: 1

   * - Bit
     - ``STATUS_SEL``
     - Macro
     - Instance
     - Lower left (um)
     - Upper right (um)
   * - 0
     - 1
     - ping buffer 0 (elements 0 to 7)
     - ``u_sample.g_buffer[0].u_sram.u_macro``
     - 380.16, 521.64
     - 1,164.64, 712.98
   * - 1
     - 2
     - ping buffer 1 (elements 8 to 15)
     - ``u_sample.g_buffer[1].u_sram.u_macro``
     - 380.16, 831.60
     - 1,164.64, 1,022.94
   * - 2
     - 3
     - ping buffer 2 (elements 16 to 23)
     - ``u_sample.g_buffer[2].u_sram.u_macro``
     - 380.16, 1,141.56
     - 1,164.64, 1,332.90
   * - 3
     - 4
     - ping buffer 3 (elements 24 to 31)
     - ``u_sample.g_buffer[3].u_sram.u_macro``
     - 380.16, 1,455.30
     - 1,164.64, 1,646.64
   * - 4
     - 5
     - lane 0 bank
     - ``u_lane0/u_bank.u_macro``
     - 1,642.08, 593.46
     - 2,426.56, 784.80
   * - 5
     - 6
     - lane 1 bank
     - ``u_lane1/u_bank.u_macro``
     - 1,642.08, 1,020.60
     - 2,426.56, 1,211.94
   * - 6
     - 7
     - lane 2 bank
     - ``u_lane2/u_bank.u_macro``
     - 1,642.08, 1,451.52
     - 2,426.56, 1,642.86
   * - 7
     - 8
     - lane 3 bank
     - ``u_lane3/u_bank.u_macro``
     - 1,642.08, 1,878.66
     - 2,426.56, 2,070.00
   * - 8
     - 9
     - fitter's scratch memory (256 x 32)
     - ``u_fitter.u_scratch.u_macro``
     - 380.16, 2,007.18
     - 796.80, 2,125.96

The ping buffers stand in the west column from south to north and the scratch memory at the
north-west corner. The lanes stack in the east column, each with its bank across its top (the bank
sits at 7.68, 162.54 um in the lane, whose origin is the lane's lower left).

The ``status`` pad
------------------

The pad is a register on ``clk`` that changes at most every other cycle. ``STATUS_SEL`` (address
0x0C) chooses what it shows.

.. list-table::
   :header-rows: 1

   * - ``STATUS_SEL``
     - Pad
   * - 0 (after reset)
     - 1 when the last run is done and every macro passed
   * - 1 to 9
     - 1 when the last run is done and macro ``STATUS_SEL`` - 1 passed (see the table above)
   * - 10
     - ``FAIL_RUN`` of 4 or more (release 2.1 and later; 0 in release 2.0)
   * - 11 to 15
     - 0

The pad is 0 from the chip reset until the first run ends, and it falls within three cycles of
the decode of every start. It rises at the end of a run only if the selected macros passed, so with
``STATUS_SEL`` at 0 a tester sees a pass as a rise about 5,150 cycles after the start and a fail as
no rise. A failing macro is then found by stepping ``STATUS_SEL`` through 1 to 9 or by reading
``BIST_RESULT``. The pad holds its value until the next start, a chip reset or a write of
``STATUS_SEL``. The level after reset, the fall at a start and this hold apply to ``STATUS_SEL``
0 to 9.

Repeating a run
---------------

A new run is started with the same write once ``STATUS.BIST_DONE`` is 1. No reset is needed, since
the start clears ``BIST_DONE``, ``BIST_PASS`` and ``BIST_RESULT`` and every collar's flag. A flag
does not carry into the next run: in the netlist bench a run after three failing runs reads 0x000.
With ``CTRL.RUN`` at 1 the pings resume by themselves after a run, and the first one only fills the
ping buffers.

Simulation on the routed netlist
--------------------------------

``make netsim`` runs the memory test bench (``tb/netlist/tb_netlist_bist.sv``) on the routed chip
with the four routed lanes, from a chip reset through the packets above. The SRAM models can hold
one bit of one word stuck on reads. Every run checks ``BIST_RESULT``, the ``STATUS`` bits and the
pad for all 16 values of ``STATUS_SEL``. The run on the final netlist gave:

.. list-table::
   :header-rows: 1

   * - Run
     - Stuck bit
     - ``BIST_RESULT``
     - Pad for ``STATUS_SEL`` 0 to 15
     - Cycles
   * - from reset
     - none
     - 0x000
     - 1111111111000000
     - 5,151
   * - lane 2 bank
     - word 37, bit 5 at 1
     - 0x040
     - 0111111011000000
     - 5,151
   * - ping buffer 3
     - word 511, bit 63 at 0
     - 0x008
     - 0111011111000000
     - 5,152
   * - scratch memory
     - word 0, bit 0 at 1
     - 0x100
     - 0111111110000000
     - 5,150
   * - after the faults, and eight timed starts
     - none
     - 0x000
     - 1111111111000000
     - 5,150 to 5,152

Two more runs of the bench force one macro's failure in the first run (word 100, bit 3 held at 1)
and pass only if exactly that macro's bit and its own ``STATUS_SEL`` show it:

.. list-table::
   :header-rows: 1

   * - Forced failure
     - ``BIST_RESULT``
     - Pad for ``STATUS_SEL`` 0 to 15
   * - lane 1 bank (``+fault_macro=u_lane1``)
     - 0x020
     - 0111110111000000
   * - ping buffer 0 (``+fault_macro=g_buffer[0]``)
     - 0x001
     - 0011111111000000

``make netsim-faults`` runs the bench with a stuck bit in a run that should pass, and with the
forced failure of lane 1 planted in lane 0, and both must fail. The second fails on the result
(0x010 for 0x020) and on the pad at ``STATUS_SEL`` 5 and 6. The runs and their dates are in
``runs/netsim.rst``.

The simulation has no timing. The run at 115.2 MHz is timed by sign-off's ``mbist`` mode
(``constraints/turkana_cvl_mbist.sdc``). The whole sign-off run of release 1.1 (``runs/release_1_1.rst``)
gave +0.552 ns of setup at the slow corner (inside the operand network) and +0.092 ns of hold at the
fast corner (``u_sample.b_half[201]`` to ``u_sample.x_bus[449]``) in that mode.
