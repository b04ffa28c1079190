SRAM clock taps
===============

The chip's clock tree step takes the five SRAM clock pins off the tree before it is built, and
afterwards drives each one from a tree net about 0.5 ns ahead of the registers, through a tap buffer
of its own, as the plan's timing budgets describe (``doc/plan.rst``). The lane does the same for its bank.

What failed
-----------

The first whole sign-off of commit ``49b700c``, whose lane views changed the chip's tree and repairs
(``runs/lane_views.rst``), failed two checks of the chip:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 479 s
         fail macros: 1 of 1598 macro inputs differ from the synthesised netlist: u_fitter.u_scratch.u_macro/A_CLK
   FAIL  rtl          4 of 6 items passed, 1152 s
         error registers: 73 of 5716 registers' next states are undecided, with differences elsewhere:
           u_fitter.u_engine.cur_phase_dx[0], ...
         fail macros: 1 of 1598 macro inputs differ from the RTL: u_fitter.u_scratch.u_macro/A_CLK

Every other check passed, netlist simulation included. The undecided fitter registers are those that
read the scratch SRAM.

Cause
-----

Traced back through the buffers of the routed netlist, the scratch SRAM's clock came from the fitter's
clock gate (``u_fitter.u_icg``) instead of from ``clk``, as in the synthesized netlist and in the
layout of ``c901a10``. The tap search took the nearest buffer of any clock net whose input arrived in
the window, whatever clock it carried, and in the new layout the nearest one was on the fitter's gated
tree. The testbench cannot see this, since the scratch SRAM is only used while that gate is open, but
the SRAM then differs from the RTL.

Fix
---

The search now walks the tree below the pin's own net, through buffers only, and stops at clock gates,
muxes and inverters (``clock_tree_inputs`` in ``flow/nets.tcl``, commit ``5cb3aa3``). Both levels use
it. The lane's layout is unchanged byte for byte, and every SRAM clock of the chip traces back to the
``clk`` pad, as in the synthesized netlist.

Result
------

In a clean checkout of commit ``88dbbdf``, which holds the fix, the chip's whole sign-off passed
``equiv`` (6 of 6 items) and ``rtl`` (7 of 7), and every other check but ``record``, which failed only
because the wire length had moved 2.6% from the recorded figure with the new layout (see
``runs/lane_views.rst``). The flat clock report of the same run gives the scratch SRAM's clock 0.39 ns
ahead of the top registers' mean at the slow corner, and the lanes' banks 0.58 ns ahead of theirs.
Release 1.1 (``runs/release_1_1.rst``) builds the same layout again and signs it off.
