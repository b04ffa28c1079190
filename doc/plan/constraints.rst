Timing constraints
------------------

The chip and the lane are each timed in three modes. In ``func`` and ``mbist`` the core clock runs at
8.680 ns with the front-end and host clocks beside it. In ``shift`` the only clock is ``clk`` at 40 ns,
which the test muxes pass to every domain. Every clock gets 0.26 ns of setup and 0.05 ns of hold
uncertainty, and every cell and net is derated by 5% early and late.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Defined at
     - Period (ns)
     - Modes
   * - ``clk``
     - port ``clk``
     - 8.680
     - func, mbist
   * - ``clk``
     - port ``clk``
     - 40.000
     - shift
   * - ``fea_clk``, ``feb_clk``
     - their ports
     - 208.33
     - func, mbist
   * - ``hin_clk``
     - port ``hin_clk``
     - 40.000
     - func, mbist
   * - ``hout_div``
     - output ``X`` of the mux in ``u_clk_rst.u_mux_hout_div``, divided by 4 from ``clk``
     - 34.72
     - func, mbist
   * - ``hout_clk``
     - port ``hout_clk``, generated from ``hout_div``
     - 34.72
     - func, mbist

``hout_div`` is defined at the test mux after the divider flop and not on the flop itself, because the
tree builder stops on a clock generated at a register output. The mux select is ``test_mode``, which case
analysis holds, so the divided clock's latency is traced through the divider flop alone.

The front-end and host-in clocks are asynchronous to ``clk`` and to each other. They are not put into
clock groups, because a group would remove the bound on the crossings below.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Macro checks
   * - func
     - 0
     - 0
     - all six
     - functional and BIST ports
   * - mbist
     - 0
     - 0
     - all six
     - BIST ports (``A_MEN`` held at 0)
   * - shift
     - 1
     - free
     - ``clk`` only
     - all

The memory test runs at speed on the functional clocks, so ``mbist`` keeps every clock and port budget
of ``func``. The one difference is that ``A_MEN`` of every macro is held at 0 by case analysis, since
the functional side keeps it low for the whole run. The macro models condition their address, data and
write-enable checks on ``A_MEN``, so these drop out and the ``mbist`` reports show the BIST port paths
to the nine scattered macros, the main risk of the memory test. ``A_MEN`` itself stays timed in
both modes. In ``func`` the BIST ports stay timed as well, because a run is started from functional
operation.

``scan_en`` is left free in ``shift``, so that both shift and capture paths are timed on ``clk``. With
``scan_en`` held at 1, capture would never be timed, and a Gray-pointer synchronizer could capture
wrongly on silicon. No functional crossing exception applies in ``shift``, since every domain runs on
``clk`` there.

``make timing`` also times the placed chip in ``shift`` and checks that capture is covered: every scan
flop whose D is not tied must have a timed path to D. On the placed chip 5,403 of the 5,411 scan flops
have one, and the other 8 have D tied off. The worst capture path meets by 6.3 ns and the worst shift
path by 19.1 ns against the 40 ns clock. Note that the timer keeps timing D with ``scan_en`` held at 1,
because it does not apply the scan flops' condition on SCE, so the check cannot tell a held
``scan_en``. It does fail on a file that leaves ``test_mode`` at 0 (670 flops without a path).

Port budgets
~~~~~~~~~~~~

The chip's ports are pads, so their budgets count from the clock's edge at its own pad (pin timing).
The ports carry no reference pin: a reference register inside the core would add the clock tree's
latency to both bounds and break the 2 ns minimum. Every input has a 1.0 ns transition and every output
a 10 pF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Max (ns)
     - Min (ns)
     - Modes
   * - ``fea_frame``, ``fea_data``
     - ``fea_clk``
     - 94 (input)
     - 2
     - func, mbist
   * - ``feb_frame``, ``feb_data``
     - ``feb_clk``
     - 94 (input)
     - 2
     - func, mbist
   * - ``hin_valid``, ``hin_data``
     - ``hin_clk``
     - 20 (input)
     - 2
     - func, mbist
   * - ``hout_valid``, ``hout_data``
     - ``hout_clk``
     - 15 (output)
     - 0
     - func, mbist
   * - ``tx_gate``, ``tr_switch``, ``status``
     - ``clk``, two cycles
     - 5.36 (output)
     - 0
     - func, mbist
   * - every input but the clocks, ``rst_n``, ``sync`` and ``test_mode``
     - ``clk``
     - 10 (input)
     - 2
     - shift
   * - every output
     - ``clk``
     - 10 (output)
     - 0
     - shift

The derived figures are:

- Host-out: data leave on the falling edge of ``hout_div``, 17.36 ns before the next rising edge of
  ``hout_clk``. With 15 ns outside and 0.26 ns of uncertainty, 2.10 ns remain for the skew between the
  ``hout_clk`` pad path and the data pad paths.
- Transmit control and status: 12 ns clock-to-out is met as a two-cycle path with an output delay of
  2 x 8.68 - 12 = 5.36 ns.
- ``scan_en`` in the flow constraints: 2 ns against the 8.68 ns clock, which leaves most of a period to
  its buffer tree and is far inside the 30 ns that shift allows.

The lane has no pads. Its budgets count from the mean clock arrival at its registers, through the
sign-off helper's ``at_mean_arrival``. Every lane pin is registered beside it, and the top gets 60% of
the period on both sides.

.. list-table::
   :header-rows: 1

   * - Lane pins
     - Max (ns)
     - Min (ns)
     - Modes
   * - every input but ``clk``
     - 0.6 x 8.68 = 5.208
     - 0
     - func, mbist
   * - every output
     - 5.208
     - 0
     - func, mbist
   * - every input but ``clk``
     - 0.6 x 40 = 24
     - 0
     - shift
   * - every output
     - 24
     - 0
     - shift

The minimum delays are 0 on both sides. The top's registers are clocked from a tree that is balanced
to the lane's view, so an input cannot change before the mean arrival, and the launching flop's
clock-to-output and the top wire are left as margin for the skew between the levels. On the output side
the top's capture register gets its hold from the lane flop's clock-to-output and from the top's own
wire, which flat timing checks. The lane pins are driven by ``sg13g2_buf_4`` and load 50 fF, about
the wire and pin of a 300 um run across the spine.

Exceptions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``set_multicycle_path -setup 2`` and ``-hold 1`` to ``tx_gate``, ``tr_switch``, ``status``
     - func, mbist
     - the registers behind these pads change only in cycles where a free-running toggle is set, so
       they never change in two consecutive cycles (the testbench asserts it)
   * - ``set_max_delay 8.68`` and ``set_false_path -hold`` from ``rst_n`` and ``sync``
     - all
     - ``rst_n`` is released through ``cvl_reset_sync`` in each domain (through the test bypass in
       shift) and ``sync`` enters ``cvl_sync``
   * - ``set_max_delay 8.68 -ignore_clock_latency`` and ``set_false_path -hold`` between ``clk`` and
       each of ``fea_clk``, ``feb_clk``, ``hin_clk``, both ways
     - func, mbist
     - Gray pointers and port-open levels cross through ``cvl_sync``, FIFO words are read only after
       their pointer has crossed, and the front-end port resets enter their domains through
       ``cvl_reset_sync``
   * - ``set_max_delay 8.68 -ignore_clock_latency`` to every ``A_BIST_EN``
     - func, mbist
     - the pin has no timing arc in the macro model, and it changes only with both memory enables low
       for a cycle on each side
   * - ``set_case_analysis 0`` on every ``A_MEN``
     - mbist
     - the functional side holds it low during a run
   * - ``set_case_analysis`` on ``test_mode`` and ``scan_en``
     - all
     - the mode itself

One period (8.68 ns) is the longest bound the specification allows on a crossing. It is also the right
bound for a Gray pointer, which must settle within one period of the faster clock, so that no more than
one bit is in flight.

Scan inputs in functional modes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan inputs share the ``fea_data[7:0]`` pads, whose functional budget counts from ``fea_clk``. A
chain head fed straight from such a pad is a scan data pin on ``clk``, so once the chains are stitched,
``func`` would time a ``fea_clk`` to ``clk`` crossing into it against the 8.68 ns bound with the 94 ns
input delay in front. The scan data check of the kit's scan flops is not conditioned on the scan
enable, so case analysis on ``scan_en`` does not remove it. The chain heads must therefore be gated by
``test_mode``, the lanes' ``scan_in`` in the top RTL and the heads of chains 4 to 7 where they are
stitched, so that case analysis leaves them constant in ``func`` and ``mbist``.

Further along a chain, a lockup latch stands wherever the chain passes to another clock net, and the
next scan data pin is clocked by the other domain. In ``func`` and ``mbist`` these scan data paths are
timed as crossings under the one-period bound above. A chain can also pass between two pad clocks that
no other path joins (``hin_clk`` into ``fea_clk`` read -0.94 ns after routing), so every path that
leaves a lockup latch gets the same bound. Sign-off's
crossing search holds ``scan_en`` at 0 and does not follow scan paths, so they need no scheme of their
own. The latches themselves are listed as allowed latches in the sign-off configuration.

Files
~~~~~

.. list-table::
   :header-rows: 1

   * - File
     - Read by
   * - ``constraints/turkana_cvl_func.sdc``, ``_mbist.sdc``, ``_shift.sdc``
     - sign-off, one per mode
   * - ``constraints/turkana_cvl_flow.sdc``
     - synthesis and layout of the chip
   * - ``constraints/cvl_lane_func.sdc``, ``_mbist.sdc``, ``_shift.sdc``
     - sign-off of the lane, one per mode
   * - ``constraints/cvl_lane_flow.sdc``
     - synthesis and layout of the lane

The flow files read the ``func`` file beside them and free ``test_mode`` and ``scan_en``, so that
synthesis and layout also see the shift paths and repair their hold. With the test pins free, ``clk``
also reaches the front-end and host-in registers through the test muxes, and the scan outputs reach
``hout_data``. The chip's flow file cuts these test-only pairings, which the ``shift`` constraints
time. Both flow files also cut the scan inputs from the scan outputs, which are joined by plain wires
until the chains are stitched.

Before the clock tree is built, the functional file gives ``hout_clk`` 3.90 ns of source latency. With
ideal clocks the forwarded clock's edge is taken at its port, although it leaves through its own 16 mA
pad into 10 pF, while the data paths count their pads. The stand-in is measured, not estimated:
``flow/top/forwarded_clock.tcl`` (part of ``make timing``) defines the divided clock at the output of
the mux, which the ``hout_clk`` pad and the launch flops share, propagates it on the placed chip, and
takes the latency at the port less the latency at the launch flops. The pad path at 10 pF came to
4.35 to 4.61 ns and the inverter ahead of the launch flops to 0.53 to 0.71 ns on the placements so far,
so the stand-in is 3.82 to 3.90 ns, and the larger value is used. With it the host-out outputs meet at
placement (+0.19 ns on the last one). Once the tree exists, ``clock_tree_built`` is set, the latency is left out and the
propagated clocks trace both pad paths.

The timer's own setup check lists ``hout_clk`` and the first ``sync`` flop as unconstrained. The first
is the forwarded clock's pad, and the second is bounded by the ``set_max_delay`` on ``sync``, which the
stage check and sign-off both count as a bound.

The ``mbist`` and flow files locate their ``func`` file through ``info script``, so they must be read in
place. The lane files source ``/opt/signoff/sdc.tcl``, and synthesis must be given that folder for it.
The flow sources the lane's flow file again after the clock tree is built, with ``clock_tree_built``
set, so that the budgets move to the mean clock arrival.

The lane's timing views for the top are written from ``cvl_lane_func.sdc`` with its
``set_driving_cell`` line left out, because a driving cell in the view adds its delay to every arc and
hides hold at the top.

Open items
~~~~~~~~~~

Open items stand in ``signoff/pending``. The first whole run on the routed chip met setup (+0.04 ns),
hold (+0.09 ns) and the host-out window (+0.58 ns at the slow corner) with propagated clocks. The reset
crossings are still open.
