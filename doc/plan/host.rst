Host link and registers
-----------------------

Three units carry the host link. ``cvl_host_rx`` moves host-in bytes into the ``clk`` domain and decodes
packets, ``cvl_regs`` holds the registers and answers reads, and ``cvl_host_tx`` sends responses and
velocity reports. The packets and registers are specified in the interface specification, sections
"Registers" and "Host packets".

Receive
~~~~~~~

Bytes are captured on ``hin_clk`` and written into a 16-byte asynchronous FIFO with 5-bit Gray pointers.
Each pointer bit crosses through its own ``cvl_sync``. A byte is written only when the FIFO is not full
and a ready flag from the ``clk`` side, synchronized into ``hin_clk``, shows that the reading side has
left reset. After a reset this takes about 5 ``hin_clk`` periods, and the interface asks the host for 16.

The read side pops one byte per ``clk`` cycle whenever the FIFO is not empty, so it drains about four
times faster than ``hin_clk`` can fill it. The FIFO never fills and the host is never held back.

The parser is a seven-state machine on ``clk`` that emits ``cmd_valid`` for one cycle with the decoded
command. A counter abandons a partial packet after 1,024 cycles without a byte and pulses ``bad_cmd``.

Registers
~~~~~~~~~

- Writes and reads are decoded in the cycle of ``cmd_valid``. A register read takes its value in that
  cycle and raises ``resp_req`` in the next.
- ``read_pending`` covers a read from its acceptance until ``resp_ack``. A read that arrives while it is
  set is dropped and sets ``ERR.RD_OVERRUN``.
- A bin read during a BIST run is answered busy at once, because the lanes report idle while their banks
  are under test. Otherwise one ``host_rd_req`` goes to the fitter. If no ``host_rd_valid`` comes within
  1,024 cycles, the read is answered busy. This happens only when a datapath reset clears the fitter
  with the read in flight, and without it the link would refuse every later read.
- ``bist_start`` is combinational from the decoded write and ``bist_allow``. The controller checks the
  same ``bist_allow`` in the same cycle, so an accepted start is never lost. The plan section on the
  tracker gives the reason.
- The other command bits become registered one-cycle pulses.
- The ``status`` pad register loads only when its own toggle bit is 1. This gives the two-cycle output
  path of the pad.

Transmit
~~~~~~~~

``cvl_host_tx`` keeps the packet in a 128-bit shift register. It works in byte slots, the ``clk`` edges
at which ``hout_phase`` goes from 1 to 2. In each slot it either moves the next byte into the source
register or, when no bytes are left, drives an idle byte and loads the next packet. The response has
priority over the report, and a load happens only between packets, so a packet is never interrupted and
two packets are always separated by one idle byte.

``hout_valid`` and ``hout_data`` are registered on the falling edge of ``hout_div``, where
``hout_phase`` goes from 3 to 0. The source register changes two ``clk`` periods before that edge and two
after the previous one, which gives the crossing between the two clocks two periods of setup and hold.
``resp_ack`` and ``report_ack`` are pulsed in the slot of the last byte. ``SEQ`` counts reports and
increments with ``report_ack``.

Verification
~~~~~~~~~~~~

The unit testbench in ``tests/unit/control`` connects the five control units with simple stand-ins for
the sample unit, the lanes and the fitter. It checks the register reset values and writes, a bad command
byte, the packet timeout, two reads back to back (the second is dropped), a bin read, every March C-
access in order with its cycle count, the result and the status pad with a failing lane 2, the kinds of
ping through two averages, a shift change, an interval change and an ``AVG_N`` change, the report
contents, the transmit gate length, and a slip inside an average. It also checks on every cycle that
``tx_gate``, ``tr_switch`` and ``status`` never change in two consecutive cycles and that the host-out
byte source changes only in its slot. Each of these checks was seen to fail on a design copy with the
matching fault. The testbench runs in Verilator and in the four-state simulator, in about one second.

Not covered by the unit testbench: sync mode, tracking with ``TRACK`` = 1, BIST permission races,
datapath resets during a bin read, and the host-in FIFO at other clock ratios.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - ``cvl_host_rx``
     - 821
     - 241
   * - ``cvl_regs``
     - 950
     - 203
   * - ``cvl_host_tx``
     - 677
     - 157

Together they take about 2,450 cells against the estimate of 2,100. The 128-bit frame register accounts
for most of the transmit side.
