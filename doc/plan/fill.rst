Fill and density
================

The kit sets density limits on every layer that is filled: Activ, GatPoly,
Metal1 to Metal5, TopMetal1 and TopMetal2. They hold over the whole die and,
for Activ and Metal1 to Metal5, over every window of 800 x 800 um in steps of
400 um. The drawn chip is far from them in places. Metal2 covers 17.5% of the
die against a global minimum of 35%, and the windows over the standard-cell
spine and the SRAM column carry 15% to 23% of Metal2 to Metal5 against 25%.
``flow/top/fill.py`` adds filler shapes to the merged chip GDS to close that
gap. Sign-off judges the result with the kit's density deck and its filler
rules.

The fill
--------

The fill script reads the merged GDS, places the seal ring and adds filler
shapes (datatype 22) in cells of their own in the top cell, so that the GDS
still matches the routed database. It runs in about two minutes on four
threads and gives the same GDS on every run.

Fill stays 2 um inside the seal ring and never enters a pad, bond pad, corner
or I/O filler cell. Elsewhere each layer has its own room:

.. list-table::
   :header-rows: 1

   * - Layers
     - Where
     - Shapes
   * - Activ, GatPoly
     - off every cell by 1.2 um, so in the bands beside the pad ring and the
       channels between blocks
     - an Activ block and a GatPoly block in one tile, then GatPoly bars and
       Activ squares
   * - Metal1
     - off the rows, SRAMs and lanes by 0.6 um
     - 4.4 um squares on a 5 um pitch, then 1 um bars and squares
   * - Metal2
     - everywhere but the SRAMs, 0.6 um from drawn Metal2
     - as Metal1
   * - Metal3, Metal4
     - as Metal2
     - 3 um squares on a 4.2 um pitch, then 1 um bars and squares
   * - Metal5
     - over the SRAMs too
     - as Metal3
   * - TopMetal1, TopMetal2
     - 3.6 um from drawn metal
     - 6 um squares, 3.2 um apart

Filling between the routes over the logic and inside the lanes is what lifts
the low windows, so Metal2 to Metal5 go over the rows and the lanes and keep
their clearance from every shape there, the cells' own included. The SRAMs
route Metal1 to Metal4 inside, and no fill is put among those wires.

The metal patterns differ by layer because the limits pull both ways. Metal1
and Metal2 need dense squares to pass the global minimum of 35%, while
Metal3 to Metal5 are drawn at about 35% already and would pass the global
maximum of 60% with the same squares. Activ and GatPoly share the little room
that no cell covers, and their patterns are set so that both clear their
global minimum by about 2%.

The lane's own GDS is left as it is. Sign-off does not judge density on the
lane, and the chip's fill covers the lanes' area from the top cell, so the
windows over the lanes pass with the lane unchanged.

Density report
--------------

Sign-off runs the kit's density deck, its filler tables and its extra rules
on the filled GDS, and holds the GDS to the routed database. The project
therefore keeps no check of its own on the fill. The deck names only the
windows that fail, so ``make fill-report`` measures the global density and
the lowest and highest window of each filled layer on the deck's window grid
(800 um windows in 400 um steps) and writes them to
``build/fill/top/density.txt``. It takes about three minutes and is not part
of ``make signoff``.

Results
-------

The fill added these areas. The figures after fill are those of
``make fill-report`` on the chip that the flow built at the commit which added
the report. The density deck passed on the same layout in sign-off. GatPoly has no window bar, and its lowest window
stands below its global minimum.

.. list-table::
   :header-rows: 1

   * - Layer
     - Limits (global, window)
     - Before: global, lowest window
     - After: global, lowest, highest window
   * - Activ
     - 35-55%, 25-65%
     - 37.1%, 31.7%
     - 37.1%, 32.2%, 40.7%
   * - GatPoly
     - 15% min
     - 16.4%
     - 17.0%, 13.8%, 25.3%
   * - Metal1
     - 35-60%, 25-75%
     - 40.8%, 28.2%
     - 41.7%, 30.0%, 48.4%
   * - Metal2
     - 35-60%, 25-75%
     - 35.7%, 18.8%
     - 38.2%, 28.5%, 44.9%
   * - Metal3
     - 35-60%, 25-75%
     - 49.7%, 22.9%
     - 49.2%, 30.5%, 57.6%
   * - Metal4
     - 35-60%, 25-75%
     - 49.8%, 22.1%
     - 53.2%, 36.0%, 62.1%
   * - Metal5
     - 35-60%, 25-75%
     - 46.6%, 22.8%
     - 54.1%, 40.9%, 61.1%
   * - TopMetal1
     - 25-70%
     - 33.6%
     - 49.2%, 32.9%, 55.9%
   * - TopMetal2
     - 25-70%
     - 28.4%
     - 44.5%, 38.7%, 47.8%

"Before" is the chip GDS with the earlier fill, which kept Metal2 to Metal5
off the rows and the blocks and placed Activ, GatPoly and metal fill in the
I/O filler cells and under the bond pads. A first version of the present fill
had 1,868 GatPoly fill pairs 0.65 um apart, which sign-off's extra rules
reported.
