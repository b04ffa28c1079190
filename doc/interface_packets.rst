Host packets
~~~~~~~~~~~~

The host writes and reads registers and reads bins with short packets on host-in. The chip answers
reads and sends a velocity report after every fit on host-out. Multi-byte fields go most significant byte
first.

Host-in
^^^^^^^

A byte is taken at a rising edge of ``hin_clk`` when ``hin_valid`` is 1. The bytes of a packet may follow
each other in consecutive ``hin_clk`` cycles or with gaps. The chip takes bytes at the full rate of
``hin_clk`` through a 16-byte FIFO and never holds the host back, whatever host-out is doing.
The host may stop ``hin_clk`` low between packets, once it has given at least two rising edges with
``hin_valid`` low after the last byte, which move that byte into the FIFO; it must keep the clock
running while ``rst_n`` is low and for 16 periods after it rises. The chip's testbench stops the clock
after 16 idle edges while it waits for pings and reports, and a bench that stops it at once loses the
last byte and hangs.

.. list-table::
   :header-rows: 1

   * - Packet
     - Byte 0
     - Byte 1
     - Byte 2
     - Byte 3
   * - register write
     - 0x57
     - address
     - data[15:8]
     - data[7:0]
   * - register read
     - 0x52
     - address
     -
     -
   * - bin read
     - 0x42
     - {5'b0, lane[1:0], bin[8]}
     - bin[7:0]
     -

The bin address is slot x 8 + cell within the lane's bank. In a bin read, bits 7:3 of byte 1 are
ignored. The table below gives the lag held in each slot of each lane. A lag (dx, dy) of kind inter sums
the inter-ping products and one of kind same the same-ping products, as the specification defines them
(Lag schedule).

.. include:: interface_lags.rst

Packets are decoded one byte at a time from the first byte after reset. Error cases:

- A byte that should start a packet and is not 0x57, 0x52 or 0x42 is dropped and sets ``ERR.BAD_CMD``.
  The next byte is again taken as a possible start.
- If the next byte of a packet does not arrive within 1,024 ``clk`` cycles (8.9 us) of the previous one,
  the partial packet is dropped and ``ERR.BAD_CMD`` is set. The late byte starts a new packet.
- Bytes that arrive during a chip reset are dropped. The host must also leave 16 ``hin_clk`` periods after
  ``rst_n`` rises before its first byte, because the FIFO accepts bytes only once the core side has left
  reset.

A command is decoded one ``hin_clk`` period and 3 to 5 ``clk`` cycles after the ``hin_clk`` edge that
takes its last byte. Commands act in the order their last bytes arrive, so a read that follows a write
to the same register returns the written value.

One outstanding read
^^^^^^^^^^^^^^^^^^^^

At most one read, register or bin, may be outstanding. A read is outstanding from the decode of its last
byte until one ``clk`` cycle before its response's last byte appears on ``hout_data``. A read that completes while another is outstanding is dropped,
gets no response and sets ``ERR.RD_OVERRUN``. Writes are never dropped. A host that sends its next read
only after it has received the last byte of a response is therefore never refused.

Responses
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Response
     - Bytes
   * - register read
     - 0x72, address, data[15:8], data[7:0]
   * - bin read
     - 0x62, {5'b0, lane[1:0], bin[8]}, bin[7:0], status, I[31:24], I[23:16], I[15:8], I[7:0],
       Q[31:24], Q[23:16], Q[15:8], Q[7:0]

A register read returns the register as it is in the cycle its command is decoded.

A bin read returns status 0 with the bin's I and Q halves (bin bits 63:32 and 31:0). It returns status 1
and eight zero data bytes instead when the bin cannot be read safely:

- the fitter is running or any lane is not idle,
- a BIST run is in progress,
- no data came back within 1,024 ``clk`` cycles, which happens only when a datapath reset cut the read.

In an accumulating window a read is answered busy while the lanes work on an instant, for up to 524
``clk`` cycles after its strobe, and between instants it returns the sums of the window instants already
taken. A fill-only ping does not start the lanes, so reads in its window return the bins. Between windows
the bins hold the sums of the average in progress.

Velocity report
^^^^^^^^^^^^^^^

A report of 16 bytes is sent after every fit.

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - 0x56
   * - 1
     - ``SEQ``, report count
   * - 2, 3
     - ``VX``
   * - 4, 5
     - ``VY``
   * - 6, 7
     - ``PITCH``
   * - 8, 9
     - ``ROLL``
   * - 10, 11
     - ``ALTITUDE``
   * - 12, 13
     - ``CUR_WIN_START``
   * - 14
     - fit status[7:0]
   * - 15
     - {pairs[4:0], bottom cell[2:0]}

The fields are the register values when the report's first byte is prepared. ``CUR_WIN_START`` is
then still the window start of the average that was fitted, because the fit ends before the next ping
starts. ``SEQ`` is 0 in the first report after a chip reset and counts up by one per report, wrapping
from 255 to 0. A datapath reset does not change it.

Byte 15 holds the ping pairs of the average that was fitted (1 to 16) in bits 7:3 and its bottom cell
in bits 2:0. Release 1.1 sends 0 in bits 7:3, so a pairs field of 0 marks a report of that release.
The sequencer takes ``AVG_N`` when the fill-only ping or first pair of an average starts, with 0 taken
as 1 and values above 16 as 16. ``AVG_N`` is five bits wide, so a written value keeps only its low five
bits (32 reads back as 0 and gives one pair). The pairs are kept when the average completes, are passed
on with the bottom cell when the fit starts, and are taken into the frame when the report is loaded for
sending. ``FIT_STATUS`` shows the bottom cell alone.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``AVG_N`` written in the middle of an average
     - The average keeps the pairs it started with, and its report carries them. The new value counts
       from the next first pair or fill-only ping.
   * - ``AVG_N`` written as 0
     - 1 pair.
   * - ``AVG_N`` written as 17 to 31
     - 16 pairs.
   * - ``AVG_N`` written as 32 or more
     - Only the low five bits are kept, so 32 gives 1 pair and 49 gives 16.
   * - ``RUN`` cleared after the last window instant of an average and before its fit starts
     - The average is complete, so it is fitted and reported with its pairs.
   * - ``RUN`` cleared between the fit and the report
     - The fit ends and is reported with the pairs of its average.
   * - datapath reset between the fit and the report
     - The report is lost and ``SEQ`` does not advance. The next report carries the pairs of its own
       average.
   * - datapath reset while the report is sent
     - The report goes out whole with the bytes it was loaded with, because the host-out transmitter is
       reset only by a chip reset, and ``SEQ`` advances.
   * - chip reset between the fit and the report
     - The report is lost. The next report has ``SEQ`` 0, and ``AVG_N`` is back at 1.
   * - report held behind a read response
     - The report follows the response with the pairs of its average, also when ``AVG_N`` is written
       while it waits.
   * - first report after a chip reset
     - ``SEQ`` is 0 and the pairs are those of the first average after the reset. ``AVG_N`` resets to
       1, so without a write that is 1 pair.

Host-out timing and order
^^^^^^^^^^^^^^^^^^^^^^^^^

``hout_clk`` is ``clk`` / 4. ``hout_valid`` and ``hout_data`` change only at the falling edge of
``hout_clk`` and are sampled by the host at its rising edge. The bytes of a packet go out in consecutive
``hout_clk`` periods with ``hout_valid`` = 1. At least one period with ``hout_valid`` = 0 separates two
packets, and ``hout_data`` is 0 whenever ``hout_valid`` is 0.

- A packet, once started, is never interrupted.
- When a response and a report are both waiting at the end of a packet, the response goes first.
- A response therefore waits at most for one report, 17 ``hout_clk`` periods.
- A report waits behind every response that is ready when a packet ends.
