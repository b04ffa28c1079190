Release 1.1
===========

Release 1.1 is commit a46b5dd (tag ``v1.1``). It changes three things against release 1.0: the lane's
slow and fast Liberty views are written from its extraction scaled to their corner
(``runs/lane_views.rst``), every SRAM clock tap is taken from its own clock's tree
(``runs/sram_clock_tap.rst``), and the testbench's host stops ``hin_clk`` while the bench waits
(``runs/bench_time.rst``). The chip's flow reads the new lane views, so the chip's clock tree, repairs
and routing are new; the lane's layout is unchanged byte for byte.

It was built and judged once from a fresh clone of that commit in a folder beside the project, so that
the lock check reaches the locked limits, with an empty build folder, an empty home folder and only the
kit and tool paths in the environment. The commands are given from the folder that holds the project's
checkout (``turkana-cvl`` here), and the build folder can be any empty scratch folder:

.. code-block:: text

   git clone turkana-cvl turkana-cvl-1.1 && cd turkana-cvl-1.1 && git checkout a46b5dd
   mkdir -p ../scratch/turkana-cvl-1.1 && ln -s ../scratch/turkana-cvl-1.1 build
   env -i PATH="$PATH" PDK_ROOT="$PDK_ROOT" PDK="$PDK" FLOW_HOME="$FLOW_HOME" \
     PYTHON_EXE="$PYTHON_EXE" HOME="$(mktemp -d)" sh -c 'make chip; make lane'
   then, side by side in the same environment: make signoff followed by make views, and
   make release-signoff once the lane's sign-off run had ended

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make chip``, ``make lane``
     - both levels to GDS, exit 0
     - 3 min
   * - sign-off of ``cvl_lane``
     - SIGNOFF PASS, 29 checks
     - 2 min
   * - sign-off of ``turkana_cvl``
     - SIGNOFF PASS, 31 checks, with the die area goal (7,055,285 um2 against 7,056,000) and every
       figure within 2% of ``runs/signoff.csv``
     - 32 min
   * - release bars of ``cvl_lane``
     - SIGNOFF PASS, 29 checks
     - 2 min
   * - release bars of ``turkana_cvl``
     - SIGNOFF PASS, 31 checks; the kit's extra rules are left out at a release of this size
     - 26 min
   * - layout checks, three at a time beside the sign-off runs
     - every check passed and every bad input failed: strict antennas (0 markers at both levels),
       flat timing, clocks and utilization, netlist checks, netlist simulations and their faults,
       pad list and its fault, full-load grid
     - 49 min, the chip's strict antenna check the longest
   * - ``make views``
     - every view and the manifest, exit 0; the manifest was written again after the clone's two
       redrawn pictures were restored (see below)
     - under 1 min
   * - ``make signoff`` as a whole
     - exit 0, with the verdict lines of both levels
     - 51 min

.. code-block:: text

   SIGNOFF PASS cvl_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS turkana_cvl: 31 passed; not applicable: frozen, rebuilt, faults
   figures: bench_instant_cycles=524 bench_fit_cycles=15446 bench_bist_cycles=5152 synth_cells=31049
     die_area_um2=7.0553e+06 core_area_um2=3.6621e+06 cell_area_um2=7.1676e+05 wire_length_um=2.9801e+06
     power_mw=41.452 period_ns=8.68 setup_slack_ns=0.55218 hold_slack_ns=0.073472 timed_endpoints=52792
   PASS  bench        14 of 14 items passed       (the eight runs took 37.3 s; 38.1 s in the release run)
   PASS  mutants      2 of 2 items passed         (26 of 30 and 18 of 20 caught; the lane 29 of 30 and 18 of 20)
   PASS  goals        4 of 4 items passed
   PASS  record       19 of 19 items passed
   PASS  levels       1 of 1 items passed

The chip's layout is the one that the clean checkout of 88dbbdf built, byte for byte (``final.def``,
``final.v`` and ``final.gds`` of both levels compared equal with ``cmp``; sign-off's extractions differ
only in their date line), and the recorded figures of ``runs/signoff.csv`` were taken by sign-off's
recording run on that layout. The lane's ``final.def`` is the one of release 1.0.

Timing and power of the chip, by sign-off:

.. code-block:: text

   mode   corner   setup (ns)   hold (ns)
   func   slow       +0.552      +0.166     setup: u_operand lane 1 operand select
   func   typ        +1.199      +0.125
   func   fast       +1.468      +0.073     hold: scratch SRAM data input A_DIN[0]
   shift  slow       +1.088      +0.166     setup: hout_data[7] in scan shift
   shift  typ        +4.077      +0.125
   shift  fast       +5.594      +0.073
   mbist  slow       +0.552      +0.166
   mbist  typ        +1.199      +0.125
   mbist  fast       +1.468      +0.092
   power on the workload 41.45 mW (typical), static drop 0.396% VDD and 0.201% VSS at the top

Final netlist simulations
-------------------------

The routed chip netlist with the four routed lane netlists, as ``make signoff`` ran them:

.. code-block:: text

   NETLIST SCAN PASS: 8 chains, 9499 flops, longest 1188, 10944 shift clocks
   NETLIST BIST PASS: 13 runs, 5150 to 5152 cycles from the start to the status pad
   run from reset, u_lane1 forced to fail: BIST_RESULT 0x020
   run from reset, u_lane1 forced to fail: status pad for STATUS_SEL 0 to 15: 0111110111000000
   run from reset, g_buffer[0] forced to fail: BIST_RESULT 0x001
   run from reset, g_buffer[0] forced to fail: status pad for STATUS_SEL 0 to 15: 0011111111000000
   NETLIST RESET_X PASS: outputs known in 4000 cycles after reset, 6519 control flops known

Other layout figures of the run: flat setup +0.489 ns (slow) and hold +0.063 ns (fast, scratch SRAM's
data input), flat utilization 55.9% as synthesized and 64.1% as built, full-load power 141.81 mW with
a ``VDD`` drop of 1.170% (1.295% with the lane's own) and 0.848% on ``VSS`` (0.989%), the worst supply
pad at 0.43 of its rating, no strict antenna marker at either level, the pad list equal to ``doc/pads.rst``.

``make pictures`` was run in the clone after the chip was built, to draw the release layout for
``runs/``, and ``make views`` then wrote ``tree modified`` for the two redrawn pictures into its
manifest. The pictures were restored from the commit and the manifest written again (``tree clean``);
no view depends on them.

What was not met or not run
---------------------------

- The bench's eight runs took 37.3 s and 38.1 s in the two chip runs, under sign-off's 40 s, on a
  machine that was running both chip runs and the layout checks at once. The margin is small: the
  same bench took 43.9 s in the release run of 88dbbdf, before the host clock stopped in waits, and
  about 2.5 times as long on the machine of the runs before (``runs/bench_time.rst``).
- The release bars leave out the kit's extra DRC rules on a design of over 10,000 cells. The sign-off
  run of the same GDS ran them and passed.
- No ``[[fault]]`` of the project's own is listed, so the faults check reads N/A at both levels.
- The pin timing session reads 9 to 84 ps less output margin than sign-off on this layout (it agreed
  within 9 ps on release 1.0's). Found after the run: its timer takes the upper end of the load pins'
  Liberty capacitance ranges, where sign-off takes the rise and fall capacitance; on ``hout_data[3]``
  the ``sg13g2_inv_4`` behind the register reads 0.0121 pF against 0.0108 pF (``doc/integration.rst``).
- CI on commit a46b5dd: 7 passed, 0 failed, in 6 minutes, in another fresh clone with an empty home folder.
