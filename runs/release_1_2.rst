Release 1.2
===========

Release 1.2 is commit 6b4990a (tag ``v1.2``): release 1.1 with ECO 1, which puts the pairs of the
fitted average into the velocity report's byte 15 (``runs/eco1.rst``). The lane and release 1.1's
chip are built as before, byte for byte, and the ECO stage patches the routed chip.

It was built and judged once from a fresh clone of that commit in a folder beside the project, so that
the lock check reaches the locked limits, with an empty build folder, an empty home folder and only the
kit and tool paths in the environment. The commands are given from the folder that holds the project's
checkout (``turkana-cvl`` here), and the build folder can be any empty scratch folder:

.. code-block:: text

   git clone turkana-cvl turkana-cvl-1.2 && cd turkana-cvl-1.2 && git checkout 6b4990a
   mkdir -p ../scratch/turkana-cvl-1.2 && ln -s ../scratch/turkana-cvl-1.2 build
   env -i PATH="$PATH" PDK_ROOT="$PDK_ROOT" PDK="$PDK" FLOW_HOME="$FLOW_HOME" \
     PYTHON_EXE="$PYTHON_EXE" HOME="$(mktemp -d)" sh -c 'make chip; make lane; make eco'
   then, in the same environment: make signoff followed by make views, and beside them
   make release-signoff once the ECO's sign-off run had ended

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make chip``, ``make lane``
     - both levels of release 1.1 to GDS, exit 0
     - 5 min
   * - ``make eco``
     - patched sources, patched synthesis, ECO stage and the ECO's GDS, exit 0
     - 4 min
   * - sign-off of ``cvl_lane``
     - SIGNOFF PASS, 29 checks
     - 2 min
   * - sign-off of ``turkana_cvl`` (release 1.1)
     - SIGNOFF PASS, 31 checks, every figure within 2% of ``runs/signoff.csv``
     - 33 min
   * - sign-off of ``turkana_cvl_eco1``
     - SIGNOFF PASS, 32 checks, with frozen, the ECO's goals and the die-area goal, and every figure
       within 2% of ``runs/signoff.csv``
     - 32 min
   * - layout checks on the ECO's layout, three at a time beside the sign-off runs
     - every check passed and every bad input failed: strict antennas (0 markers at both levels),
       flat timing, clocks and utilization, netlist checks, netlist simulations and their faults,
       pad list and its fault, full-load grid
     - within the 76 min of make signoff, the chip's strict antenna check the longest
   * - ``make signoff`` as a whole
     - exit 0, with the verdict lines of the three runs
     - 76 min
   * - ``make views``
     - every view from the ECO's databases and the manifest (``chip turkana_cvl ECO 1 (release 1.2)``,
       ``tree clean``), exit 0
     - under 1 min
   * - ``make release-signoff``
     - SIGNOFF PASS ``cvl_lane``, 29 checks, and SIGNOFF PASS ``turkana_cvl_eco1``, 32 checks, with
       nothing pending; the kit's extra rules are left out at a release of this size
     - 24 min

.. code-block:: text

   SIGNOFF PASS cvl_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS turkana_cvl: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS turkana_cvl_eco1: 32 passed; not applicable: rebuilt, faults
   release bars: SIGNOFF PASS cvl_lane: 29 passed; SIGNOFF PASS turkana_cvl_eco1: 32 passed
   figures: bench_instant_cycles=524 bench_fit_cycles=15446 bench_bist_cycles=5152 synth_cells=31042
     die_area_um2=7.0553e+06 core_area_um2=3.6621e+06 cell_area_um2=7.1797e+05 wire_length_um=2.9879e+06
     power_mw=41.52 period_ns=8.68 setup_slack_ns=0.55071 hold_slack_ns=0.072898 timed_endpoints=52892
   PASS  bench   (turkana_cvl: the runs took 48 s in all; turkana_cvl_eco1: 56 s)
   PASS  frozen  7 of 7 items passed (placement: frozen.except allows 5 changes;
                                      clock_tree: frozen.except allows 10 changes)
   PASS  goals   7 of 7 items passed (cells_added 85, cells_removed 5, nets_rerouted 204)

.. code-block:: text

   NETLIST SCAN PASS: 8 chains, 9509 flops, longest 1198, 10944 shift clocks
   NETLIST BIST PASS: 13 runs, 5150 to 5152 cycles from the start to the status pad
   NETLIST RESET_X PASS: outputs known in 4000 cycles after reset, 6529 control flops known
   drop VDD 1.170 % (limit 2.0 %), drop VDD with the lane's own 1.295 % (limit 3.0 %)
   full-load power 141.87 mW, core 136.99 mW (SRAMs 55.26 mW, lanes 66.31 mW), pads 4.88 mW
   POWER GRID PASS turkana_cvl
   strict antennas: gates over a limit: 0 (chip and lane), PASS
   flat: setup +0.487 ns (func, slow), hold +0.063 ns (func and shift, fast)

Timing, power and the patch's figures, with release 1.1's beside them, are in ``runs/eco1.rst``.
CI on commit 6b4990a: 8 passed, 0 failed, in 10 minutes, in another fresh clone with an empty home
folder, with the ECO's lock, design and bench among them.

Layouts
-------

The chip and lane of this run are those of release 1.1, byte for byte (``final.def`` of both levels
compared equal with ``cmp`` to the build of the working copy, whose chip ``final.def`` is the one that
release 1.1 recorded). The ECO's ``final.def``, ``final.v`` and ``final.gds`` equal those of the
build in which sign-off's recording run took the ECO's figures into ``runs/signoff.csv``, so the
record check compares like with like. The fill report and the pin timing session on the ECO's layout
were run on that build's files, which are the same.

What was not met or not run
---------------------------

- The bench's eight runs took 48 s (release 1.1's bench) and 56 s (the patched bench) in this make
  signoff, over sign-off's 40 s, which sign-off notes without failing the check. Both ran beside the
  layout checks. Run alone afterwards, with the machine idle, both took 44 to 49 s
  (``runs/eco1.rst``). The bound is not met on this machine.
- The release bars leave out the kit's extra DRC rules on a design of over 10,000 cells. The sign-off
  run of the same GDS ran them and passed.
- No ``[[fault]]`` of the project's own is listed, so the faults check reads N/A.
- Release 1.1's views (``make views VIEWS_CHIP=release1.1``) were not built in this run.
