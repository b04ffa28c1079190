Registers
~~~~~~~~~

The host reaches the registers through the packets of the next section. Addresses are 8 bits and
registers 16 bits. Reads of an address that is not listed return 0, and writes to it are ignored, as are
writes to read-only registers. Bits that a register does not list read as 0 and ignore what is written.

Every register returns to its reset value on a chip reset. A datapath reset or a port reset leaves the
registers unchanged, but the read-only values that come from the datapath (fit results, altitude, window
start and interval in use) return to 0 with the datapath.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0xC7A1
     - chip identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - [0] ``RUN``, [1] ``SYNC_MODE``, [2] ``TRACK``
   * - 0x02
     - ``COMMAND``
     - WO
     - 
     - [0] ``DP_RESET``, [1] ``FEA_RESET``, [2] ``FEB_RESET``, [3] ``BIST_START``; reads 0
   * - 0x03
     - ``STATUS``
     - RO
     - 
     - [0] ``BIST_BUSY``, [1] ``BIST_DONE``, [2] ``BIST_PASS``, [3] ``FIT_BUSY``, [4] ``AVG_ACTIVE``,
       [5] ``PORT_A_OPEN``, [6] ``PORT_B_OPEN``, [7] ``BIST_ALLOW``
   * - 0x04
     - ``ERR``
     - RW1C
     - 0
     - [0] ``SLIP``, [1] ``FIFO_A``, [2] ``FIFO_B``, [3] ``BAD_CMD``, [4] ``RD_OVERRUN``,
       [5] ``BIST_REFUSED``, [6] ``CHAIN_BREAK``, [7] ``LANE_ERROR``, [8] ``FIT_FAIL``
   * - 0x05
     - ``AVG_N``
     - RW
     - 1
     - [4:0] pairs per average
   * - 0x06
     - ``WIN_START``
     - RW
     - 64
     - [15:0] window start, instants after the ping start
   * - 0x07
     - ``INTERVAL``
     - RW
     - 400
     - [15:0] ping interval, instants
   * - 0x08
     - ``SHIFT``
     - RW
     - 2
     - [2:0] sample shift
   * - 0x09
     - ``TX_LEN``
     - RW
     - 8
     - [7:0] transmit gate length, instants
   * - 0x0A
     - ``TR_GUARD``
     - RW
     - 4
     - [7:0] T/R switch hold after the gate, instants
   * - 0x0B
     - ``TRACK_MIN``
     - RW
     - 16
     - [15:0] smallest window start the tracker may choose
   * - 0x0C
     - ``STATUS_SEL``
     - RW
     - 0
     - [3:0] source of the ``status`` pad
   * - 0x0D
     - ``BIST_RESULT``
     - RO
     - 0
     - [8:0] fail flag per macro
   * - 0x10
     - ``VX``
     - RO
     - 0
     - velocity along x of the last fit
   * - 0x11
     - ``VY``
     - RO
     - 0
     - velocity along y of the last fit
   * - 0x12
     - ``PITCH``
     - RO
     - 0
     - pitch bias of the last fit
   * - 0x13
     - ``ROLL``
     - RO
     - 0
     - roll bias of the last fit
   * - 0x14
     - ``FIT_STATUS``
     - RO
     - 0
     - [7:0] fit status, [10:8] bottom cell
   * - 0x15
     - ``ALTITUDE``
     - RO
     - 0
     - filtered bottom position, instants after the ping start
   * - 0x16
     - ``CUR_WIN_START``
     - RO
     - 0
     - window start in use
   * - 0x17
     - ``CUR_INTERVAL``
     - RO
     - 0
     - ping interval in use
   * - 0x18
     - ``FAIL_RUN``
     - RO
     - 0
     - [7:0] fits in a row without a valid result, held at 255. Changed by ECO 2 (release 2.1), read 0
       before

The formats of ``VX``, ``VY``, ``PITCH``, ``ROLL`` and the fit status bits are given with the fitter in
the specification. Register reads return the values of the cycle in which the read command is decoded.

Control and configuration
^^^^^^^^^^^^^^^^^^^^^^^^^

- ``RUN`` starts and stops the ping sequencer. Clearing it stops at once: ``tx_gate`` and ``tr_switch``
  fall, the ping and any average in progress are dropped without a result, and ``CHAIN_BREAK`` is not
  set. A fit that has already started still completes and is reported.
- ``SYNC_MODE`` selects pings on the ``sync`` pad instead of the interval counter.
- ``TRACK`` lets the tracker choose the window start. With ``TRACK`` = 0 the window start is
  ``WIN_START``.
- ``AVG_N``, ``WIN_START``, ``INTERVAL`` and ``SHIFT`` read back exactly what was written. The sequencer
  uses them as follows: ``AVG_N`` = 0 is taken as 1 and values above 16 as 16, ``SHIFT`` values above 4
  are taken as 4, and a window start (from ``WIN_START`` or the tracker) is limited to 1 to 65,251.
  A new value takes effect only between averages, as the ping sequencing section says.
- ``TX_LEN`` and ``TR_GUARD`` are taken at every ping start. ``TX_LEN`` = 0 gives no transmit gate.

Commands
^^^^^^^^

Each bit written as 1 to ``COMMAND`` makes a one-cycle request. Bits written as 0 do nothing. Several bits
may be set in one write, and each then acts as if it were written alone.

- ``DP_RESET`` resets the correlator datapath for 16 ``clk`` cycles. During a BIST run it is held off and
  applied when the run ends.
- ``FEA_RESET`` and ``FEB_RESET`` reset one front-end port for 256 ``clk`` cycles.
- ``BIST_START`` starts a memory test run if ``STATUS.BIST_ALLOW`` is 1 in the cycle of the write.
  Otherwise nothing starts and ``ERR.BIST_REFUSED`` is set. ``BIST_ALLOW`` is 0 during a run, so a start
  written during a run is refused.

When ``DP_RESET`` and ``BIST_START`` are written together and the run starts, the datapath reset waits
for the end of the run, as any request made during a run.

Status
^^^^^^

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``BIST_BUSY``
     - a memory test run is in progress
   * - 1
     - ``BIST_DONE``
     - the last run has ended; cleared when a run starts
   * - 2
     - ``BIST_PASS``
     - ``BIST_DONE`` and no macro failed
   * - 3
     - ``FIT_BUSY``
     - the fitter is running
   * - 4
     - ``AVG_ACTIVE``
     - a fill-only ping or an average is in progress (see below)
   * - 5, 6
     - ``PORT_A_OPEN``, ``PORT_B_OPEN``
     - the front-end port has left reset and takes frames
   * - 7
     - ``BIST_ALLOW``
     - a ``BIST_START`` written now would be accepted

``BIST_ALLOW`` is 1 only when all of these hold:

- no average or fill-only ping is in progress (``AVG_ACTIVE`` = 0),
- no window is open and the next instant is not a window instant,
- no bottom pick, fit or report request of a complete average is pending,
- every lane is idle and the operand network is not busy,
- no ping starts in this cycle,
- no run is in progress.

With ``RUN`` = 1 a run is therefore accepted only in the gap between the fit of a complete average and
the start of the next ping, or while the chain is broken. The run breaks the chain, so the first ping
after it is fill-only. ``CHAIN_BREAK`` is not set for it, because no average was in progress.

Errors
^^^^^^

``ERR`` bits are sticky. Writing 1 to a bit clears it and writing 0 leaves it. If an event sets a bit in
the same cycle as a write clears it, the bit stays set.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``SLIP``
     - a partial instant was dropped because frames of one instant were too far apart (Timing at the
       pads), a frame had a wrong length or a FIFO was near full
   * - 1, 2
     - ``FIFO_A``, ``FIFO_B``
     - that port's FIFO holds 12 or more words
   * - 3
     - ``BAD_CMD``
     - a host-in byte that should start a packet is not a command byte, or a packet was abandoned
       because its next byte came too late
   * - 4
     - ``RD_OVERRUN``
     - a read command was dropped because an earlier read's response was not yet sent
   * - 5
     - ``BIST_REFUSED``
     - ``BIST_START`` was written while ``BIST_ALLOW`` was 0
   * - 6
     - ``CHAIN_BREAK``
     - an average or fill-only ping in progress was dropped by a chain break
   * - 7
     - ``LANE_ERROR``
     - a lane reported a lag-sum queue overflow
   * - 8
     - ``FIT_FAIL``
     - a fit ended with fit status bit 0 (result valid) clear

Failed fit run
^^^^^^^^^^^^^^

``FAIL_RUN`` was added by ECO 2 (release 2.1). It counts the fits in a row that ended without a valid
result, so that the host and the ``status`` pad can tell a lost bottom from a single bad ping.

- It counts up by one on the event that sets ``ERR.FIT_FAIL``, the end of a fit with fit status bit 0
  clear, and holds at 255.
- The end of a fit with bit 0 set returns it to 0, whatever the other status bits.
- A chip reset clears it. A datapath reset, a port reset, a BIST run and clearing ``RUN`` leave it as it
  is, and writes to it are ignored.
- A fit that a datapath or chip reset cuts off never ends, so it is not counted.

Clearing ``ERR.FIT_FAIL`` does not touch the count. With ``STATUS_SEL`` = 10 the ``status`` pad shows
the bottom-lost level, ``FAIL_RUN`` of 4 or more.

Memory test results and the status pad
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``BIST_RESULT`` holds one fail flag per macro in the order ping buffer 0 to 3 (bits 0 to 3), lane 0 to 3
(bits 4 to 7) and the fitter's scratch memory (bit 8). It is cleared when a run starts and loaded when the
run ends. ``BIST_DONE`` is set 5,141 ``clk`` cycles after the ``BIST_START`` write is decoded.

The ``status`` pad is registered and changes at most every other ``clk`` cycle.

.. list-table::
   :header-rows: 1

   * - ``STATUS_SEL``
     - ``status`` pad
   * - 0
     - ``BIST_DONE`` and every macro passed
   * - 1 to 9
     - ``BIST_DONE`` and macro ``STATUS_SEL`` - 1 passed (ping buffer 0 is 1, scratch is 9)
   * - 10
     - ``FAIL_RUN`` of 4 or more (bottom lost). Changed by ECO 2 (release 2.1), 0 before
   * - 11 to 15
     - 0

Ping sequencing
~~~~~~~~~~~~~~~

Pings, the window and the interval are counted in taken instants. An instant is taken when both front
ends have delivered their frame of it. The instant at which a ping starts is instant 0 of that ping.

Settings
^^^^^^^^

The sequencer holds four settings for a whole average: the window start WS, the ping interval PI, the
shift and ``AVG_N``. They are loaded from the requested values below when a fill-only ping starts, and
``AVG_N`` again when the first pair of an average starts.

- Requested WS is ``WIN_START``, or with ``TRACK`` = 1 the tracker's window start once the tracker has
  made its first choice after reset or after ``TRACK`` was set. It is limited to 1 to 65,251.
- Requested PI is max(``INTERVAL``, WS + 284) with the requested WS.
- Requested shift is ``SHIFT``, limited to 4.

``CUR_WIN_START`` and ``CUR_INTERVAL`` show the WS and PI being held.

Ping start
^^^^^^^^^^

Every ping starts on a taken instant. While ``RUN`` = 0, during a BIST run, or before ``RUN`` is set, no
ping starts.

- Interval mode (``SYNC_MODE`` = 0). The first instant taken after ``RUN`` is set, or after a reset ends
  with ``RUN`` set, starts the first ping. Then instant PI of each ping starts the next ping. A ping that
  falls due during a BIST run starts at the first instant taken after the run. If ``SYNC_MODE`` is
  cleared while the running ping is past instant PI, the next instant taken starts a ping.
- Sync mode (``SYNC_MODE`` = 1). A rising edge of ``sync`` is accepted when ``RUN`` = 1, no BIST run is
  in progress, and either no ping has started since ``RUN`` was set or the running ping has taken
  instant WS + 283. The first instant taken after an accepted edge starts a ping. An edge that is not
  accepted is forgotten. An accepted edge whose ping has not started when a BIST run starts is
  forgotten. The shortest sync interval is therefore WS + 284 instants.

``sync`` passes a two-flop synchronizer, so an edge that arrives within four ``clk`` cycles of the
internal strobe of an instant can be counted on either side of that instant.

Transmit gate, T/R switch and window
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- ``tx_gate`` is 1 during instants 0 to ``TX_LEN`` - 1 of every ping.
- ``tr_switch`` is 1 during instants 0 to ``TX_LEN`` + ``TR_GUARD`` - 1.
- The window is instants WS to WS + 255, numbered t = 0 to 255.

Both outputs are registered and change at most every other ``clk`` cycle. Each edge comes 2 or 3 ``clk``
cycles after the internal strobe of the instant at which the level changes. Every ping transmits,
fill-only ones too. A chain break does not cut a transmit gate short, but clearing ``RUN`` does.

Fill-only pings and averages
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A fill-only ping only writes its window into the ping buffers. An accumulating ping pairs with the ping
before it and adds the pair's products to the bins. An average is ``AVG_N`` consecutive accumulating pings
with the same WS, PI and shift. When a ping starts, its kind is chosen as follows.

.. list-table::
   :header-rows: 1

   * - Situation at the ping start
     - Kind of ping
   * - first ping after reset, after ``RUN`` is set, or after a chain break
     - fill-only
   * - previous ping was fill-only, requested WS, PI and shift equal the held ones
     - first pair of a new average
   * - previous ping was fill-only, a requested setting differs
     - fill-only again, with the new settings
   * - average in progress, fewer than ``AVG_N`` pairs done
     - next pair; a requested change waits for the end of the average
   * - the previous ping completed the average, nothing requested differs
     - first pair of a new average
   * - the previous ping completed the average, a requested setting differs
     - fill-only, with the new settings

A change of WS, PI or shift alone is enough to make the ping fill-only. A change of ``AVG_N`` alone is not,
and takes effect at the next first pair. A change that is undone before the ping starts has no effect.

``AVG_ACTIVE`` is 1 from the start of a fill-only ping or of the first pair of an average until the last
window instant (t = 255) of the average's last pair is taken, or until the chain breaks.

Chain breaks
^^^^^^^^^^^^

A chain break drops the average in progress without a result. The ping that is running goes on to its
end and transmits, but takes no more window instants, and the next ping is fill-only. ``ERR.CHAIN_BREAK``
is set if ``AVG_ACTIVE`` was 1. The causes are:

- a slip,
- either front-end port not open (this includes a port reset),
- a BIST run,
- a pair whose interval (instants between its two ping starts) differs from the interval of the first
  pair of its average, which in interval mode happens only after a ping was held back by a BIST run.

The ping whose interval differs is itself the fill-only ping of the next chain. A datapath reset clears
the sequencer, the held settings, the altitude and the tracker's window start. The first ping after it is
fill-only.

Result of an average
^^^^^^^^^^^^^^^^^^^^

An average is complete when the last window instant of its last pair has been taken. A later chain break
does not drop it. Once every instant of that window has been committed to the lanes, the tracker reads
the same-ping zero-lag bin of cells 0 to 7 (the I part, bits 63:32, signed) and picks the bottom cell as
the largest, the lowest cell on a tie. It then does the following in order.

#. Measured altitude = WS + 32 x cell + 16.
#. The altitude filter keeps a value A with 4 fraction bits. The first measurement after a datapath
   reset is taken as it is (A = 16 x measured). Each later one gives
   A = A + ((16 x measured - A) >>> 2), an arithmetic shift that rounds toward minus infinity.
   ``ALTITUDE`` shows A >>> 4.
#. With ``TRACK`` = 1, the candidate is WS' = max(``TRACK_MIN``, 32 x floor((``ALTITUDE`` - 128) / 32)),
   where a negative ``ALTITUDE`` - 128 counts as 0, limited as every window start. The tracker's window
   start changes to WS' only if it differs from the present one by 32 or more (before its first choice,
   ``WIN_START`` as limited to 1 to 65,251). The next ping's requested
   PI follows from it.
#. The fitter is started on the bottom cell. ``FIT_STATUS[10:8]`` shows the bottom cell from here on.
#. When the fit ends, a velocity report is sent.

The fit must finish before the next window starts, which the fit budget of the specification ensures.
