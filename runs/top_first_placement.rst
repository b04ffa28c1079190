Chip: first floorplan and global placement
==========================================

The chip was taken from its first full synthesis through the derived outline,
pad ring, macro placement, power grid, scan swap, global placement, scan
stitching and repair, with the placed lane's abstract and slow timing view.

Outline and placement
---------------------

The outline script read 2,034,350 um2 of cells and SRAM and made the core 4,307
sites by 465 rows (2,067 x 1,758 um), 56.0% flat. With the lanes counted as
blocks the top is at 63.2%. All macros are R0 on the Metal2 pitch, the
floorplan check passed, and global placement ended at an overflow of 0.0991.
Repair removed 1,957 synthesis buffers before placement and added 7,358 for
slew, capacitance and fanout after it, most of them on ``scan_en`` and the
resets, which reach all 5,408 flops.

Scan
----

The first stitch fed chains 4 to 7 straight from the ``fea_data`` pads into
the first flop's scan data pin. In func timing the pads' 94 ns input delay then
reached a ``clk`` flop, with a slack of -87.64 ns at
``u_sample.g_buffer[0].u_collar.dout_capture[16]/SCD``, because the kit's
scan flop conditions its scan data check on SCE and the timer does not apply
that condition. Each chain that starts at a pad now passes an AND with
``test_mode``, as the lanes do with their ``scan_in``, so that case analysis
cuts it. A chain also crossed from ``clk`` flops into ``hin_clk`` flops
(``u_host_rx.write_gray[2]/SCD``, -0.46 ns). Each chain now keeps the flops of
one clock net together, and a lockup latch stands at each change of clock net:
50 at the top and one in the lane. All eight chains hold
1,149 flops, four of them 946 in a lane and 203 at the top.

Timing
------

.. list-table::
   :header-rows: 1

   * - Path group, slow corner
     - Before setup repair
     - After setup repair
   * - ``clk`` (func, mbist)
     - -0.61 (``u_fitter.u_engine.solver_acc[47]``)
     - +0.52 (``u_sample.g_buffer[3].y_high[37]``)
   * - lane resets ``dp_rst_n`` (flow constraints)
     - -2.30 (``u_lane0/dp_rst_n``)
     - met
   * - fitter resets, recovery
     - -1.40 (``u_fitter.u_engine.sums[6][14]``)
     - met
   * - ``hout_clk`` outputs (func, mbist)
     - -4.69
     - -3.62 (``hout_data[7]``)

Repair also added 270 hold buffers, which the placement stage does not need
yet. Apart from the host-out outputs, every path group meets in func and mbist,
so the chip is within the -0.43 ns target there. The host-out outputs are
timed with an ideal clock at the ``hout_clk`` pad, while the data path counts
its own 16 mA pad into 10 pF (4.66 ns). The flow constraints stand in 3.0 ns of
source latency for the clock pad before the tree and read -0.62 ns. The clock
tree stage, which propagates the clock through its pad, has to settle these
paths. They are not closed at this stage.

Equivalence
-----------

The first proofs of the placed chip against its RTL found 5,336 differing
points, nearly every flop, and the search without pairs ran out of its 600 s
budget. The constants on ``scan_en`` and ``test_mode`` did not pass the input
pads, which the checker took for boxes, so every scan flop read its scan data.
With the pads given as plain logic the placed chip proved equal in 4 s, with
``scan_en`` and ``test_mode`` held at 0 and the lanes compared at their pins.

Open
----

- The stage check fails on one endpoint that no constraint times,
  ``u_sync_in.sync_meta/D``. ``sync`` is bounded by ``set_max_delay`` from its
  port, but the port has no input delay, so the timer sees no path. The fix
  belongs in the constraints.
