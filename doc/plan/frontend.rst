Front-end receivers
-------------------

Each front-end port has a ``cvl_fe_rx`` (``u_fea_rx``, ``u_feb_rx``). It captures the frame strobe
and the 12-bit word in input registers on the rising edge of its front-end clock. The data are
valid from 94 ns to 2 ns after that edge at a period of 208.33 ns, so the next rising edge samples
them with about 114 ns to spare. The port takes one word each front-end clock and no valid
signal is needed.

FIFO
~~~~

The captured words go through an asynchronous FIFO of 16 entries of 13 bits (frame flag and
data) into ``clk``. Both pointers are five-bit binary counters with a Gray copy, and each Gray
copy crosses through five ``cvl_sync``. The entries are plain flops written on the front-end
clock. The core side moves the oldest entry into a head register, so ``word_data`` comes from a
flop and not from the 16:1 read mux.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``word_valid``, ``word_data``, ``word_first``
     - out
     - FIFO head, with the frame flag
   * - ``pop``
     - in
     - removes the head. The next word can follow in the next cycle.
   * - ``port_open``
     - out
     - the front-end side has left reset, synchronized into ``clk``
   * - ``near_full``
     - out
     - registered, level of 12 or more entries (head included) seen on ``clk``

The first word after reset is written at the second front-end edge. ``port_open`` falls within
two ``clk`` cycles of a front-end reset and rises two cycles after the front-end side leaves
reset, about 200 ns before the first word can reach the head. No word is valid while the port
is closed.

A word that meets a full FIFO is dropped. While the sample unit pairs frames the level stays
at 9 or less, and ``near_full`` at 12 makes the sample unit slip and drain long before that.

Timing
~~~~~~

The core side can pop one word per ``clk`` cycle, 24 times the front-end word rate, so the FIFO
drains quickly after a slip. The Gray pointers and the read mux are bounded by
``set_max_delay`` of one ``clk`` period, as for every crossing. The unit testbench runs the FIFO
at random clock ratios (``clk`` 4 to 20 ns, front-end clock 40 to 440 ns) with port resets in
mid-traffic and a reader stall.

Synthesis of one receiver gave 1,069 cells, 279 of them registers, against the estimate of 500.
Most of the difference is the enable mux in front of each of the 208 FIFO entry flops.
