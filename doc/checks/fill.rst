Fill and density
================

The kit sets density limits on every layer that is filled: Activ, GatPoly,
Metal1 to Metal5, TopMetal1 and TopMetal2. They hold over the whole die and,
for Activ and Metal1 to Metal5, over every window of 800 x 800 um in steps of
400 um. The drawn chip is far from them in places. Metal2 covers 17.5% of the
die against a global minimum of 35%, and the windows over the standard-cell
spine and the SRAM column carry 15% to 23% of Metal2 to Metal5 against 25%.
``flow/top/fill.py`` adds filler shapes to the merged chip GDS to close that
gap, and ``make fill-check`` checks the result.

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

The check
---------

``scripts/check_fill.py`` reads the merged and the filled GDS and exits
non-zero if any of these fails:

- The filled GDS holds every cell of the merged one with the same shapes and
  instances. The top cell gains only the seal ring and cells of filler
  shapes, and every fill instance lies on the 5 nm grid.
- The kit's density deck runs as in sign-off and reports no marker.
- The main deck's filler tables (Activ, GatPoly, MetalN, TopMetal1 and
  TopMetal2 filler) report no marker. These hold the fill to its spacing from
  the drawn shapes of every cell on the chip.
- The filler shapes of each layer keep the kit's extra rules among
  themselves: least width, least spacing and largest width, for example
  0.7 um, 0.8 um and 5 um on GatPoly and 5 um, 3 um and 10 um on the top
  metals.

It also measures the global density and the lowest and highest window of each
layer on the deck's window grid, since the deck names only failing windows.
The extra rules between fill and the TRANS layer or PWell:block, and the main
deck's grid and angle tables, are left to sign-off, since the decks take over
half an hour on the whole chip. The report is ``build/fill/chip/report.txt``, and
the whole check takes about 20 minutes.

Results
-------

On the routed chip of the current flow the fill added these areas, and the
check passed:

.. list-table::
   :header-rows: 1

   * - Layer
     - Limits (global, window)
     - Before: global, lowest window
     - After: global, lowest, highest window
   * - Activ
     - 35-55%, 25-65%
     - 37.1%, 31.7%
     - 37.2%, 31.8%, 40.4%
   * - GatPoly
     - 15% min
     - 16.4%
     - 16.9%
   * - Metal1
     - 35-60%, 25-75%
     - 40.8%, 28.2%
     - 41.5%, 29.7%, 47.9%
   * - Metal2
     - 35-60%, 25-75%
     - 35.7%, 18.8%
     - 38.0%, 27.8%, 44.7%
   * - Metal3
     - 35-60%, 25-75%
     - 49.7%, 22.9%
     - 49.0%, 29.6%, 57.8%
   * - Metal4
     - 35-60%, 25-75%
     - 49.8%, 22.1%
     - 53.0%, 35.1%, 61.7%
   * - Metal5
     - 35-60%, 25-75%
     - 46.6%, 22.8%
     - 53.8%, 40.1%, 60.6%
   * - TopMetal1
     - 25-70%
     - 33.6%
     - 49.3%
   * - TopMetal2
     - 25-70%
     - 28.4%
     - 44.5%

"Before" is the chip GDS with the earlier fill, which kept Metal2 to Metal5
off the rows and the blocks and placed Activ, GatPoly and metal fill in the
I/O filler cells and under the bond pads. The check was seen to fail on a
filled GDS with its Metal2 fill taken out, one Metal3 filler square 0.2 um
from a wire, a drawn Metal2 box added and one Metal4 fill tile moved by 1 nm
(``tests/fill/bad_fill.py``). The part on fill against fill was seen to fail
on a first version of the present fill, in which 1,868 GatPoly fill pairs
were 0.65 um apart, the same count that sign-off's extra rules reported.
