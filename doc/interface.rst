Turkana-CVL interface
=====================

The chip sits on the sonar's processor board between two front ends, the host processor and the
transmitter. This document gives what is seen at the pads and through the registers, fully enough to
verify the chip from its pins.

Pads
----

The chip is packaged in a QFN-72. Every output pad is a 16 mA cell driving a 10 pF board load. Each
interface is one contiguous group of pads, and each side also carries one core (``VDD``, ``VSS``, 1.2 V)
and one I/O (``IOVDD``, ``IOVSS``, 3.3 V) supply pair. The table below groups the pads by side and
function, not by position. Package pin numbers, pad cells and bond pad positions are given in the pad
list ("Pads and bonding"), which is written from the routed chip.

.. list-table::
   :header-rows: 1

   * - Side
     - Pad
     - Direction
     - Clock
     - Function
   * - west
     - ``fea_clk``
     - in
     - 
     - front end A forwarded clock, 4.8 MHz
   * - west
     - ``fea_frame``
     - in
     - ``fea_clk``
     - high with word 0 of a frame
   * - west
     - ``fea_data[11:0]``
     - in
     - ``fea_clk``
     - I/Q word, two's complement; ``fea_data[7:0]`` are also the scan inputs
   * - south
     - ``feb_clk``, ``feb_frame``, ``feb_data[11:0]``
     - in
     - ``feb_clk``
     - front end B, as front end A
   * - east
     - ``hin_clk``
     - in
     - 
     - host-in forwarded clock, 25 MHz
   * - east
     - ``hin_valid``, ``hin_data[7:0]``
     - in
     - ``hin_clk``
     - host-in byte and its valid flag
   * - east
     - ``rst_n``
     - in
     - async
     - chip reset, active low
   * - east
     - ``test_mode``
     - in
     - static
     - 1 selects the test clocks and resets (scan)
   * - east
     - ``scan_en``
     - in
     - ``clk``
     - 1 shifts the scan chains
   * - east
     - ``status``
     - out
     - ``clk``
     - BIST pass flag or bottom-lost level, selected by ``STATUS_SEL``
   * - north
     - ``hout_clk``
     - out
     - 
     - host-out forwarded clock, ``clk`` / 4 = 28.8 MHz
   * - north
     - ``hout_valid``, ``hout_data[7:0]``
     - out
     - ``hout_clk``
     - host-out byte and its valid flag; ``hout_data[7:0]`` are the scan outputs in test mode
   * - north
     - ``clk``
     - in
     - 
     - core clock, 115.2 MHz
   * - north
     - ``sync``
     - in
     - async
     - external ping trigger, rising edge
   * - north
     - ``tx_gate``
     - out
     - ``clk``
     - transmit gate, high while the transmitter fires
   * - north
     - ``tr_switch``
     - out
     - ``clk``
     - T/R switch, high in the transmit position

Timing at the pads
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pads
     - Requirement
   * - ``fea_*``, ``feb_*``
     - valid from 94 ns after to 2 ns after the rising edge of their own clock (period 208.33 ns)
   * - ``hin_*``
     - valid from 20 ns after to 2 ns after the rising edge of ``hin_clk`` (period 40 ns)
   * - ``hout_*``
     - change on the falling edge of ``hout_clk``; the board samples on its rising edge with 15 ns of
       output delay
   * - ``tx_gate``, ``tr_switch``, ``status``
     - at most 12 ns from the ``clk`` edge into 10 pF; they change at most every other ``clk`` cycle
   * - ``rst_n``, ``sync``
     - asynchronous; ``sync`` must stay high or low for at least two ``clk`` cycles

The two front ends must sample on one common frequency reference. Their frames of one instant must start
within 192 ``clk`` cycles of each other, which is 8 words at 768 ``clk`` cycles an instant. A skew of 9
words or more is a slip (see the error register).

Clocks and timing of the chip
-----------------------------

All correlator timing is counted in received instants, not in core cycles. An instant is taken when both
front ends have delivered their frame of it, so pings, the window and the ping interval follow the front
ends' sample grid whatever the ratio of the core clock to the front-end clocks. The core clock must be at
least 768 times the sample rate, which 115.2 MHz is for 150 kHz.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Minimum length
     - Clears
   * - chip reset
     - ``rst_n`` pad low
     - 1 us with all clocks running (four periods of the slowest clock)
     - every flop of every domain; registers return to their reset values
   * - datapath reset
     - ``COMMAND.DP_RESET``
     - made on chip, 16 ``clk`` cycles
     - sample assembly, operand network, lanes' datapaths, tracker, fitter; not the registers, host link
       or BIST results
   * - port A reset
     - ``COMMAND.FEA_RESET``
     - made on chip, 256 ``clk`` cycles
     - both sides of front end A's FIFO; the port stays closed until the front-end side has left reset
   * - port B reset
     - ``COMMAND.FEB_RESET``
     - made on chip, 256 ``clk`` cycles
     - as port A, for front end B

Rules that hold for every reset:

- No port accepts a transfer while the logic behind it is in reset. Host-in bytes are dropped during
  chip reset. Front-end words are dropped while their port is closed.
- A datapath reset breaks the ping chain and drops an average in progress without a result. It does not
  set ``ERR.CHAIN_BREAK``. A request made during a BIST run waits until the run ends.
- A datapath reset ends the running ping. ``tx_gate`` and ``tr_switch`` fall at their next change, one
  or two ``clk`` cycles after the reset, so they still change at most every other cycle.
- A port reset breaks the ping chain. While one port is closed, the other port's frames are received and
  dropped.
- In test mode every reset follows the ``rst_n`` pad and the soft resets have no effect.

Leaving chip reset
~~~~~~~~~~~~~~~~~~

The release of ``rst_n`` is synchronized in each domain, so the chip starts at fixed edges after
``rst_n`` rises, provided that ``rst_n`` rises at least 1 ns away from the edges of the clock concerned:

- the core leaves reset on the second rising ``clk`` edge, and ``hout_clk`` first rises on the fourth;
- host-in bytes are taken from the one sampled on the fourth rising ``hin_clk`` edge. Earlier bytes are
  dropped, and a packet that starts with a dropped byte is seen as a bad command.

Registers and packets
---------------------

.. include:: interface_registers.rst
.. include:: interface_packets.rst
