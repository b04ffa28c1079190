Release 1.0
===========

Release 1.0 is commit e402107 (tag ``v1.0``). It was built and judged once from a fresh clone of that
commit in a folder beside the project, so that the lock check reaches the locked limits, with an
empty build folder, an empty home folder and only the kit and tool paths in the environment. The
commands are given from the folder that holds the project's checkout (``turkana-cvl`` here), and the
build folder can be any empty scratch folder:

.. code-block:: text

   git clone turkana-cvl turkana-cvl-1.0 && cd turkana-cvl-1.0 && git checkout e402107
   mkdir -p ../scratch/turkana-cvl-1.0 && ln -s ../scratch/turkana-cvl-1.0 build
   env -i PATH="$PATH" PDK_ROOT="$PDK_ROOT" PDK="$PDK" FLOW_HOME="$FLOW_HOME" \
     PYTHON_EXE="$PYTHON_EXE" HOME="$(mktemp -d)" make lane chip
   then, side by side in the same environment: make signoff, make views, and make release-signoff
   once the lane's run had ended

The same commit passed CI in another fresh clone with an empty home folder: 7 passed, 0 failed, in
16 minutes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make lane chip``
     - both levels to GDS, exit 0
     - 9 min
   * - sign-off of ``cvl_lane``
     - SIGNOFF PASS, 29 checks
     - 6 min
   * - sign-off of ``turkana_cvl``
     - SIGNOFF PASS, 31 checks, with the die area goal (7,055,285 um2 against 7,056,000)
     - 71 min
   * - release bars of ``cvl_lane``
     - SIGNOFF PASS, 29 checks
     - 7 min
   * - release bars of ``turkana_cvl``
     - SIGNOFF PASS, 31 checks; the kit's extra rules are left out at a release of this size
     - 59 min
   * - layout checks, three at a time beside the sign-off runs
     - every check passed and every bad input failed: strict antennas (0 markers at both levels),
       flat timing, clocks and utilization, netlist checks, netlist simulations and their faults,
       pad list and its fault, full-load grid
     - 102 min, the chip's strict antenna check the longest
   * - ``make views``
     - 27 views and the manifest, exit 0
     - 2 min
   * - ``make signoff`` as a whole
     - exit 2, from its last line alone (see below)
     - 104 min

.. code-block:: text

   SIGNOFF PASS cvl_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS turkana_cvl: 31 passed; not applicable: frozen, rebuilt, faults
   figures: bench_instant_cycles=445 bench_fit_cycles=15446 bench_bist_cycles=5152 synth_cells=31049
     die_area_um2=7.0553e+06 core_area_um2=3.6621e+06 cell_area_um2=7.0576e+05 wire_length_um=2.9059e+06
     power_mw=41.691 period_ns=8.68 setup_slack_ns=0.63234 hold_slack_ns=0.061127 timed_endpoints=52792
   PASS  goals        4 of 4 items passed
   PASS  record       19 of 19 items passed
   PASS  levels       1 of 1 items passed

Every recorded figure agrees with ``runs/signoff.csv``. The layouts are byte for byte those of the
development build of the same day and of the clean-checkout runs of 3a43cfd and 222f965: ``final.def``,
``final.v``, ``final.spef`` and ``final.gds`` of both levels and the lane's fast view compared equal
with ``cmp``. Taking the macro and lane sizes from their masters moved nothing.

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

Other layout figures of the run: flat setup +0.373 ns (slow) and hold +0.028 ns (fast, scratch SRAM's
BIST address), flat utilization 55.9% as synthesized and 63.8% as built, full-load power 141.8 mW with
a VDD drop of 1.217% (1.342% with the lane's own) and 0.849% on VSS, no strict antenna marker on the
lane, the pad list equal to ``doc/pads.rst`` with the longest bond wire 4.89 mm.

What was not met or not run
---------------------------

- ``make signoff`` and ``make release-signoff`` both ended with exit 2, after both of their sign-off
  runs had ended SIGNOFF PASS and, for ``make signoff``, every layout check had passed. Their last line
  printed the verdicts with ``tail -3`` on two files, which ``tail`` refuses (``option used in invalid
  context -- 3``), and the shell's error stop then failed the target. Commit b4bbd0b, after the
  release, writes ``tail -n 3``. It changes no run or check, but ``make signoff`` of that commit has not
  been run from a clean checkout.

- The bench's runs took 77 s together in the sign-off run and 106 s in the release run, on a machine
  that was running both chip runs and the layout checks at once, against sign-off's aim of 40 s
  (``runs/bench_time.rst``). This is a note of the bench check, not a failed item.
- The release bars leave out the kit's extra DRC rules on a design of over 10,000 cells. The sign-off
  run of the same GDS ran them and passed.
- No ``[[fault]]`` of the project's own is listed, so the faults check reads N/A at both levels.
