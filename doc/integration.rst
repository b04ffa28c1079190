Integration notes
=================

The Turkana-CVL sits on the sonar's processor board between two front ends, the host processor and
the transmitter. It takes a 115.2 MHz core clock and a 1.2 V core and 3.3 V I/O supply, receives
forwarded clocks with the data of both front ends and of the host, and forwards a clock of its own
with the host-out data. The pads and registers are specified in the interface document, and the
package pins in "Pads and bonding".

Every figure below names the run that measured it, and the runs are listed at the end. Release 3.0
is placed and routed afresh on the die, package, pads, floorplan, constraints and flow of release 2.0,
from RTL that holds ``FAIL_RUN`` and the bottom-lost choice of the ``status`` pad (which release 2.1
made in metal alone on release 2.0's die) and three mends of the tracker and the memory test collars.
Its own sign-off figures are in the README's Targets and in the run record "Release 3.0". The figures
below were measured on earlier layouts of the same floorplan and name their runs: release 2.0 (make
signoff of a clean checkout of 7eb7795), release 1.2 (make signoff of 6b4990a), release 1.1 (make
signoff of a46b5dd) or, for a few, release 1.0. ECO 1, which adds the pairs of the average to the
velocity report, is part of the RTL from release 2.0 on. Both levels carry spare cells for later
metal-only changes (Metal-only changes below), which stay off the scan chains.

Board
-----

- Both front ends must sample on one frequency reference shared with each other. Their phase may be
  any, but fixed: the chip pairs the two ports' frames of one instant by the arrival time of their frame
  strobes and accepts a skew of up to 192 ``clk`` cycles (8 words at the rated clocks). Free-running
  front ends 50 ppm apart drift past 8 words in about 17 ms and the chip then reports slips.
- The core clock ``clk`` is 115.2 MHz, 768 times the 150 kHz sample rate. It need not be locked to the
  front ends, because all sequencing is counted in received instants.
- Every output pad is a 16 mA cell, timed into a 10 pF board load at the pin.
- ``test_mode`` and ``scan_en`` are tied low on the board.
- All eight supply pairs must be connected, one core and one I/O pair on each side.

Supplies
--------

Each side of the die carries one core pair (``VDD``, ``VSS``) and one I/O pair (``IOVDD``, ``IOVSS``).
Signal pads swing at the I/O supply. The pins below are those of the pad list.

.. list-table:: Supply pins by side (QFN-72)
   :header-rows: 1

   * - Side
     - ``VDD``
     - ``VSS``
     - ``IOVDD``
     - ``IOVSS``
   * - west
     - 4
     - 3
     - 2
     - 1
   * - south
     - 33
     - 34
     - 35
     - 36
   * - east
     - 43
     - 44
     - 41
     - 42
   * - north
     - 67
     - 66
     - 70
     - 69

.. list-table:: Supply range as timed
   :header-rows: 1

   * - Supply
     - Nominal
     - Slow corner
     - Fast corner
   * - ``VDD``
     - 1.2 V
     - 1.08 V, 125 C
     - 1.32 V, -40 C
   * - ``IOVDD``
     - 3.3 V
     - 3.0 V, 125 C
     - 3.6 V, -40 C

The fast views of the SRAMs are the kit's -55 C views. The board must keep both supplies inside
these ranges at the die, since nothing was timed outside them.

The core grid was checked with each supply net fed at all four of its pads. Fed at the west pads
alone, the top's ``VDD`` drop rose to 2.25% against its 2.0% share and the west ``VSS`` pad carried
0.93 of its rating (grid check on a routed snapshot before release 1.0, run record "Full-load power
grid on the routed snapshot"; not repeated on a later layout). The current is not shared evenly. The
west and east pads sit next to the ping buffers and the lanes and carry most of it:

.. list-table:: Core current per supply pad at full load, 142.16 mW (make signoff of a clean checkout
   of 7eb7795, full-load grid check)
   :header-rows: 1

   * - Side
     - ``VDD``
     - ``VSS``
   * - west
     - 43.08 mA
     - 39.25 mA
   * - south
     - 11.80 mA
     - 12.04 mA
   * - east
     - 42.44 mA
     - 47.31 mA
   * - north
     - 6.67 mA
     - 5.40 mA

The kit rates no pad cell for current. We rated the supply pads from the narrowest section of their
own metal at 880 mA (``sg13g2_IOPadVdd``) and 110 mA (``sg13g2_IOPadVss``), so the east ``VSS`` pad is
the most loaded, at 0.43 of its rating. The pad cells draw a further 4.88 mW from the I/O supply at
full load, without the board loads.

Clocks
------

.. list-table:: Clocks at the pads
   :header-rows: 1

   * - Clock
     - Pin
     - Direction
     - Frequency
     - Period timed
     - Source
   * - ``clk``
     - 65
     - in
     - 115.2 MHz
     - 8.680 ns
     - board oscillator, core clock
   * - ``fea_clk``
     - 18
     - in
     - 4.8 MHz
     - 208.33 ns
     - front end A, with its data
   * - ``feb_clk``
     - 19
     - in
     - 4.8 MHz
     - 208.33 ns
     - front end B, with its data
   * - ``hin_clk``
     - 45
     - in
     - 25 MHz
     - 40.000 ns
     - host, with host-in data
   * - ``hout_clk``
     - 64
     - out
     - 28.8 MHz
     - 34.72 ns
     - ``clk`` divided by 4, with host-out data
   * - ``clk`` in scan shift
     - 65
     - in
     - 25 MHz
     - 40.000 ns
     - tester

The periods are the shortest that were timed. ``clk`` must in addition be at least 768 times the sample
rate. The front-end and host-in clocks are asynchronous to ``clk`` and to each other.

The constraints take every clock at a 50% duty cycle and model no jitter of their own. Each clock
carries 0.26 ns of setup and 0.05 ns of hold uncertainty, and that is the whole allowance for the
period jitter of ``clk``, so the oscillator's cycle-to-cycle jitter must stay well inside 0.26 ns. The
forwarded clocks travel with their data, so their jitter is part of the input budgets below.

Functional and memory-test timing uses only the rising edge of ``clk``. Its falling edge times only
the scan lockup latches (under the one-period bound on crossings) and, in scan shift, the host-out
launch registers. The duty cycle of ``clk`` therefore enters the functional modes only through the
cells' minimum pulse widths, which sign-off's pulse-width check meets with at least 2.75 ns to spare
on each 4.34 ns phase (lane clock pins, slow corner, make signoff of a clean checkout of
7eb7795). In scan shift the constraints take 20 ns phases.

Resets and synchronizers
------------------------

- ``rst_n`` must be held low for at least 1 us with every clock running (four periods of the slowest
  clock). Assertion is asynchronous. The clocks must not stop during reset, since the testbench
  results for the front-end pointer synchronizers hold only with ``clk`` running (see Known limits).
- Release is synchronized in each domain by a two-flop ``cvl_reset_sync``. If ``rst_n`` rises at
  least 1 ns away from the edges of each clock, the core leaves reset on the second rising ``clk``
  edge, ``hout_clk`` first rises on the fourth, and host-in bytes are taken from the one sampled on
  the fourth rising ``hin_clk`` edge. Earlier host-in bytes are dropped.
- ``sync``, the external ping trigger, is taken on its rising edge through a two-flop ``cvl_sync`` on
  ``clk``. It must stay high or low for at least two ``clk`` cycles.
- In test mode every reset follows the ``rst_n`` pad, which must be held high while shifting.

.. list-table:: Crossings
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - ``rst_n``
     - ``clk``, ``hin_clk``, ``fea_clk``, ``feb_clk``
     - ``cvl_reset_sync`` in each domain, asserted asynchronously
   * - ``sync``
     - ``clk``
     - ``cvl_sync``
   * - ``fea_clk``, ``feb_clk``
     - ``clk``
     - asynchronous FIFO of 16 words, Gray pointers through ``cvl_sync``
   * - ``hin_clk``
     - ``clk``
     - asynchronous FIFO of 16 bytes
   * - ``clk``
     - ``hout_clk``
     - none, divided from ``clk`` and timed with it

Timing at the pins
------------------

Sign-off times the chip in each mode at the slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C)
corner, with its own extraction, propagated clocks and 5% on-chip variation. Port budgets count from
the clock's edge at its own pin. Every input is driven with a 1.0 ns transition, and every output
drives 10 pF. A margin is sign-off's slack, after the clock uncertainty, and the worst pin and corner
over the functional and memory-test modes is given (they agree at every pin).

Inputs
~~~~~~

An input's setup margin is how much later than its budget the data may arrive, and its hold margin
how much earlier than 2 ns after the edge it may change. The last column gives the same as the chip's
own setup and hold time at its pins.

.. list-table:: Input pins, whole sign-off of the chip (make signoff of a clean checkout of 7eb7795,
   timing reports of the slack check)
   :header-rows: 1

   * - Pins
     - Budget after the rising edge of the own clock
     - Setup margin
     - Hold margin
     - Setup / hold at the pins
   * - ``fea_frame``, ``fea_data`` (``fea_clk``)
     - valid from 94 ns, held to 2 ns
     - +110.83 ns, ``fea_data[10]``, slow
     - +1.41 ns, ``fea_data[9]``, slow
     - 3.50 / 0.59 ns
   * - ``feb_frame``, ``feb_data`` (``feb_clk``)
     - valid from 94 ns, held to 2 ns
     - +113.19 ns, ``feb_data[0]``, slow
     - +0.91 ns, ``feb_frame``, slow
     - 1.14 / 1.09 ns
   * - ``hin_valid``, ``hin_data`` (``hin_clk``)
     - valid from 20 ns, held to 2 ns
     - +18.67 ns, ``hin_data[7]``, slow
     - +1.02 ns, ``hin_data[3]``, slow
     - 1.33 / 0.98 ns

Note that the inputs' hold margins are smallest at the slow corner, where the clock pad and tree
slow down more than the data pad. At the fast corner they are +1.69, +1.46 and +1.55 ns.

Outputs
~~~~~~~

.. list-table:: Output pins into 10 pF, whole sign-off of the chip (make signoff of a clean checkout of
   7eb7795, slack check)
   :header-rows: 1

   * - Pins
     - Requirement
     - Setup margin
     - Hold margin
   * - ``tx_gate``, ``tr_switch``, ``status``
     - at most 12 ns from the rising ``clk`` edge at its pin (two-cycle path)
     - +2.658 ns, ``tr_switch``, slow
     - +2.469 ns, ``status``, fast
   * - ``hout_valid``, ``hout_data``
     - valid 15 ns before the rising edge of ``hout_clk`` at its pin, held 0 ns after it
     - +0.662 ns, ``hout_data[3]``, slow
     - +17.081 ns, ``hout_valid``, fast

The host-out setup margin is sign-off's ``output_setup`` item of the functional and memory-test modes
at the slow corner (+1.194 ns typical, +1.472 ns fast), and the other margins are the worst pins of
the same run's timing reports. In scan shift host-out has +1.077 ns (``hout_data[7]``, Scan shift
below). The host-out margin is the smallest setup slack of the whole run. The worst path inside the
chip has +0.979 ns, from ping buffer 3's read data into its register. Release 1.2 had +0.670 ns on ``hout_data[3]`` and
+1.085 ns in scan shift (make signoff of 6b4990a).

The pin timing session reports the same paths as times at the pins. Its figures here come from the
layout of release 1.1, where it read 9 to 84 ps less margin than sign-off at every output, most on
host-out at the slow corner (+0.587 against +0.665 ns on ``hout_data[3]``, make signoff of a46b5dd).
Both read the same extraction and the same wire capacitance (1.46 fF on the launch register's output
net); the difference is the load pins. The router's timer, which runs the session, takes the upper end
of a pin's ``rise_capacitance_range`` in the Liberty (0.0121 pF for the ``sg13g2_inv_4`` behind the
``hout_data[3]`` register), where sign-off's timer takes its ``rise_capacitance`` (0.0108 pF). On the
layout of release 1.0 the two agreed within 9 ps; its host-out paths were buffered differently and were
not compared pin by pin. The times below are the session's, the more pessimistic.

.. list-table:: Output times at the pins (pin timing session on the layout of a46b5dd)
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - ``tx_gate``, ``tr_switch``, ``status``: latest clock-to-out
     - 8.32 ns
     - 5.07 ns
     - 3.42 ns
   * - the same, earliest clock-to-out
     - 6.73 ns
     - 3.92 ns
     - 2.58 ns
   * - ``hout_valid``, ``hout_data``: settled before the rising edge of ``hout_clk``
     - 15.85 ns
     - 16.41 ns
     - 16.68 ns
   * - the same, held after the rising edge of ``hout_clk``
     - 17.37 ns
     - 17.18 ns
     - 17.13 ns
   * - output transition (10% to 90%), rise / fall
     - 2.81 / 2.66 ns
     - 1.83 / 1.70 ns
     - 1.30 / 1.21 ns

Times are taken at the 50% points at the bond pad, with the common part of the clock paths counted
once. Host-out data therefore change between 17.13 ns (fast) and 18.87 ns (slow) after a rising edge
of ``hout_clk``, around the middle of its 34.72 ns period.

The board load moves these figures. With 15 pF and 20 pF on every output instead of 10 pF, the
slow-corner margins become +0.503 and +0.420 ns on host-out and +2.547 and +1.671 ns on
``tx_gate``, ``tr_switch`` and ``status`` (pin timing session on the layout of a46b5dd, with the load
set before the extraction is read; not a sign-off). A larger load must be timed again.

Asynchronous inputs
~~~~~~~~~~~~~~~~~~~

``rst_n`` and ``sync`` are bounded to one core period (8.68 ns) from the pad to their first flops,
with hold cut. The smallest margins in sign-off are +5.215 ns on ``rst_n`` (slow) and +8.07 ns on
``sync`` (fast) in the functional modes, and +2.702 ns on ``rst_n`` in scan shift (slow), where it
reaches every reset pin through the test bypass (make signoff of a clean checkout of 7eb7795, timing
reports of the slack check).

Scan shift
~~~~~~~~~~

.. list-table:: Tester pins in scan shift at 40 ns, whole sign-off of the chip (make signoff of a clean
   checkout of 7eb7795, slack check and its timing reports)
   :header-rows: 1

   * - Pins
     - Budget after the rising ``clk`` edge
     - Setup margin
     - Hold margin
   * - ``scan_en``, ``fea_*``, ``feb_*``, ``hin_*`` inputs
     - valid from 10 ns, held to 2 ns
     - +8.23 ns, ``scan_en``, slow
     - +0.42 ns, ``hin_data[3]``, slow
   * - every output
     - valid 10 ns before the next rising edge, held 0 ns
     - +1.077 ns, ``hout_data[7]``, slow
     - +2.425 ns, ``hout_clk``, fast

Chains 2 and 7 end on host-out launch registers, which take the falling edge of ``clk`` in test mode.
Their outputs (``hout_data[2]`` and ``hout_data[7]``) settle up to 28.7 ns after the rising edge at the
slow corner, so the tester must strobe in the last 10 ns of the period, as the constraints assume.

Power
-----

Sign-off takes power at the typical corner on the activity of the testbench's workload run, and
counts each lane with the power of the lane's own sign-off run. The figures of release 2.0 include
the spare cells, whose flops are clock sinks:

.. list-table:: Power on the workload, typical corner
   :header-rows: 1

   * - Part
     - Power
     - Run
   * - top logic with its spare cells, with 5.34 mW of clock tree and 0.015 mW in the ping buffers
       and scratch SRAM
     - 17.20 mW
     - whole sign-off of the chip, make signoff of a clean checkout of 7eb7795 (power check)
   * - pad cells, without the board loads
     - 3.58 mW
     - whole sign-off of the chip, make signoff of a clean checkout of 7eb7795 (power check)
   * - each lane with its spare cells, with 0.30 mW in its bank SRAM
     - 5.31 mW, 21.26 mW for four
     - whole sign-off of the lane, make signoff of a clean checkout of 7eb7795 (power check)
   * - chip, release 2.0
     - 42.03 mW
     - whole sign-off of the chip, make signoff of a clean checkout of 7eb7795 (power check)
   * - chip, release 1.2 (ECO 1 on release 1.1's layout)
     - 41.52 mW
     - whole sign-off of the ECO's chip, make signoff of 6b4990a
   * - chip, release 1.1
     - 41.45 mW
     - whole sign-off of the chip, make signoff of a46b5dd

The workload's host clock stops while the bench waits for pings (interface document, "Host packets").
On the layout of release 1.1, the workload with ``hin_clk`` running throughout gave 41.71 mW (sign-off
of the clean checkout of 88dbbdf), so a host that keeps its clock running costs about 0.25 mW more.

.. list-table:: Static IR drop and full load
   :header-rows: 1

   * - Case
     - Figure
     - Run
   * - IR drop on the workload
     - 0.356% at the top, 0.031% in a lane
     - whole sign-off of both levels, make signoff of a clean checkout of 7eb7795 (IR check)
   * - power at full load: memory test at the fast corner, every SRAM charged a read and a write in
       every cycle
     - 142.16 mW, of which 4.88 mW in the pad cells and 55.26 mW in the SRAMs
     - make signoff of a clean checkout of 7eb7795 (full-load grid check)
   * - IR drop at full load
     - ``VDD`` 1.132% at the top and 1.273% with the lane's own, ``VSS`` 0.729% and 0.891%
     - make signoff of a clean checkout of 7eb7795 (full-load grid check)
   * - electromigration at full load
     - worst Metal5 at 0.27 of the kit's DC limit, worst via (``TopVia2``) at 0.11, worst supply pad
       (east ``VSS``) at 0.43 of its rating
     - make signoff of a clean checkout of 7eb7795 (full-load grid check)

The full-load figure is an upper bound for the SRAMs, since no March C- cycle does a read
and a write, and it is the load for which the grid and the supply pads were sized. Neither figure
holds the power that the pads spend on the 10 pF board loads.

Host software
-------------

- At most one register or bin read may be outstanding. The response to a read comes before a pending
  velocity report, and a packet on host-out is never interrupted.
- The latency of a velocity report is not fixed to the cycle. Software must wait for the packet and
  not count ``hout_clk`` periods.
- Byte 15 of a velocity report carries the ping pairs of the fitted average (1 to 16) in bits 7:3
  and the bottom cell in bits 2:0, so software can weight each velocity by its pairs. The field is
  part of the design's RTL from release 2.0 on, as ECO 1 added it to release 1.2. A chip of release
  1.1 sends 0 in bits 7:3, which software can take as the mark of the older chip. The pairs are
  those that the sequencer held for the average, not the ``AVG_N`` register as last written
  (interface document, "Velocity report").
- A BIST run is accepted only between averages. Start it with ``COMMAND.BIST_START``, wait for
  ``STATUS.BIST_DONE`` and read ``BIST_RESULT``. The ``status`` pad shows the aggregate pass after a run.
- Changing the window start, interval or shift restarts averaging: the next ping only fills the ping
  buffers.

Test
----

- Scan: ``test_mode`` = 1 switches every domain to ``clk`` and takes every reset from the ``rst_n`` pad,
  which must be held high while shifting. Eight chains of at most 1,200 flops run from
  ``fea_data[7:0]`` to ``hout_data[7:0]``. Shift at up to 25 MHz with ``scan_en`` = 1, capture with
  ``scan_en`` = 0. The chains hold 1,186 to 1,189 flops each, with the spare flops left out, and
  were shifted on the routed netlist (make signoff of a clean checkout of 7eb7795, netlist checks and
  scan simulation).
- Memory test: one March C- run tests all nine SRAMs in parallel at 115.2 MHz. It took 5,152 cycles in
  the testbench and 5,150 to 5,152 cycles from the start to the ``status`` pad on the routed netlist,
  over 13 start phases (make signoff of a clean checkout of 7eb7795, memory test simulation).

Metal-only changes
------------------

From release 2.0 both levels carry spare cells ("Spare cells" in the floorplan part of the
specification), so a later change of the logic can be made in metal alone. Release 2.1 was the first
such change: ECO 2 (``FAIL_RUN`` and the bottom-lost status choice) on release 2.0's die, made on its
spares, with the lane unchanged (run record "ECO 2"). The cells, their places, the fill cells and
every base layer stay as released, and so do the layers that hold no signal wire:

.. list-table:: Layers in a metal-only change
   :header-rows: 1

   * - Layers
     - Change
     - Reason
   * - base layers up to ``Cont``, and ``Metal1``
     - frozen
     - ``Metal1`` holds the cells' own shapes, their pins and the rails; the router reaches the pins
       from ``Via1``, whose ``Metal1`` enclosure lies inside the pin, and routes signals on ``Metal2``
       to ``Metal5`` only
   * - ``Via1``, ``Metal2``, ``Via2``, ``Metal3``, ``Via3``, ``Metal4``, ``Via4``, ``Metal5``
     - changed where nets are cut, joined and routed again, with the fill of those layers
     - the signal layers and their vias
   * - ``TopVia1``, ``TopMetal1``, ``TopVia2``, ``TopMetal2``
     - frozen
     - they carry the core ring and straps alone

A change therefore costs eight masks. ECO 2 changed exactly those eight: the comparison of its GDS
with release 2.0's, layer by layer and fill included, finds every other layer equal
(``make masks-check CHIP_LAYOUT=build/flow/eco2`` at commit 6c79869). A change in the lane is made once in the lane's
layout and reaches all four lanes through the chip's GDS merge.

ECO 2 is the scripted stage ``flow/eco2.tcl`` on release 2.0's routed database, run by ``make eco``
at commit 6c79869. Release 3.0 holds its change in the RTL, so its stage, patches and sign-off
configuration stay in the tree outside the build, as the model for the next change. Its steps, as
corrected by what its runs showed:

1. Write the change as a delta between nets that the released chip already has (``eco/``): the new
   registers and their logic, and each changed output ORed into the released term that it extends.
   The cut points are named by instance and pin (``eco/eco2_cuts.txt``). The delta is synthesized from
   the spare types and the tie cells alone. Taking the whole cones of the changed registers from a
   synthesis of the changed RTL, as ECO 1 did, would have copied the register file's read mux, some
   hundreds of cells, for eight read bits. The equivalence check of the changed layout against the
   synthesis of the changed RTL proves the cut points.
2. Move each load that the patch takes over off its released net first. A source found later may
   otherwise be tapped on a buffered copy behind that load, which closes a loop.
3. Map each cell onto the nearest free spare of its type, by query (a spare is named
   ``spare_<island>_<index>``, its master gives its type, and it is free while its output has no
   net). Cells whose neighbours are known choose first, and the cones of the new flops before the
   rest, since their paths run from register to register. Lift each spare's ``dont_touch`` while its
   pins are reconnected and set it again.
4. Tap each source on the copy of its buffer tree that still has room under the fanout limit of 8.
   A new flop takes the reset of the registers beside it, keeps its clock, and joins the chain whose
   core-clock flop lies nearest, in front of that flop, so that no lockup latch is needed.
5. Drive every new net of six loads or more from a free spare buffer at the centre of its loads. In
   the first layout an x1 spare drove the count's enable across the islands, and the count's path
   missed by 0.054 ns in the flat timing across the lanes.
6. A tie net that has lost its last load goes, and its tie cell keeps an open output like a free
   spare.
7. Start an incremental global route, destroy the wires of every touched net, end it, and route with
   ``detailed_route`` on ``Metal2`` to ``Metal5``. No cell is placed, moved, resized or added, so
   neither detailed placement nor repair runs, and the antenna check must pass without new diodes.
8. Write the DEF, netlist and extraction, and merge, seal and fill the GDS as in the flow. The fill
   rule reads each layer's own shapes, so the frozen layers get their released fill again.

Sign-off judges the changed layout with the level's configuration and a ``[frozen]`` table that
starts from the released routed DEF (``signoff/turkana_cvl_eco2.toml``):

.. code-block:: toml

   [frozen]
   start = "$flow/top/final.def"
   keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
   layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

Its goals on ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` are 0, and
``nets_rerouted`` is bounded from the patch's estimate. Sign-off's frozen check thus holds the cells
and their places, the base layers, the clock tree, the pins and the grid's top layers. It reads a
layer in ``layers`` as its wires, vias and fill, so a ``Via1``, whose ``Metal1`` enclosure lies inside
the pin it lands on, is a change on ``Metal1``. The spares carry no ``Via1`` on their pins, and every
used spare needs at least one on its output, so a change on these spares must leave ``Metal1`` out
of ``layers``, and with it every signal layer from ``Metal1`` to ``Metal5``. The ``Metal1`` mask is
held by the project's mask comparison instead (``scripts/mask_diff.py``, seen to fail on a box added on
``Metal1``), which found eight masks changed in ECO 2 and ``Metal1``, its pins and its fill equal.
Spares with a ``Via1`` already on each pin, which the spare plan leaves open (run record "Spare cells: remap of ECO 1 and
sizing", "Verdict after ECO 2"), would let a later die hold ``Metal1`` in the table too.

Known limits
------------

- Hold is thin at the fast corner. The worst is in scan shift, from the lockup latch in front of
  ``u_host_tx.hout_valid`` to its scan input: +0.076 ns in sign-off and +0.057 ns in the flat timing
  across the lanes. In the functional and memory-test modes the worst is +0.113 ns in sign-off and
  +0.086 ns in the flat timing, between two registers of ``u_sample`` (make signoff of a clean checkout
  of 7eb7795, slack check and flat timing). The scratch SRAM's data input, the thinnest of release 1.1
  at +0.073 ns, has more than these since the SRAM clock taps were aimed again (run record "SRAM clock
  taps").
- Every timing figure through an SRAM and the SRAMs' share of power rest on the kit's Liberty views of
  the two macros, at all three corners, and are estimates to that extent. This holds for the hold
  margins at the SRAMs and for the read path, which the kit's slow view puts at 6.4 to 6.6 ns of the
  8.68 ns period. On the workload the SRAMs take about 1.2 mW of the 42.03 mW (make signoff of a
  clean checkout of 7eb7795, power check), at full load 55.26 mW of the 142.16 mW (make signoff of a
  clean checkout of 7eb7795, full-load grid check), charged from the fast view's access energies.
- Four of the chip's 30 drawn mutants and one of the lane's 30 survive the testbenches (make signoff of
  a clean checkout of 7eb7795 at both levels, mutants check). Three of them touch the system: a
  front-end pointer synchronizer without reset is harmless only because ``clk`` runs through reset,
  the window close may move by one ``clk`` cycle (so a report's latency is not exact to the cycle),
  and a stuck-high BIST read enable in a lane turns BIST writes into write-throughs that no compared
  read sees. The others (``read_count[6]``, the fitter's clock gate held on while idle) change no
  output. Of the chip's control draw, 18 of 20 are caught; its two survivors, the converter's
  ``STAGE_TOP`` match inverted for ``top`` and the end test of ``read_lag`` at the same-ping zero lag
  held at 0, are argued in the verification plan.
- The package drawing is not fixed. The pad list assumes a 10 x 10 mm QFN-72 body, and its bond wires
  run from 3.50 mm up to 4.89 mm at the corner pins 36 (``IOVSS``) and 55 (``hout_data[7]``). The
  assembly house must confirm them. The pin timing stops at the bond pad, with the wire, the lead and
  the board lumped into the 10 pF.
- The pin timing session read up to 84 ps less output margin than sign-off on the layout of release
  1.1, because its timer takes the upper end of the load pins' capacitance ranges (Timing at the
  pins). Its times at the pins are the more pessimistic.
- The testbench's eight runs took 42 s together in the chip's sign-off run of release 2.0, beside the
  layout checks (make signoff of a clean checkout of 7eb7795, bench check), so the 40 s that sign-off
  asks for is not met there. Sign-off notes this without failing. The same bench took 37.5 s on an
  idle machine (mean of three checks of commit 981d386) and 45 to 55 s under the load of other runs
  (run record "Testbench run time"). In make signoff of 6b4990a, release 1.1's bench took 48 s and
  the bench patched for ECO 1 56 s. The time matters for the netlist simulations and the mutants, not
  the chip.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it is
     - Figures taken here
   * - make signoff of a clean checkout of 7eb7795
     - release 2.0: both levels' whole sign-off runs (SIGNOFF PASS) and the layout checks, in a clean
       checkout of commit 7eb7795, with the chip's timing reports by mode and corner
     - input and output margins, asynchronous inputs, tester pin margins in scan shift, hold, pulse
       width, chip, lane and pad power, drop, full-load power, drop, pad currents and
       electromigration, scan chain lengths, scan and BIST on the routed netlist, mutants, bench time
   * - make signoff of a46b5dd
     - release 1.1 (run record "Release 1.1"): both levels' whole sign-off runs (SIGNOFF PASS) and the
       layout checks, in a clean checkout of commit a46b5dd, with the chip's timing reports by mode and
       corner
     - release 1.1's chip power and host-out margin
   * - make signoff of 6b4990a
     - release 1.2 (run record "Release 1.2"): the lane's, release 1.1's and the ECO's whole sign-off
       runs (SIGNOFF PASS) and the layout checks on the ECO's layout, in a clean checkout of commit
       6b4990a
     - release 1.2's host-out margins, chip power and bench times
   * - sign-off of the clean checkout of 88dbbdf
     - the chip's whole sign-off on release 1.1's layout, with ``hin_clk`` running through the workload
     - power with the host clock running
   * - pin timing session on the layout of a46b5dd
     - ``scripts/pin_timing.tcl`` in the router (``make pin-timing``), once per mode and corner, on the
       routed DEF with the extraction of that sign-off run, and again at the slow corner with 15 pF and
       20 pF set on every output before the extraction is read
     - times at the pins, transitions, the 15 pF and 20 pF margins
   * - grid check on a routed snapshot before release 1.0
     - run record "Full-load power grid on the routed snapshot"
     - the west-only feed
   * - pad list
     - "Pads and bonding", written from the routed chip
     - supply pins, bond wires

``make pin-timing`` runs the pin timing session once per mode and corner, after the chip's sign-off
run, whose extraction it reads, and writes ``build/pins/top/MODE_CORNER.txt``. It fails when a pin of an
interface has no timed path or a negative slack, or when a net off the pad nets lacks parasitics.
