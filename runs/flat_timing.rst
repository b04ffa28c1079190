Flat timing of the routed snapshot
==================================

The flat timing, clock and utilization checks were run on the routed snapshot
of both levels before their make rules had a routed build of their own. We
printed the commands with ``make -n flat-checks``, with ``TOP`` and ``LANE`` at
the snapshot and the final databases marked old (``-o``), and ran them as
printed. The 21 reports and the six scaled extractions took 31 s on 4 threads.
The same script was also run with ``LANE_VIEW`` at each corner's lane view, to
time the chip as sign-off does.

.. code-block:: text

   $(LAYOUT) scripts/flat_timing.tcl     # MODE func, shift, mbist at CORNER slow, typ, fast
   $(LAYOUT) scripts/clock_report.tcl    # LEVEL turkana_cvl and cvl_lane, MODE func and shift
   $(LAYOUT) scripts/flat_utilization.tcl  # lane, then chip

Result
------

The chip misses setup at the slow corner in the functional and memory test
modes. Every other timing report, all 12 clock reports and the utilization
check passed.

.. code-block:: text

   Found 0 unannotated drivers.
   setup: worst slack -0.216 ns, u_operand.g_lane[0].b_index[0]$_DFF_PP0_/Q to u_operand.op_b[5]$_DFF_PP0_/D; total negative slack -0.354 ns over 3 endpoints
   FAIL: setup violated at 3 endpoints
   hold: worst slack 0.237 ns, u_lane1/u_collar.din_q$_DFF_PN0_/Q to u_lane1/u_bank.u_macro/A_BIST_DIN[2]
   u_operand.op_b[53]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    9.823    9.925   -0.102 (VIOLATED)
   u_operand.op_b[24]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    9.841    9.877   -0.036 (VIOLATED)

The failing path is the operand select from a lane's ``b_index`` register to
``op_b``. Two weak cells on long wires take 2.6 ns of it:

.. code-block:: text

     1    0.092    1.642    1.420    7.140 v _41251_/Y (sg13g2_nand4_1)
     1    0.212    1.084    1.192    8.331 v load_slew5205/X (sg13g2_buf_1)

These wires make the path sensitive to the corner's capacitance. With the
router's nominal extraction, which the router's own report and the lane's
views use, it passes at +0.315 ns. The miss of about 0.14 ns expected on
these endpoints is confirmed, and measured here as 0.216 ns with the
capacitance scaled by 1.12. Sign-off's own extraction also changes via
resistance, so its figure can differ slightly. The fix belongs to the chip's
routing repair (a stronger driver on those two nets), which was not changed
here.

.. list-table::
   :header-rows: 1

   * - Timing, func mode
     - Setup slow (ns)
     - Hold fast (ns)
   * - Last whole sign-off, older layout, per level
     - +0.036
     - +0.085
   * - Snapshot, nominal extraction, flat
     - +0.315
     - +0.055
   * - Snapshot, scaled extraction, with the lanes' views
     - -0.216
     - +0.046
   * - Snapshot, scaled extraction, flat
     - -0.216
     - +0.046

Flat timing and the lanes' views agree on the worst paths because the worst
paths lie at the top. Across the lane boundaries the flat run is up to 65 ps
worse, since the views come from the lane's nominal extraction.

The clock reports found every one of the 9,250 clock pins clocked and all
nine SRAM clocks ahead of their registers. At the slow corner the chip's tree
reaches the lane clock pins at 0.95 to 1.00 ns, and the lanes add 0.83 to
0.91 ns inside. The ping buffers are only
0.20 to 0.34 ns ahead at the slow corner, where the read path budget assumes
0.5 ns. Flat utilization is 56.0% as synthesized and 63.3% on the final layout.

Bad inputs
----------

Each check was run on a bad input and exited 1.

.. code-block:: text

   # lanes searched by the module name cvl_lane alone
   lanes: u_lane0
   FAIL: 13569 unannotated and 0 partially annotated drivers
   FAIL: hold violated at 12 endpoints

   # the lane's placed netlist with its routed extraction
   FAIL: 128 unannotated and 368 partially annotated drivers
   FAIL: hold violated at 1610 endpoints

   # clk period 7.5 ns, typical corner
   setup: worst slack -1.184 ns, u_host_tx.hout_data[3]$_DFF_NP0_/Q to hout_data[3]; total negative slack -10.024 ns over 9 endpoints

   # functional constraints without hin_clk
   sinks: 9088 clocked, 162 without a clock
   FAIL: 162 register clock pins reached by no clock

   # utilization target 50%
   FAIL: flat utilization 56.0% is off the 50% target by more than 3 points

The first bad input is the script's own first version, whose search for the
lanes found only ``u_lane0``.

Not checked
-----------

``make flat-checks`` itself was only printed with ``-n``, not run, because the
snapshot must not be rebuilt. Crosstalk, and slew and capacitance limits on
the flat netlist, were not checked.
