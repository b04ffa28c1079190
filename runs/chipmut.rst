Chip mutants after the reset bypass change
==========================================

The reset test bypasses became kept kit muxes in ``cvl_reset_mux``, and the chip's mutant draw then
caught 25 of 30, one below the 26 that sign-off asks for. The new survivor held the select of port B's
core bypass at 0, so that in test mode the core side of port B took its reset from ``feb_active_n``
instead of the ``rst_n`` pad. No bench run entered test mode while a soft reset was running, so the
flop was always 1 there and the pins never showed the fault.

The fix is a pair of steps at the end of the ``host`` run (see the verification document, section
"Test mode"). Port A and B resets are requested in functional mode and test mode is entered 80 cycles
later. A datapath reset is requested during a BIST run, so it starts when the run ends in test mode.
In both steps the frames then sent on ``clk`` must start a ping with their first pair.

Before the sign-off run, the bench was built with the sign-off's mutated chip and with scratch copies
of ``cvl_clk_rst.sv`` under ``build/chipmut/``, each with one bypass select tied to 0:

.. code-block:: text

   unchanged RTL   port resets cut by test mode: tx_gate rises 8 cycles after the first frame
                   datapath reset after a BIST run in test mode: tx_gate rises 9 cycles after the first frame
   mutant 20       ERROR port resets cut by test mode: no ping in four frames
   port A copy     ERROR port resets cut by test mode: no ping in four frames
   datapath copy   ERROR datapath reset after a BIST run in test mode: tx_gate rises during frame 2, expected frame 1

The ``host`` run on the routed netlist of the latest chip sign-off run passed from three random starts
and from all ones.

Commands, from the repository root::

   signoff run signoff/turkana_cvl.toml --only mutants --out build/chipmut/so_mut1
   signoff run signoff/turkana_cvl.toml --only design,bench,coverage --out build/chipmut/so_bench1
   signoff run signoff/cvl_lane.toml --only design,bench,coverage,mutants --out build/chipmut/so_lane1

Report lines of the chip's runs::

   PASS  mutants      2 of 2 items passed, 332 s
   all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   PASS  bench        14 of 14 items passed, 33 s
         note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 36 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - mutants caught, all modules (at least 26 of 30)
     - 25 of 30
     - 26 of 30
   * - mutants caught, control logic (at least 14 of 20)
     - 18 of 20
     - 18 of 20
   * - line and branch coverage
     - 98.4%, 96.8%
     - 98.4%, 96.8%
   * - ``host`` run
     - 460,334 cycles
     - 466,387 cycles, 1.2 s
   * - eight runs in the bench check
     - 53 s
     - 47 s

The lane's draw is unchanged at 29 of 30 and 18 of 20, with 100% coverage, since the lane's bench does
not use the chip bench. The four old survivors of the chip's draw remain (``read_count[6]``,
``busy_seen``, the fitter's clock gate enable and a front-end pointer synchronizer without reset). The
bench time is still above the 40 s that sign-off aims at, as it was before these steps. The gate-level
check of sign-off has not been run with the new steps.
