First synthesis: size and LANES
===============================

Both levels were synthesized at the slow corner (1.08 V, 125 C) with the
technology LEF, registers kept under their RTL names, and the lane as a black
box at the top. The count was made once more with each top unit kept as a
module, to split it by unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan estimate
   * - ``cvl_fitter``
     - 12,359
     - 5,000
   * - ``cvl_operand``
     - 6,699
     - 5,000
   * - ``cvl_sample`` (with the ping buffer collars)
     - 3,304
     - 4,500
   * - ``cvl_fe_rx`` (2)
     - 2 x 1,150
     - 2 x 500
   * - ``cvl_tracker``
     - 2,115
     - 1,500
   * - ``cvl_host_rx``, ``cvl_regs``, ``cvl_host_tx``
     - 936 + 1,018 + 696
     - 2,100
   * - ``cvl_mbist``
     - 218
     - 1,200
   * - ``cvl_clk_rst``
     - 137
     - 150
   * - top glue, pads and muxes
     - 629
     -
   * - top, flat
     - 30,882 (5,408 flops)
     - 21,000
   * - ``cvl_lane``
     - 3,556 (946 flops)
     - 2,500
   * - chip, top and 4 lanes
     - 45,106
     - 31,000

The run with kept modules came out 471 cells smaller than the flat one. The ``cvl_mbist`` figure is low because the collars are
counted in the units that hold the macros.

Standard-cell area is 499,087 um2 at the top and 71,239 um2 in each lane, so
0.78 mm2 in all against the plan's 0.65 mm2. With 1.250 mm2 of SRAM the core at
56% flat utilization is 3.63 mm2, and the outline script made it 2,067 x 1,758
um (die about 2,808 x 2,499 um).

LANES
-----

The plan sets ``LANES`` (3 to 6) to the value whose chip comes nearest 31,000
cells. Fewer lanes give fewer cells, so that value is 3. At 3 lanes the chip
would still be about 40,000 cells (one lane and about a quarter of the operand
network fewer), and 1,552 products no longer split into equal lanes. The excess
is in the fitter (7,400 cells over its estimate) and the operand network
(1,700), not in the lanes.

The decision is made: ``LANES`` stays 4. The specification fixes nine SRAMs,
one 512x64 bin bank in each lane, and the schedule of 388 products per lane and
instant, so three lanes would drop a required macro. The 31,000 cells are the
specification's estimate, and the planned size is corrected to about 45,000
cells (top about 31,000, each lane about 3,550). Nothing is padded or cut to
reach 31,000. The RTL instantiates four lanes by name, so no other count was
synthesized.
