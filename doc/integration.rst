Integration notes
=================

These notes are for the board and for whoever integrates the chip into the sonar's processor board. The
pads and registers are specified in the interface document.

Board
-----

- Both front ends must sample on one frequency reference shared with each other. Their phase may be
  any, but fixed: the chip pairs the two ports' frames of one instant by the arrival time of their frame
  strobes and accepts a skew of up to 8 words. Free-running front ends 50 ppm apart drift past 8 words
  in about 17 ms and the chip then reports slips.
- The core clock ``clk`` is 115.2 MHz, 768 times the 150 kHz sample rate. It need not be locked to the
  front ends, because all sequencing is counted in received instants.
- ``rst_n`` must be held low for at least 1 us with every clock running.
- Every output pad drives a 10 pF load. ``tx_gate``, ``tr_switch`` and ``status`` settle within 12 ns of
  the ``clk`` edge. ``hout_data`` and ``hout_valid`` change 17.36 ns before each rising edge of
  ``hout_clk``.
- ``test_mode`` and ``scan_en`` are tied low on the board.
- Each side has one core and one I/O supply pair. All four pairs must be connected.

Host software
-------------

- At most one register or bin read may be outstanding. The response to a read comes before a pending
  velocity report, and a packet on host-out is never interrupted.
- A BIST run is accepted only between averages. Start it with ``COMMAND.BIST_START``, wait for
  ``STATUS.BIST_DONE`` and read ``BIST_RESULT``. The ``status`` pad shows the aggregate pass after a run.
- Changing the window start, interval or shift restarts averaging: the next ping only fills the ping
  buffers.

Test
----

- Scan: ``test_mode`` = 1 switches every domain to ``clk`` and takes every reset from the ``rst_n`` pad,
  which must be held high while shifting. Eight chains of at most 1,200 flops run from
  ``fea_data[7:0]`` to ``hout_data[7:0]``. Shift at up to 25 MHz with ``scan_en`` = 1, capture with
  ``scan_en`` = 0.
- Memory test: one March C- run tests all nine SRAMs in parallel in about 5,200 cycles at 115.2 MHz.
