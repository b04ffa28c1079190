Pads and bonding
================

The chip is bonded into a QFN-72. Its pad ring has exactly one pad for each package pin, 18 on each
side: 14 signal pads, one core supply pair (``VDD``, ``VSS``) and one I/O supply pair (``IOVDD``,
``IOVSS``). Every pad has its own 70 um bond pad on the outer edge of its I/O cell, and one bond wire
joins it to the pin on the same side of the package.

Pin numbering
-------------

Seen from the top, pin 1 is the first pin of the left side at its top end, next to the pin 1 mark,
and the pins are counted counter-clockwise. The die is placed with its north edge towards the top of
the package, so the pins run as follows:

- pins 1 to 18 on the west side, from north to south;
- pins 19 to 36 on the south side, from west to east;
- pins 37 to 54 on the east side, from south to north;
- pins 55 to 72 on the north side, from east to west.

Pad list
--------

The table lists every pad by package pin. Corner cells and I/O fillers are not pins and are left
out. Signal pads swing at the I/O supply and take their core side from the core rails, so their
supply is given as I/O. Every input uses ``sg13g2_IOPadIn`` and every output ``sg13g2_IOPadOut16mA``,
since each output drives a 10 pF board load. Bond pad centres are in um from the centre of the die,
x to the east and y to the north, seen from the top.

.. include:: pads_table.rst

Each supply pair takes two adjacent pins. The core pair sits near the middle of the east and north
sides, next to ``clk`` on the north side. On the west and south sides front ends A and B each take 14
pads in one group, so both pairs sit at the north end of the west side and the east end of the south
side.

Bonding diagram
---------------

The package drawing is not yet fixed. We assume the usual QFN-72 outline, a 10 x 10 mm body with 18
pins a side at 0.5 mm and leads 0.4 mm long and 0.25 mm wide, with the die at the centre of the body
and each wire landing on the middle of its lead. The assembly house must confirm these figures
against its own drawing. Wire lengths are taken in plan view, from bond pad centre to landing point,
without the loop height.

.. image:: bonding_diagram.png
   :width: 100%

.. include:: pads_bonding.rst

The die is small for this body, so every wire is long and the longest ones, to the corner pins, come
close to 5 mm. Wires of that length sag and sweep when the package is moulded. The assembly house
must confirm them for its lead frame. A lead frame whose lead fingers reach further in towards the
die, or a smaller body, would shorten them.

Generation
----------

The table, the figures and the picture come from the routed chip alone, so they follow the layout:

- ``scripts/pad_list.tcl`` reads the routed DEF in OpenROAD. It takes every pad cell of class PAD
  INPUT, OUTPUT, INOUT or POWER, gives it the side of the nearest die edge, finds the bond pad that
  touches it and the port pin that lies on that bond pad, and checks that the pad, the bond pad and
  the port share one net. It numbers the pads as above and fails unless there are 18 on each side.
  It writes ``pads_table.rst`` and a CSV of the pads.
- ``scripts/bonding_diagram.py`` reads that CSV, places the package pins, measures the wires, and
  writes ``pads_bonding.rst`` and ``bonding_diagram.png``.

``make pads-doc`` writes all three into ``doc/``. ``make pad-list``, one of the layout checks, writes
them again from ``build/flow/top/final.def`` into ``build/pads/final`` and fails on any difference in
the two tables. The picture is not compared, because it is drawn from the same CSV. The check never
rebuilds the layout. ``make pad-list-fault`` exchanges the pads of ``sync`` and ``tx_gate`` (pad cell,
bond pad and port pin) in a copy of the DEF, and passes only when the comparison then fails on
exactly those two pins.
