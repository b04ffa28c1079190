Turkana-CVL specification
=========================

Turkana-CVL is the correlator of a correlation velocity log for navigation sonar. A 4 x 8 receive array
feeds two 16-channel front ends, which deliver demodulated I/Q words at 150 ksps. For every sample
instant of a 256-instant range window the chip forms all inter-ping and same-ping element products, sums
them by spatial lag and accumulates the lag sums in SRAM bins over up to 16 ping pairs. When an average
is complete, a tracker picks the bottom cell and moves the window, a fitter solves for the two horizontal
velocity components and the pitch and roll bias, and a report goes out on the host link. The chip also
drives the transmit gate and the T/R switch.

The chip is built in IHP SG13G2 at 115.2 MHz (8.680 ns), exactly 768 core cycles per sample instant. It
has about 45,000 standard cells (about 31,000 at the top and 3,550 in each lane), nine SRAM macros, memory
BIST, full scan and a 72-pad ring. The
covariance lane ``cvl_lane`` is hardened once and placed four times (``u_lane0`` to ``u_lane3``).

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
     - Estimated cells
   * - ``cvl_clk_rst``
     - top
     - test clock muxes, reset synchronizers, soft resets, host-out divider
     - 150
   * - ``cvl_fe_rx`` (2)
     - top
     - front-end word capture and asynchronous FIFO to ``clk``
     - 2 x 500
   * - ``cvl_sample``
     - top
     - per-ping shift, assembly register, X and Y registers, ping buffers
     - 4,500
   * - ``cvl_operand``
     - top
     - lane schedules and the operand selects
     - 5,000
   * - ``cvl_lane`` (4)
     - lane
     - complex multiply, lag accumulator, lag-sum queue, read-add-write into its bank, collar, readout
     - 4 x 2,500
   * - ``cvl_tracker``
     - top
     - ping sequencer, bottom pick, altitude filter, window and interval, ``tx_gate``, ``tr_switch``
     - 1,500
   * - ``cvl_fitter``
     - top
     - bin readout, log-magnitude and phase, weighted least squares, scratch SRAM
     - 5,000
   * - ``cvl_host_rx``, ``cvl_regs``, ``cvl_host_tx``
     - top
     - packet receive, register file, report and response transmit
     - 2,100
   * - ``cvl_mbist``
     - top
     - March C- controller and result registers
     - 1,200

SRAMs, clock gates, synchronizers and clock muxes sit behind the wrappers ``cvl_sram_512x64``,
``cvl_sram_256x32``, ``cvl_icg``, ``cvl_sync``, ``cvl_reset_sync`` and ``cvl_clk_mux``. Each macro has a
BIST collar (``cvl_bist_collar``) beside it. The pad ring is instantiated in ``turkana_cvl``.

The lane count is the sizing parameter ``LANES`` (3 to 6), and it is 4. At four lanes each lane does
exactly 388 products an instant and the chip has the nine SRAMs that the specification fixes, one 512x64
bin bank in each lane. Three lanes would drop one of those macros, so the count stays 4 although the plan's
rule of the nearest count to 31,000 cells would give 3. The 31,000 cells are the specification's
estimate. The first synthesis measured about 45,000 over both levels, mostly in the fitter and the
operand network, and the planned size is corrected to that figure. Nothing is padded or cut to reach
31,000.

.. include:: plan/schedule.rst
.. include:: plan/frontend.rst
.. include:: plan/sample.rst
.. include:: plan/operand.rst
.. include:: plan/lane.rst
.. include:: plan/tracker.rst
.. include:: plan/fitter.rst
.. include:: plan/host.rst
.. include:: plan/mbist.rst
.. include:: plan/clocking.rst
.. include:: plan/constraints.rst
.. include:: plan/floorplan.rst
.. include:: plan/lane_layout.rst

Sizes and margins
-----------------

Cell area
~~~~~~~~~

We estimate by cell class, because a scan flop (63.5 um2) dominates. About 5,700 flops take 0.36 mm2,
and the remaining 25,000 cells at about 12 um2 take 0.29 mm2, so the standard cells need about
0.65 mm2. The SRAMs are eight 512x64 macros of 784.48 x 191.34 um and one 256x32 macro of
416.64 x 118.78 um, together 1.2503 mm2.

Core and die
~~~~~~~~~~~~

Utilization is the flat figure: the leaf standard cells of both levels as synthesized plus the SRAM
area, over the top core area. At 56% the core is (0.65 + 1.25) / 0.56 = 3.4 mm2, for example
2,000 x 1,700 um (aspect 1.18, within the 1:1.2 limit). The pad ring needs at least 370 um on each side:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
   * - seal-ring offset
     - 70
   * - bond pad
     - 70
   * - I/O cell
     - 180
   * - core ring
     - 30
   * - channel
     - 20
   * - total
     - 370

The die is then about 2,740 x 2,440 um. Each side has 14 signal pads and four supply pads of 80 um, so a
side needs 1,440 um of pad row, well inside the 2,000 to 2,380 um available between the corner cells.
The outline is fixed at RTL freeze from the measured cell area.

Lane outline
~~~~~~~~~~~~

A lane holds one 512x64 bank (784.48 x 191.34 um) and about 2,500 cells. With the bank as a strip along
one long edge the lane is about 800 x 360 um. Four lanes with 70 um gaps need 4 x 360 + 3 x 70 =
1,650 um of the 1,700 um core height. A lane is then at about 70% of its own outline and the top,
counting lanes as blocks, at about 67%, while the flat figure stays 56%. The floorplan check prints all
three.

Cycle budgets
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Budget (cycles)
     - Derivation
   * - products of an instant committed
     - 768
     - 388 operands plus about 12 cycles of pipeline, about 400
   * - fit and new window after the window's last sample
     - 20,000
     - lane drain 410, tracker 200, readout 200, conversion 3,200, four iterations 7,200, result 500:
       about 11,700
   * - March C- run
     - 16,000
     - 10 x 512 operations plus pipeline, about 5,200
   * - scan chain length
     - 1,200 flops
     - about 5,700 flops over eight chains, about 715 each

The 20,000-cycle fit budget is also the shortest gap between two windows. A window of 256 instants plus
that gap gives the shortest ping interval of 256 + 27 instants, and the sequencer keeps a margin of one
instant (284).

Timing budgets
~~~~~~~~~~~~~~

- SRAM read path: the 512x64 read access is 6.4 to 6.6 ns at the slow corner. With 5% derate and
  0.26 ns uncertainty, 6.6 x 1.05 + 0.26 = 7.19 ns plus the capture register's setup leaves about 1.3 ns
  for wire and skew. The macros' clock pins are tapped about 0.5 ns ahead of the registers that talk to
  them, and read data goes straight into a capture register placed at the pin edge.
- Lane boundary: 60% of the period (5.21 ns) is given to the logic outside the lane on every lane
  input and output, and every lane pin is registered inside the lane.
- Host-out window: the data change 17.36 ns before each forwarded rising edge, the output delay is
  15 ns, so 17.36 - 15 - 0.26 = 2.10 ns are left for the skew between the ``hout_clk`` and data pad
  paths.
- ``tx_gate``, ``tr_switch`` and ``status``: 12 ns clock-to-out into 10 pF as a two-cycle path, output
  delay 2 x 8.68 - 12 = 5.36 ns. It holds because these registers change at most every other cycle.

IR drop and power
~~~~~~~~~~~~~~~~~

Static IR drop is limited to 3% per rail, shared as 2.0% for the top and 1.0% for the lane because their
drops add. Functional power is estimated at 40 mW. The memory-test run is the full-load case: at the fast
corner a 512x64 access costs 108 pJ and a 256x32 access 47 pJ, so nine macros accessed every cycle take
about 105 mW. With the clock tree and logic the grid and supply pads are sized for 130 mW.
