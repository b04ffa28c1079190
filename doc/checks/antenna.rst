Antennas in the strict reading
==============================

The kit's antenna deck flags a net as protected at every metal once any
diffusion joins it, a diode or a driver's drain, even where only a higher
metal makes the join. While the lower metals are etched, such a gate has no
protection, and sign-off's antenna check does not see it either. Two places
on this chip are exposed to it:

- The lane's abstract carries no antenna values, so the router at the top
  does not see the gates behind a lane input or the drains behind a lane
  output. The chip flow puts an ``sg13g2_antennanp`` beside every lane input
  pin and every gate that a lane drives (the chip's route stage), but the
  deck does not show whether each diode joins low enough.
- Inside each level, a long route whose driver joins it only on an upper
  metal leaves the receiving gates without protection on the lower ones.

``make antenna-check`` runs the deck with that reading made strict, on the
lane's GDS and on the filled chip GDS, and exits non-zero on a miss.

The check
---------

``scripts/check_antenna.py`` writes a strict copy of the kit's deck into its
output folder at run time, with four edits, each of which must match the
kit's deck exactly once or the check stops. Together they make these
changes:

- the ratio of a gate on a layer counts as 0 only where a diode of more than
  0.16 um2 joins its net up to that layer;
- the deck's own diode flag is held at 0, so every gate is judged against the
  limits for a gate without a diode: 200 for the cumulative metal ratio
  (Ant.b) and 20 for the cumulative via ratio (Ant.d);
- the deck reads its layer tables and rule values from the kit's folder.

It then reads each marker's layer ratios from the report, sums them up to the
marker's layer, and keeps the worst ratio of each gate. A gate up to 1.1
times the limit passes and is listed; a gate beyond that fails, as does any
marker of a rule that the strict reading does not change (poly and contact
ratios, diode size and well), a deck that ends with an error, a missing
report or a marker whose ratios cannot be read. The report is
``build/antenna/cvl_lane/report.txt`` and ``build/antenna/top/report.txt`` for the chip.

The allowance of 1.1 applies only to this reading, which is stricter than
the kit's deck: that deck, unchanged, judges the same gates with every diode
on their nets counted. The check covers what sign-off does not measure; it is
no test of sign-off's own antenna check, which passes at both levels.

Bad inputs
----------

``make antenna-cases`` draws five single-gate layouts
(``tests/antenna/make_cases.py``), runs the check on each and fails unless
each ends as expected:

.. list-table::
   :header-rows: 1

   * - Case
     - Layout
     - Expected
   * - ``ratio_120``
     - Metal1 plate at 120 times the gate area, no diode
     - pass, no marker
   * - ``ratio_210``
     - the same at 210 times
     - pass, listed within the allowance
   * - ``ratio_1000``
     - the same at 1,000 times
     - fail
   * - ``diode_metal1``
     - 1,000 times, with a 1 um2 diode joined on Metal1
     - pass, no marker
   * - ``diode_metal2``
     - 1,000 times, with the diode joined only through Via1 and Metal2
     - fail; the kit's deck passes this case

A missing GDS fails the check too (the deck ends with an error).
