Lane: first floorplan and global placement
==========================================

The lane was taken from its synthesized netlist through floorplan, scan swap,
global placement, scan stitching and design-rule repair, then timed at the slow
corner in func and mbist and proved equal to its RTL.

Power grid channels
-------------------

The first grid put the Metal5 straps (2.2 um at 37.8 um) on top of every tenth
Metal1 rail. The grid generator then stopped, unable to repair the channels it
had left on Metal1 for VDD, the first from (4.8, 14.9) to (795.36, 30.46) um.

A Metal5 strap of one net over a rail blocks the via stacks from the rails to
the TopMetal1 straps, so whole bands of rails stayed unjoined. With the straps
centred on a row (offset 9.45 um) the stacks pass between them and the grid
closed. Joining Metal1 to Metal5 directly was dropped, since no rail lies under
a strap any more.

Bank on the track grid
----------------------

Placed at x = 8.1 um, only 11 of 346 bank pins met a Metal2 track, as the macro placer warned.
Nearly all pins of the 512x64 macro sit on a multiple of 0.48 um from its
origin, so the bank is now placed exactly at (7.68, 162.54), a whole number of
Metal2 pitches and rows, and the warning is gone.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 3,556 (946 flops)
   * - Cell area after synthesis
     - 71,239 um2
   * - Lane utilization (cells and bank over the lane core)
     - 79.6%
   * - Buffers added by repair
     - 519 (after 158 removed before placement)
   * - Final overflow of global placement
     - 0.0998
   * - Scan chain
     - 946 flops
   * - Worst setup slack, func and mbist (slow corner, 5% OCV, ideal clock)
     - +0.67 ns, at ``bank_din[28]``
   * - Worst hold slack before the clock tree
     - -0.68 ns (func), -0.53 ns (mbist)
   * - Equivalence of the placed netlist with the RTL
     - proved, ``scan_en`` held at 0, ``scan_out`` off

The utilization is above the plan's 70% because the lane came out at 3,600
cells against its estimate of 2,500. The outline was kept at 800 x 360 um,
since the logic rows still place at a final overflow under 0.1. Hold is not
judged before the clock tree.

Equivalence
-----------

The first proof of the placed netlist failed on 130 points at ``rd_data``.
The synthesized netlist failed the same way, so the layout steps were not the
cause: the lane's RTL had changed after the netlist was built. With the netlist
rebuilt from the current RTL both proved equal. The reference holds one x
(``x Const in cvl_lane`` in its findings), so the check runs with the golden's
x free to take any value.
