Lane: clock tree, routing and first whole sign-off
==================================================

The lane was taken from its placed database through the new clock tree, routing and fill stages to a
GDS, its abstract and views were written from the routed database, and the routed lane was given two
whole sign-off runs. The picture ``cvl_lane_routed.png`` shows it.

Bank hold at the clock tree
---------------------------

With the bank's clock pin on the tree like any register, hold repair at the tree stage stopped at its
buffer cap with the bank inputs still short:

.. code-block:: text

   u_bank.u_macro/A_DIN[63]    required 1.87   actual 1.86   slack -0.01 (slow corner)
   library hold time 1.05, bank clock at 0.80 ns, launching flop at 0.73 ns

The 512x64 macro asks for 1.05 ns of input hold at the slow corner, and every bank input took a chain
of eight buffers. We took the bank's clock pin off the tree and drove it from a buffer of its own,
which shares the input of a tree cell and is clocked about 0.5 ns ahead of the registers, as the plan
asks for the macros. The delay cells were also freed for hold repair, since the synthesis pattern that
keeps latches out had excluded them.

.. list-table::
   :header-rows: 1

   * - Tree stage (placement parasitics)
     - Bank clock (ns)
     - Hold cells
     - Worst hold (ns)
     - Worst setup (ns)
   * - Bank on the tree, buffers only
     - 0.80
     - 810, cap reached
     - -0.02
     - +0.55
   * - Tapped early, buffers only
     - 0.39
     - 716
     - +0.10
     - +0.59
   * - Tapped early, delay cells freed
     - 0.40
     - 155
     - +0.09
     - +0.55
   * - Tapped 0.52 ns ahead of the mean
     - 0.26
     - 159
     - +0.10
     - +0.55
   * - The same with port buffers
     - 0.26
     - 93
     - +0.10
     - +0.59

First whole sign-off
--------------------

The first run (layout without port buffers) passed timing in every mode and corner, routing, antennas,
the grid, IR drop, DRC and LVS, and failed four checks:

.. code-block:: text

   FAIL  structure    fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0
                      fail unread_input: 1 unread inputs not listed ...: test_mode
   FAIL  electrical   fail port_buffers: 68 ports meet logic with no buffer or pad between:
                      bist_fail, lane_error, rd_data[0], ...
   FAIL  gatesim      0 of 16 items passed
   ERROR record       runs/signoff.csv has no row for cvl_lane
   OPEN  mutants      23 of 30 caught (76.7%, at least 85% needed)
   SIGNOFF FAIL cvl_lane (not signed off)

Each was taken in turn:

- The lockup latch where the chain passes to the gated multiply and accumulate registers is intended,
  and ``test_mode`` is unread in the lane because its chain needs no test mode gating. Both are now
  listed under ``[[allow]]`` in the lane's configuration with their reasons.
- Every switching port now gets a buffer of its own before the tree (72 inputs, 69 outputs). This also
  took 66 hold cells off the input paths.
- Every gate-level run stops 13 ns in, on the memory model's check of ``A_BIST_EN`` in the fitter's
  scratch memory. The RTL testbench built by sign-off stops at the same point when it is started with
  random reset values (``+verilator+rand+reset+2``), so the lane's netlist is not the cause. From a
  random or all-ones start the BIST collar's ``en_q`` and ``men_q`` fall together when reset first
  takes hold, and the model counts that as a change of ``A_BIST_EN`` under ``A_BIST_MEN``. Once the
  model's check was started 16 clock edges after power-up, the runs from a random start stopped
  instead at 1,029 ns on ``hout_data not 0 while hout_valid is 0``, and the RTL testbench with random
  reset values stops there too. The row stays in ``signoff/pending`` with that cause.
- The second run was made with ``--record``, which wrote the lane's rows of ``runs/signoff.csv``.

The second run, on the layout with port buffers, passed 26 checks and left two open:

.. code-block:: text

   OPEN  gatesim      0 of 16 items passed, 236 s
   OPEN  mutants      1 of 2 items passed, 1109 s
   SIGNOFF OPEN cvl_lane (not signed off): 26 passed; open: mutants, gatesim

The mutant shortfall (23 of 30 caught) is the testbench's and was listed before this work.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Verdict
     - FAIL
     - OPEN (mutants, gatesim)
   * - Worst setup slack, func and mbist, slow (ns)
     - +0.98
     - +0.92
   * - Worst setup slack, shift, slow (ns)
     - +13.51
     - +13.50
   * - Worst hold slack, every mode, fast (ns)
     - +0.085
     - +0.107
   * - Clock latency and skew at slow (ns)
     - 0.85, 0.079
     - 0.85, 0.073
   * - Placed cells
     - 4,453
     - 4,528
   * - Wire length (mm)
     - 219
     - 219
   * - Router violations, DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - Power in the workload (mW)
     - 5.32
     - 5.33
   * - Static IR drop
     - 0.027%
     - 0.026%

Not checked
-----------

- The bank is a black box for DRC and LVS, and the decks' density rules were not run.
- The lane's abstract carries no antenna values, so the chip's wires that end on lane pins are
  protected only by the diodes that the chip places beside them.
- The lane is not yet timed flat in the chip, and the IR drop is for the lane alone, fed at its own
  TopMetal1 pins.
