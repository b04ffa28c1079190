Runs
====

Each row is one run of the flow that decided something. Slack is at the slow
corner with 5% OCV and 0.26 ns setup uncertainty, with ideal clocks and
placement parasitics until the clock tree and routing stages exist. Hold before
the clock tree is shown but not judged. Area is the synthesized cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - `Lane: first floorplan and global placement <lane_first_placement.rst>`_
     - lane global placement
     - 0.00 (+0.67)
     - 0.00
     - -0.68
     - 0.0998
     - not routed
     - 71,239
   * - `First synthesis: size and LANES <first_synthesis.rst>`_
     - synthesis
     - -0.25 (estimate)
     -
     -
     -
     -
     - 499,087 top, 71,239 lane
   * - `Chip: first floorplan and global placement <top_first_placement.rst>`_
     - chip global placement
     - -3.62 (``clk`` +0.52)
     - -30.84
     - -0.69
     - 0.0991
     - not routed
     - 499,087
   * - `Lane: clock tree, routing and first whole sign-off <lane_first_signoff.rst>`_
     - lane routed, sign-off OPEN
     - +0.92 (sign-off)
     - 0.00
     - +0.107 (fast)
     - 0
     - 0
     - 71,239
   * - `Chip: clock tree, routing and first whole sign-off <top_first_backend.rst>`_
     - chip routed, sign-off FAIL
     - +0.04
     - 0.00
     - +0.09
     - none
     - 0 (router), 21 density windows
     - 499,087
   * - `Chip: second pass to a whole sign-off <top_second_backend.rst>`_
     - chip routed, every sign-off check passes
     - +0.632 (sign-off)
     - 0.00
     - +0.061 (fast)
     - none
     - 0
     - 512,653
   * - `Lane: its own bench and mutants <lane_mutants.rst>`_
     - lane SIGNOFF PASS
     - +1.148 (sign-off)
     - 0.00
     - +0.099 (fast)
     - none
     - 0
     - 71,239
   * - `Chip mutants after the reset bypass change <chipmut.rst>`_
     - bench only
     -
     -
     -
     -
     -
     -
   * - `Flat timing, clock insertion and utilization <flat_timing.rst>`_
     - check of the routed layouts
     - +0.373 (flat)
     - 0.00
     - +0.028 (flat, fast)
     -
     -
     -
   * - `Test logic at the macros and scan chains <netlist_checks.rst>`_
     - check of the routed netlists
     -
     -
     -
     -
     -
     -
   * - `Simulations of the routed netlist <netsim.rst>`_
     - check of the routed netlists
     -
     -
     -
     -
     -
     -
   * - `Full-load power grid <power_grid.rst>`_
     - check of the routed layouts
     -
     -
     -
     -
     -
     -
   * - `Metal fill <fill.rst>`_
     - check of the chip GDS
     -
     -
     -
     -
     - 0 density markers
     -
   * - `make signoff from a clean checkout <make_signoff.rst>`_
     - both levels rebuilt and signed off; at release 2.1, memory of every job and a budget of 40 GiB
       (peak 29.0 GiB, 67.5 min), and CI on the idle machine (14.4 min, 3.3 GiB)
     -
     -
     -
     -
     -
     -
   * - `Testbench run time <bench_time.rst>`_
     - testbench only
     -
     -
     -
     -
     -
     -
   * - `Release 1.0 <release_1_0.rst>`_
     - both levels rebuilt, signed off and released
     - +0.632
     - 0.00
     - +0.061
     -
     - 0
     -
   * - `Antennas in the strict reading <antenna.rst>`_
     - check of both GDS
     -
     -
     -
     -
     - 0 antenna markers
     -
   * - `Checks on bad inputs <floorplan_check_fault.rst>`_
     - check only
     -
     -
     -
     -
     -
     -
   * - `Spare cell checks <spare_checks.rst>`_
     - checks on a test layout with spare islands, routed
     -
     -
     -
     -
     -
     -
   * - `Lane views at their corners <lane_views.rst>`_
     - lane views rebuilt, chip rebuilt and signed off, ``record`` failed on the moved wire length
     - +0.552
     - 0.00
     - +0.073
     -
     - 0
     -
   * - `SRAM clock taps <sram_clock_tap.rst>`_
     - chip sign-off failed ``equiv`` and ``rtl`` on a tap from a gated tree, then passed after the fix
     -
     -
     -
     -
     -
     -
   * - `Release 1.1 <release_1_1.rst>`_
     - both levels rebuilt, signed off and released
     - +0.552
     - 0.00
     - +0.073
     -
     - 0
     -
   * - `ECO 1 <eco1.rst>`_
     - release 1.1's routed chip patched, placed, repaired and routed again; ECO signed off
     - +0.551
     - 0.00
     - +0.073
     -
     - 0
     -
   * - `Release 1.2 <release_1_2.rst>`_
     - lane, release 1.1 and ECO 1 rebuilt and signed off, ECO released
     - +0.551
     - 0.00
     - +0.073
     -
     - 0
     -
   * - `Spare cells: remap of ECO 1 and sizing <spares.rst>`_
     - synthesis with the spare types alone; islands predicted on the first placement with spares
     - -1.79 (ideal clocks, before repair)
     - -108.07
     -
     -
     - not routed
     -
   * - `SRAM clock taps <sram_clock_tap.rst>`_, lead and hold
     - chip rebuilt with the SRAM taps aimed at their own arrival, slack and clocks of sign-off
     - +0.324
     - 0.00
     - +0.093
     -
     -
     -
   * - Spare islands and the slew limit (working build)
     - first layouts with spares; sign-off's operand paths at -1.11 ns and slew over 2.5 ns until the
       chip's repairs held every net to 1 ns
     - +0.595 after
     - 0.00
     - +0.063
     -
     - 0
     -
   * - `Release 2.0 <release_2_0.rst>`_
     - ECO 1 in the RTL, spares at both levels, SRAM taps by arrival; both levels rebuilt and signed off
     - +0.662
     - 0.00
     - +0.076
     -
     - 0
     - 798,080 (both levels, flat)
   * - `Strict antenna check on several cores <antenna_threads.rst>`_
     - check of both GDS, one process per layer: the chip's check in 17 min instead of 62
     -
     -
     -
     -
     - 0 antenna markers
     -
   * - `ECO 2: bottom-lost alarm in metal alone <eco2.rst>`_
     - metal-only change on release 2.0's spares: 92 spares, 173 nets routed again, 8 masks
     - +0.662
     - 0.00
     - +0.075
     -
     - 0
     - 0 added (spares)
   * - `Release 2.1 <release_2_1.rst>`_
     - release 2.0 and ECO 2 signed off (6c79869), the same layout as the first build of dfc55f1, which was SIGNOFF OPEN on the frozen check's Metal1 item
     - +0.662
     - 0.00
     - +0.075
     -
     - 0
     - 798,080 (both levels, flat, as 2.0)
   * - `Release 3.0 <release_3_0.rst>`_
     - new layout of release 2.0's die with ECO 2 and three mends in the RTL, both levels signed off (8bc37d5)
     - +0.665
     - 0.00
     - +0.059
     -
     - 0
     - 799,708 (both levels, flat)

The pictures ``cvl_lane_placed.png`` and ``turkana_cvl_placed.png`` show the
placed lane and chip, and ``cvl_lane_routed.png`` and ``turkana_cvl_routed.png``
the routed lane and chip, as ``make pictures`` drew them from the layout that commit 8bc37d5 (release
3.0) builds. ``turkana_cvl_spares.png`` and ``cvl_lane_spares.png`` map the
spare islands of those layouts (``make spare-pictures``). ``turkana_cvl_eco2_spares.png`` shows the
spares that ECO 2 used, in red, on release 2.0's islands, from the layout that commit 6c79869 builds.
``turkana_cvl_eco1_routed.png`` shows the routed chip of ECO 1, as ``make
eco-pictures`` drew it from the layout that commit 6b4990a builds.
