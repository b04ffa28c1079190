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

Lead and hold at the SRAMs
--------------------------

The review of release 1.2 found the fast-corner hold thin at the scratch SRAM's data input (+0.073 ns
in sign-off, +0.063 ns in the flat timing) and the ping buffers' clocks 0.33 to 0.47 ns ahead of the
registers, against the 0.5 ns of the plan's read path budget (Timing budgets). Both come from the tap
step. We rebuilt the chip with ``make chip THREADS=4`` from commit ``65e8f37`` (before) and from commit
``c8e1459`` (after), and judged each with ``signoff run signoff/turkana_cvl.toml --only slack,clocks``
and with the flat timing and clock reports of ``make flat-checks`` (``CHIP_LAYOUT=build/flow/top``).
The same flow built twice gave the same sign-off figures to the picosecond.

Cause
~~~~~

The hold at the scratch's data input is set by its clock. The worst path in sign-off runs from
``u_fitter.u_engine.sram_din[1]`` on the fitter's gated tree, and the tap reached the SRAM only
0.05 ns before that register's clock at the fast corner. With the macro's hold time of 0.34 ns, hold
repair had to add buffers, and the 0.1 ns margin it aimed at lost 0.02 ns by extraction:

.. code-block:: text

   0.7326 ^ u_fitter.u_engine.sram_din[1]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
   1.1384 ^ u_fitter.u_scratch.u_macro/A_DIN[1] (RM_IHPSG13_1P_256x32_c2_bm_bist)
   0.6861 ^ u_fitter.u_scratch.u_macro/A_CLK (RM_IHPSG13_1P_256x32_c2_bm_bist)
   0.3418   1.0583   library hold time
            0.0801   slack (MET)

The taps missed their lead for three reasons:

- The target was the mean arrival of ``clk`` less 0.5 ns, taken under the flow's constraints, where
  ``test_mode`` is free. There ``clk`` also reaches the front-end and host-in registers through the
  test muxes, about 2.8 ns late (4.76 ns at the slow corner), so the mean was 2.21 ns against 1.95 ns
  for the functional tree.
- The arrival window applied to the input of the tree buffer that the tap shares, and the nearest
  buffer in it was taken. The tap buffer and its wire then added 0.13 to 0.41 ns, so the SRAMs landed
  anywhere from 0.03 to 0.58 ns ahead of the registers that talk to them.
- Routing moved each tap by -0.18 to +0.07 ns against the estimate.

Fix
~~~

The clock tree step (``flow/top/cts.tcl``) now measures the mean with ``test_mode`` held at 0 and
without derates, and aims each SRAM 0.5 ns ahead of the earlier of that mean and the mean of the
registers that talk to it (the fan-in of its inputs and the fan-out of its outputs). The tap is tried
on the twelve nearest tree inputs that arrive early enough, with the parasitics estimated each time,
and stays on the first whose SRAM arrival lands within 30 ps of the target, or on the closest one.
Repair gives the SRAM inputs 0.05 ns more hold margin than other ends, through a hold uncertainty of
0.1 ns on every SRAM clock pin (``A_CLK`` and ``A_BIST_CLK``). The routing step (``flow/top/route.tcl``)
sets the same uncertainty, because it reads the constraints again before its own hold repair on the
global routes. Sign-off's constraints are unchanged.

.. code-block:: text

   sram clock: u_fitter.u_scratch.u_macro at 1.492 ns for a target of 1.444 ns, against the mean 1.944 ns and its registers' 1.949 ns
   sram clock: u_sample.g_buffer\[1\].u_sram.u_macro at 1.456 ns for a target of 1.444 ns, against the mean 1.944 ns and its registers' 1.972 ns

Result
~~~~~~

Slack is sign-off's, setup at the slow corner and hold at the fast one. The leads are at the slow
corner on the routed chip, read in a session on sign-off's extraction with the functional constraints,
against the mean of the ``clk`` registers (1.906 ns before, 1.908 ns after) and, in parentheses,
against the registers that talk to each SRAM. The flat clock report gives the same leads within
0.1 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``65e8f37``)
     - After (``c8e1459``)
   * - Hold at the scratch's data inputs
     - +0.080 ns (``A_DIN[1]``)
     - +0.186 ns (``A_DIN[9]``)
   * - Hold at the scratch's BIST inputs
     - +0.085 ns
     - +0.138 ns
   * - Worst hold, func, shift, mbist
     - +0.080, +0.080, +0.085 ns
     - +0.093, +0.093, +0.093 ns
   * - Worst setup, func, shift, mbist
     - +0.082, +1.133, +0.082 ns
     - +0.324, +1.167, +0.620 ns
   * - Flat timing, func: setup, hold
     - -0.175 ns (fails), +0.073 ns
     - +0.181 ns, +0.066 ns
   * - Lead of the scratch SRAM
     - 0.344 ns (0.269)
     - 0.572 ns (0.503)
   * - Lead of ping buffers 0 to 3
     - 0.129, 0.051, 0.477, 0.554 ns (0.210, 0.132, 0.576, 0.640)
     - 0.598, 0.584, 0.602, 0.554 ns (0.680, 0.675, 0.707, 0.651)
   * - Hold buffers added by repair
     - 461
     - 483

The worst setup path before the fix was the operand select (``u_operand.g_lane[2].b_select[31]``),
which the fix does not touch. After it, the worst is the write path from ``u_sample.mem_addr[0]`` to
ping buffer 1's ``A_DIN[1]``, which met with +0.284 ns before. The chip's worst hold is now at ping
buffer 0's BIST data input, which is timed against ``A_BIST_CLK``, an ordinary sink of the tree:

.. code-block:: text

   hold: worst slack 0.066 ns, u_sample.g_buffer[0].u_collar.din_q$_DFF_PN0_/Q to u_sample.g_buffer[0].u_sram.u_macro/A_BIST_DIN[27]

Open
~~~~

- The routed taps lead by 0.05 to 0.10 ns more than the estimate aimed at, because the long tap wires
  (up to 705 um) route faster than estimated.
- The BIST inputs still lose up to 0.06 ns of hold between the global routes and extraction (0.093 ns
  in sign-off and 0.066 ns in the flat timing, against the 0.15 ns that repair aimed at). The flat
  figure is 7 ps below the worst of the layout before the fix.
- The layout built with four threads differs from release 1.2's (setup +0.082 ns against +0.551 ns
  before the fix). Why was not checked.
- Only the slack and clocks checks of sign-off were run, and the lane was not rebuilt.
