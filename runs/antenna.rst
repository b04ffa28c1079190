Both levels: antennas in the strict reading
===========================================

Sign-off's ``antenna`` check passes at both levels, but it does not see a gate whose only protection
joins its net on a higher metal, and neither does the kit's antenna deck, which counts a gate as
protected once any diffusion joins its net, at whatever metal. The strict check of ``make
antenna-check`` counts a diode only from the layer where it joins (the layout checks, "Antennas in
the strict reading"). It ran on the GDS of the ``make signoff`` run from a clean checkout of commit
3a43cfd (``make_signoff.rst``), with the script of the commit that adds it; that commit changes no
input of the layout. Four threads.

Commands
--------

.. code-block:: text

   THREADS=4 python3 scripts/check_antenna.py build/flow/lane/final.gds cvl_lane build/antenna/cvl_lane
   THREADS=4 python3 scripts/check_antenna.py build/flow/top/final.gds turkana_cvl build/antenna/turkana_cvl

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - GDS
     - Markers
     - Gates over 200 (metals) or 20 (vias)
     - Run time
     - Verdict
   * - ``cvl_lane``
     - routed lane
     - none
     - 0
     - 2 min 24 s
     - PASS
   * - ``turkana_cvl``
     - filled chip with the four lanes, SRAMs, pads and seal ring
     - none
     - 0
     - 83 min 20 s
     - PASS

.. code-block:: text

   Strict antenna check of .../build/flow/top/final.gds (turkana_cvl)
   limits: metals 200 (Ant.b), vias 20 (Ant.d); allowance 1.10 times

   markers by rule:
     none

   gates over a limit: 0
     within the allowance: 0, beyond it: 0

   PASS

No gate needed the allowance. The diodes that the chip's route stage puts beside every lane input pin
and every gate that a lane drives, and the router's own repair at a margin of 10%, leave every gate
under the kit's limits with its diodes counted only from where they join.

Bad inputs
----------

``make antenna-cases`` draws five single-gate layouts and runs the check on each. In the work tree
at the same commit:

.. code-block:: text

   ratio_120: passed, as it should
   ratio_210: passed, as it should
   diode_metal1: passed, as it should
   ratio_1000: failed, as it should
   diode_metal2: failed, as it should

``ratio_1000`` failed with ``Ant.b ratio 999.9 up to Metal1``, and ``diode_metal2`` failed the same
way, while the kit's deck, run unchanged on ``diode_metal2``, reported no marker. A missing GDS ended
the check with a failure (the deck's exit code 1). ``make antenna-cases`` runs in CI.
