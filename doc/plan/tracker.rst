Ping sequencer and bottom tracker
---------------------------------

``cvl_tracker`` counts taken instants, starts pings, tells ``cvl_sample`` what each coming instant is, and
closes the window. After a complete average it picks the bottom cell, filters the altitude, moves the
window when tracking is on, starts the fitter and asks for a report. The rules it follows are those of the
interface specification, section "Ping sequencing". This section covers how the unit keeps them.

Structure
~~~~~~~~~

- Requested settings. The window start, interval, shift and ``AVG_N`` that the next fill-only ping or
  first pair would take are registered every cycle from the registers and the tracker's own window start.
- Next-instant facts. The number of the coming instant and its compares (interval due, interval equal to
  the first pair's, settings unchanged) are registered two and three cycles after each ``inst_stb``. This
  keeps the 16-bit compares off the path into the held settings.
- Ping chain. On ``inst_stb`` the unit either starts a ping (fill-only, first pair or next pair) or advances
  the instant count. Breaks clear the chain and the window enable at any cycle.
- Instant description. ``next_win_valid``, ``next_win_t``, ``next_accum`` and ``next_first_pair`` are
  registers and are ready three cycles after the strobe. Because the window start is at least 1, the
  instant that starts a ping is never a window instant, so a late sync edge never changes a description
  that ``cvl_sample`` may already use.
- Pins. ``tx_gate`` and ``tr_switch`` load only when a free-running toggle bit is 1. The toggle and both
  pin registers take the chip reset alone, so a datapath reset, which can come at either phase of the
  toggle, clears the ping and the pins fall at the next toggle slot.
- Pick, filter, track. A small state machine reads the eight zero-lag bins one at a time through
  ``trk_rd_*`` and then spends one cycle each on the measurement, the filter and the candidate window.
- ``bist_allow`` is combinational from state registers (see below).

The zero-lag bin is the same-ping lag (0, 0), whose lane and slot come from ``cvl_schedule_pkg``. Only the
I half of the read data is used.

Timing
~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Cycles after ``inst_stb``
   * - instant count and ping kind updated
     - 1
   * - number of the coming instant
     - 2
   * - its compares and its description for ``cvl_sample``
     - 3
   * - ``tx_gate``, ``tr_switch`` edge
     - 2 or 3

Strobes must therefore be at least four cycles apart. They are at least 384 cycles apart in practice,
because the front-end FIFOs hold 16 words and a frame has 32. The synthesis estimate at the slow corner
meets 8.68 ns with about 1.2 ns to spare.

Window close
~~~~~~~~~~~~

The window is closed when no more window instants will come in the running ping and the last one has
settled. Settled means all of the following:

- at least 64 cycles since the last window instant was taken,
- for an accumulating instant, ``op_busy`` has been seen high since then,
- ``op_busy`` low for the last 8 cycles,
- every ``lane_idle`` high.

``lane_idle`` alone is not enough, because the lanes are idle from the strobe until the operands of the
last instant reach them. The 64-cycle floor assumes that ``cvl_sample`` ends its ping-buffer access and
pulses ``inst_go`` within 56 cycles of ``inst_stb``. It also covers the ping-buffer writes of a fill-only
instant, which never raise ``op_busy``. ``lane_idle`` and ``op_busy`` are registered once on entry
because they come from across the chip.

Bottom pick and tracking
~~~~~~~~~~~~~~~~~~~~~~~~

The average is marked complete when instant 255 of its last pair is taken, and the window start of that
average is kept with it. After the close the pick takes 8 reads plus 4 cycles. The altitude is kept as an
unsigned value with four fraction bits (20 bits). The filter step is one signed 21-bit subtraction and an
arithmetic shift by two. The candidate window start is rounded to a multiple of 32 before it is compared
with ``TRACK_MIN``, so that ``TRACK_MIN`` stays a true lower limit. The tracker's own window start follows
``WIN_START`` until the first tracking decision after ``TRACK`` is set or after a datapath reset.

Memory test permission
~~~~~~~~~~~~~~~~~~~~~~

``bist_allow`` feeds ``cvl_regs`` and ``cvl_mbist`` without a register, and ``cvl_regs`` passes the
start to the controller in the same cycle. The permission is 0 in any cycle in which ``start_ping`` is 1.
A start and a ping start can therefore never fall in one cycle, and in the cycle after a start the tracker
already sees ``bist_busy`` and starts no ping. A strobe that starts no ping does not close it. The permission is also 0 while ``next_win_valid`` is 1, so
a run never begins between the description of a window instant and its ping-buffer access.

Corner cases
~~~~~~~~~~~~

- A chain break leaves the running ping to its end, with its transmit gate, but stops its window. The
  next ping comes at the usual instant and is fill-only.
- Clearing ``RUN`` stops the ping at once. The window instants already issued still drain and close.
- A slip in the cycle that takes the last instant of an average does not drop the average.
- In sync mode, the instant count saturates at 65,535 while no edge arrives.
- The fit must end before the next accumulating window begins writing the bins. The fit budget gives
  about 2,000 cycles of margin at the shortest interval. No hardware check covers this.

Figures
~~~~~~~

The unit synthesizes to about 1,940 cells, 325 of them registers, against the estimate of 1,500.
