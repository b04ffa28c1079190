Full-load power grid
====================

Sign-off computes static IR drop at the functional workload, which draws about
18 mW. The grid was sized for the memory test instead, in which all nine SRAMs
are accessed nearly every cycle (review finding DR-12). ``make power-grid``
checks VDD and VSS of both levels at that load, at the fast corner (1.32 V),
for static drop and for DC electromigration of every grid layer, every via and
every supply pad. It exits non-zero on a miss.

Activity
--------

The activity is that of the first memory test after reset in the testbench's
``bist`` run.

- The RTL bench runs with ``tests/power/bist_window.sv`` beside it, which
  prints the time at which ``u_mbist.busy`` rises and the time at which the
  ``status`` pad rises, and ends the run there. On the current RTL the window
  is 44.63 us, or 5,142 cycles of ``clk``.
- The routed chip netlist, with the routed lane netlist in each lane, runs the
  same bench without timing up to the window's end and dumps every net. The
  run is cut there, and make accepts it only if the simulator's status line
  names that end time.
- The grid check reads the dump between the two times only, under the scope
  ``tb_turkana_cvl/dut`` at the top and ``tb_turkana_cvl/dut/u_laneN`` in a
  lane. A net's value is also given to every pin on it, so every pin of both
  netlists is annotated.

Power and drop
--------------

``scripts/power_grid.tcl`` runs in the router on the final database of each
level with the fast Liberty, the routed extraction and the memory-test
constraints, and reports power by group. The lane runs first. It reads the
activity of each of the four lanes, keeps the highest power as the lane's
share, and analyses its grid with that activity, fed over its own TopMetal1
ports. The chip then gives each lane instance the power that its own lane run
found, which the solver draws at the lane's pins. Each supply net of the chip
is fed at its four bond pads, which are found from the net's ports and named
by the supply pad cell next to them. Pad cells draw from the I/O supply, so
their power is left out of VDD and VSS.

The Liberty power of an SRAM's clock pin depends on conditions of its enables,
which power analysis takes as independent. In the memory test the read and
write enables are never high together and rarely both low, so the Liberty
figure came out about a fifth low (9.41 mW for a 512x64 against 11.0 mW for
its mix of reads and writes). Each SRAM is therefore charged its costliest
access, a read and a write in one cycle, in every cycle of the window. These
energies are set in ``mk/power.mk`` from the fast Liberty: 108.3 pJ for the
512x64 and 46.5 pJ for the 256x32, which gives 12.48 mW and 5.36 mW at
115.2 MHz. This is the load for which the grid was sized.

The limits are read from the limits file of each level: 2.0% at the top and
1.0% in a lane. Because the drops add through the hierarchy, the chip also
checks the sum of its own drop and the lane's against their sum, the
specification's 3% per rail. Drops are taken from the voltage of every cell
pin on the net, against 1.32 V.

Electromigration
----------------

The solver writes the current of every resistor in the grid. The check finds
the shape of the net that each piece lies in and compares it with the
``DCCURRENTDENSITY`` of the technology LEF:

- a wire piece against its shape's width times the layer's value in mA/um,
- a via array against its number of cuts times the cut layer's value. The
  kit's process specification (SG13G2 Process Specification, section 2.15)
  gives the cut values per via, so they are read as mA per cut, not per um2.
  The pieces of one array are summed and shared evenly among its cuts.

Pieces that lie in no shape of the net are inside pins of pad cells, SRAMs or
lanes. They are counted and the largest is reported with the cell it lies in,
but not judged, since the cell's own metal is rated by its maker.

Supply pads
-----------

The kit rates no pad cell for current. Neither the I/O library's documents nor
its LEF or Liberty give a figure. We took the narrowest cross-section of each
supply pad cell's own metal, between its ring rails and its core-side pin, from
the kit's GDS, and rated it by the process specification's densities:

.. list-table::
   :header-rows: 1

   * - Cell
     - Narrowest section
     - Limit
   * - ``sg13g2_IOPadVdd``
     - 55.0 um of TopMetal2
     - 880 mA
   * - ``sg13g2_IOPadVss``
     - 55.4 um of Metal2
     - 110 mA

A pad's current is the sum of the currents in all pieces that leave its bond
pad. The limits are set in ``mk/power.mk``. The GDS measurement was made once
and is not repeated by make.

Results on the routed snapshot
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
     - Chip
     - Limit
   * - Power
     - 16.56 mW
     - 73.85 mW with pads
     - 140.10 mW
     - 130 mW planned
   * - VDD drop
     - 0.140%
     - 1.130%
     - 1.270%
     - 1.0 / 2.0 / 3.0%
   * - VSS drop
     - 0.134%
     - 0.845%
     - 0.979%
     - 1.0 / 2.0 / 3.0%
   * - Worst layer (fraction of limit)
     - 0.039 (Metal5, VDD)
     - 0.280 (Metal5, VDD)
     -
     - 1.0
   * - Worst pad (fraction of limit)
     -
     - 0.405 (``u_pad_vss_e``, 44.5 mA)
     -
     - 1.0

The chip draws 135.2 mW from VDD, which is 102.4 mA. The nine SRAMs take
105.2 mW of it and the pads draw another 4.9 mW from their own supply. The
top's worst drop is at a clock buffer near the middle of the core, furthest
from all four pads. With the Liberty power of the SRAMs (111.4 mW in all), the top
dropped 0.97% on VDD and the chip 1.11%.

.. list-table:: Worst fraction of the DC limit by layer at the top
   :header-rows: 1

   * - Layer
     - VDD
     - VSS
   * - Metal1
     - 0.024
     - 0.041
   * - Metal2 to Metal4
     - 0.014
     - 0.024
   * - Metal5
     - 0.280
     - 0.128
   * - TopMetal1
     - 0.248
     - 0.159
   * - TopMetal2
     - 0.147
     - 0.074
   * - Via1 to Via4
     - 0.020
     - 0.017
   * - TopVia1
     - 0.068
     - 0.033
   * - TopVia2
     - 0.109
     - 0.046

.. list-table:: Current per supply pad
   :header-rows: 1

   * - Pad
     - VDD
     - VSS
   * - West
     - 42.3 mA
     - 39.9 mA
   * - South
     - 11.7 mA
     - 12.5 mA
   * - North
     - 6.6 mA
     - 5.5 mA
   * - East
     - 41.8 mA
     - 44.5 mA

In the lane the TopMetal1 ports are the sources, so TopMetal1 carries no
current there. Its worst layer is Metal5 at 0.039 of the limit.

Bad inputs
----------

The check failed on each of these inputs:

- a top limits file with ``ir_drop_pct`` at a tenth (0.2%), on the drop of
  both nets and on the chip's VDD sum,
- each net fed at the west pads alone (``SOURCE_PADS``), on a VDD drop of
  2.25% at the top, with the west VSS pad at 102.4 mA, 0.93 of its limit,
- a technology LEF with every ``DCCURRENTDENSITY`` at a tenth and pad limits
  at a tenth, on Metal5, TopMetal1, TopMetal2 and TopVia2 of VDD, Metal5 and
  TopMetal1 of VSS, and three VSS pads.

Limits of the check
-------------------

- A lane is fed along the whole of its TopMetal1 ports, and the chip sees the
  lane only at its pins, so the resistance of those straps between the chip's
  TopVia2 and the lane's own grid is counted at neither level.
- The activity comes from a run without cell delays, so glitch power is left
  out.
- The window is found on the RTL. The netlist's ``status`` pad rose one cycle
  before the window's end in the run on the snapshot, but the check does not
  test this.
- The lane's four activities were equal, since every lane runs the same March
  C- sequence.
- The SRAM bound charges a read and a write in every cycle, which no March C-
  cycle does, so the SRAM figures are an upper estimate.
