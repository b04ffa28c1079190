Chip: fill for the kit's density rules
======================================

The last whole sign-off of the chip failed only on density: M2Fil.h in 6
windows, M3Fil.h in 3, M4Fil.h in 2 and M5Fil.h in 10. The fill kept Metal2 to
Metal5 off the rows and the blocks and placed 4.4 um squares 1 um clear of
drawn metal, which seldom fit between routes. The failing windows lay over
the standard-cell spine, the SRAM column and the lanes.

Cause and fix
-------------

Measured on the routed chip without fill, Metal2 covers 17.5% of the die and
Activ 31.9%, GatPoly 11.5%, Metal1 29.7% and Metal3 to Metal5 about 35%. The
earlier fill reached the global minimum of 35% on Metal2 only through the I/O
filler cells and the bond pads, and reached GatPoly's 15% the same way. Fill
may not go into pad cells, so the new fill had to find that area elsewhere.

- Metal2 to Metal5 are now filled over the rows and the lanes, 0.6 um from
  every drawn shape, in passes from squares down to 1 um bars.
- Metal1 and Metal2 take 4.4 um squares on a 5 um pitch to pass 35% over the
  die. Metal3 to Metal5 take 3 um squares on a 4.2 um pitch, since the same
  dense squares there would pass the global maximum of 60%.
- Activ and GatPoly fill the bands beside the pad ring and the channels
  between blocks with larger blocks 0.5 um apart, which lifts both above
  their global minimum by about 2%.
- TopMetal1 and TopMetal2 get 6 um squares, which lift them from 34% and 28%
  to 49% and 45%.
- No fill enters a pad, bond pad, corner or I/O filler cell.

Command and result
------------------

The fill ran on the snapshot's merged GDS and seal ring, and the check on its
output::

   klayout -zz -r flow/top/fill.py -rd in_gds=build/snap1/top/merged.gds \
     -rd seal_gds=build/snap1/top/sealring.gds -rd top_name=turkana_cvl \
     -rd out_gds=build/fill/snap1/final.gds
   python3 scripts/check_fill.py build/snap1/top/merged.gds build/fill/snap1/final.gds \
     turkana_cvl build/fill/check

The fill took 1 min 58 s on four threads (under 3 min of processor time), and
an earlier version gave the same GDS on two runs. It placed 0.99 million tiles.

.. code-block:: text

   fill: layer 10, 1.438 mm2, 20.5% of the die
   fill: layer 30, 0.959 mm2, 13.7% of the die
   fill: layer 50, 1.271 mm2, 18.1% of the die
   fill: layer 67, 1.388 mm2, 19.8% of the die
   Added shapes: 26 fill cells, nothing else
   Fill against fill: no marker
   density: 0 markers
   fill_rules: 0 markers
   fill check: pass

.. list-table::
   :header-rows: 1

   * - Layer
     - Before: global, lowest window
     - After: global, lowest window
   * - Activ
     - 37.1%, 31.7%
     - 37.2%, 31.8%
   * - GatPoly
     - 16.4%
     - 16.9%
   * - Metal1
     - 40.8%, 28.2%
     - 41.5%, 29.7%
   * - Metal2
     - 35.7%, 18.8%
     - 38.0%, 27.8%
   * - Metal3
     - 49.7%, 22.9%
     - 49.0%, 29.6%
   * - Metal4
     - 49.8%, 22.1%
     - 53.0%, 35.1%
   * - Metal5
     - 46.6%, 22.8%
     - 53.8%, 40.1%
   * - TopMetal1
     - 33.6%
     - 49.3%
   * - TopMetal2
     - 28.4%
     - 44.5%

The highest windows after fill are 61.7% on Metal4 and 40.4% on Activ,
against 75% and 65%.

Bad input
---------

``tests/fill/bad_fill.py`` took a filled GDS, removed its Metal2 fill,
placed a Metal3 filler square 0.2 um from a wire, added a drawn Metal2 box
and moved one Metal4 fill tile by 1 nm. The check, before its part on fill
against fill was added, failed on all three of its parts:

.. code-block:: text

   Added shapes: 22 fill cells, turkana_cvl has other shapes; 1 fill instances off the 5 nm grid
   density: 42 markers
     M2.j: 1
     M2Fil.h: 41
   fill_rules: 1 markers
     M3Fil.c: 1
   fill check: fail (added shapes, density, fill_rules)

Sign-off
--------

The first version of this fill went through sign-off's drc alone, with the
snapshot's files and the filled GDS in a flow folder of their own::

   signoff run signoff/turkana_cvl.toml --only drc --out build/fill/so_drc -D flow=build/fill/flow

It ran for 57 minutes. Density passed, and so did every main-deck rule on the
fill. Two rules failed:

.. code-block:: text

   fail rule/GFil.c: 1868 of 'Min. GatPoly:filler space = 0.80' at (1404.00, 134.23) in turkana_cvl, ...
   fail rule/metal1_pin_Offgrid: 4096 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid ...' at (2372.33, 1908.48) in turkana_cvl, ...
   fail pending/rule/M2Fil.h: nothing fails under the pending row turkana_cvl:drc:rule/M2Fil.h: remove the row

The GatPoly block of the first pass lay 0.2 um inside its footprint, so a
GatPoly bar of the next pass could come 0.65 um from it. The block now keeps
0.4 um, and the check holds filler against filler with the kit's extra width
and spacing values. On the first version that part found the same 1,868
pairs, and on the present fill none. Sign-off has not yet run on the present
fill.

The off-grid Metal1 pins are not fill. One pin shape of the kit's SRAM cell
``RM_IHPSG13_1P_BLDRV`` is off the 5 nm grid in the kit's GDS. Sign-off does
not count markers inside the SRAMs that the chip places, but the lanes' SRAMs
sit one level lower, inside the lane, and their markers count at the chip.

The lane
--------

The lane's GDS is unchanged, and the check holds its cell in the chip GDS to
the merged one. On its own the lane is below the global minimum on Activ and
Metal1 to TopMetal2 (Metal2 24.2%, Metal5 20.4%, TopMetal2 0%), but density
is judged on the chip only, and the chip's fill covers the lanes from the top
cell.

Unchecked
---------

The check leaves out the extra rules between fill and TRANS or PWell:block
(neither layer is drawn on the chip) and the main deck's grid and angle
tables, which sign-off runs.
