Chip: placement timing, clock tree, routing and first whole sign-off
====================================================================

The chip was taken from its placement through the clock tree, routing, fill, GDS with the routed
lane merged, seal ring and metal fill, and given its first whole sign-off run. The flow folder of the
run was built from commit 00efca5 and signed off with ``-D flow=`` pointing at it. The picture
``turkana_cvl_routed.png`` shows the routed chip.

Placement items
---------------

- Host-out outputs read -3.62 ns with ideal clocks. The stand-in for the forwarded clock's pad path is
  now taken from the timer (port latency less launch flop latency, 3.82 to 3.90 ns), and the chip meets
  at placement in func and mbist (+0.19 ns).
- Shift mode is timed at placement, and a check asks for a timed path to every scan flop's D: 5,403 of
  5,411 have one and 8 have D tied. A shift file with ``test_mode`` at 0 makes it fail (670 flops).
- The lockup latches are listed as allowed latches. At routing, func timed a scan path from a
  ``hin_clk`` lockup latch into an ``fea_clk`` flop at -0.94 ns, since no exception joins those two
  clocks. The scan paths that leave a lockup latch now have the one-period crossing bound.

Back end
--------

The first routed pass showed that the core ring reached no supply pad: the pads' rails had been joined
by abutment onto nets of their own. The supply pins now join the core nets first. The Metal1 rails then
broke cut spacing where they ran on into the ring (207 markers), so they stop at the core's edge. The
router then reported no violation and no antenna net, and the flow's clock report read:

.. code-block:: text

   sram clock: u_fitter.u_scratch.u_macro at 1.64 ns against the registers' mean 2.11 ns
   sram clock: u_sample.g_buffer\[2\].u_sram.u_macro at 1.48 ns against the registers' mean 2.11 ns

The tree builder put the host-out launch flops 2 ns late, balanced to the clk registers, and the
outputs read -1.14 ns. They now hang on two plain inverters from the divided clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Routed, sign-off
   * - Setup, func and mbist, slow (ns)
     - -3.62
     - +0.04
   * - Host-out outputs, slow (ns)
     - -3.62
     - +0.58
   * - Hold, fast (ns)
     - not judged
     - +0.09
   * - Router and antenna markers
     - not routed
     - 0 and 0
   * - Power (mW), IR drop
     - 
     - 18.2, 0.16%

Sign-off
--------

The whole run ended SIGNOFF FAIL with 26 checks passed (lvs, routing, slack, electrical, clocks, power,
ir, equiv, rtl, gatesim among them). The misses stand in ``signoff/pending``:

- crossings: the raw reset reaches registers through the reset synchronizers' clear, and two
  synchronizer first stages fed lockup latches. The stitch now keeps first stages off a group's end,
  and crossings passed on that layout except for the reset.
- drc: Metal2 to Metal5 fall under 25% in up to ten 800 um windows over the spine and SRAM column,
  and the lane's own run fails.
- levels, mutants and record are open.

Not checked: the rebuilt layout with the new stitch order and the include's 0.15 ns skew bound had only
a partial run, where setup missed by 0.14 ns on two operand registers. The strict antenna deck of the
closing notes was not run.
