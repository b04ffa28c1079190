Scan
====

Every functional flop of the chip and of its four lanes is a scan flop (``sg13g2_sdfrbpq``), 9,517 in
release 3.0 (5,733 at the top and 946 in each lane), stitched into eight chains from the front-end A data pads
to the host-out data pads. Test mode switches every domain clock to ``clk`` through its ``cvl_clk_mux``
and takes every domain reset straight from the ``rst_n`` pad, so a chain shifts on one clock and a
shifted value never resets a flop. Chains 0 to 3 each pass one lane (946 flops between the lane's
``scan_in`` and ``scan_out``) and then flops of the top, and chains 4 to 7 hold flops of the top alone.
The nine SRAMs are not scanned, and the 102 spare flops (62 at the top and 10 in each lane) are on
no chain (see Spare flops below).

Pins
----

.. list-table::
   :header-rows: 1

   * - Pad
     - During the scan test
   * - ``test_mode``
     - 1, from before the first clock to the end of the test
   * - ``scan_en``
     - 1 to shift, 0 for a capture clock
   * - ``rst_n``
     - 1, and a pulse low clears every flop
   * - ``clk``
     - shift and capture clock, 25 MHz (40 ns)
   * - ``fea_data[7:0]``
     - scan inputs of chains 0 to 7
   * - ``hout_data[7:0]``
     - scan outputs of chains 0 to 7
   * - ``fea_clk``, ``feb_clk``, ``hin_clk``
     - held low, since test mode replaces them with ``clk``
   * - other inputs
     - held at 0, or driven as the pattern asks in a capture cycle

Sequence
--------

#. Power up with ``test_mode`` at 1 and ``rst_n`` low. In test mode the reset reaches every flop
   without a synchronizer, so a pulse of 1 us (as in the netlist bench) clears the chip without a
   clock.
#. Raise ``rst_n`` and hold it high for the rest of the test. A flush can also start from power-up,
   and the chains then read X until the first shifted bit comes out.
#. Set ``scan_en`` to 1 and shift. Each rising edge of ``clk`` moves every chain by one flop. Drive
   the scan inputs between 2 and 10 ns after a rising edge and strobe the scan outputs from 30 ns
   after it until the next rising edge. These are the input and output delays of the shift
   constraints. A load takes 1,190 clocks, the length of the longest chains. Chain 3 has 1,187
   flops, so the first 3 bits of its load fall out of its end.
#. For a capture, set ``scan_en`` to 0 and the functional inputs between 2 and 10 ns after the last
   shift edge, give one rising edge of ``clk``, and set ``scan_en`` back to 1 between 2 and 10 ns after
   it. Capture runs at the shift period.
#. Shift the result out while the next pattern is shifted in.

The host-out registers (``u_host_tx.hout_data[7:0]`` at the end of chain 2 and ``hout_valid`` at
the end of chain 7) run on the falling edge of ``hout_div``, so in test mode they take their bit on
the falling edge of ``clk``. A lockup latch in front of them keeps the shift order, and the scan
outputs of these chains change just after the falling edge, before the strobe window opens. With
``scan_en`` changed as above they capture at the falling edge before the capture edge and shift once
more at the falling edge after it, and the pattern tool must model them with that edge. The chain
order marks them.

Timing
------

Sign-off's ``shift`` mode (``constraints/turkana_cvl_shift.sdc``) times shift and capture together:
``clk`` at 40 ns with the uncertainties of the other modes, ``test_mode`` at 1 by case analysis,
``scan_en`` left free, 10 ns input and output delays at the pads (2 ns and 0 ns for hold), and
``rst_n`` bounded to one core period.

``runs/signoff.csv`` keeps only the worst slack over the three modes (setup +0.665 ns and hold
+0.059 ns). The shift figures come from sign-off's slack check, in the whole run of release 3.0 (make
signoff of a clean checkout of commit 8bc37d5):

.. list-table::
   :header-rows: 1

   * - Check, shift mode
     - Corner
     - Slack (ns)
     - Worst path
   * - output setup
     - slow
     - +0.706
     - ``u_host_tx.hout_data[1]`` (falling edge) to ``hout_data[6]``
   * - setup
     - slow
     - +1.840
     - ``rst_n`` under its 8.68 ns bound, to ``lane_antenna_163/A``
   * - recovery
     - slow
     - +2.261
     - ``rst_n`` to an operand network register (``u_operand.g_lane[1].a_index[1]``)
   * - hold
     - fast
     - +0.059
     - the lockup latch ``scan_lockup_25`` to the scan input of ``u_host_tx.hout_data[7]``

The worst setup is the half-cycle path of the falling-edge host-out registers to their pads, which
must settle 30 ns after the rising edge. Every path between flops, in shift and in capture, has more
setup slack than the bound on ``rst_n``. The worst hold is a step of chain 7, from the lockup latch
in front of the falling-edge ``hout_data[7]`` register into its scan input, and it is the worst hold
of the chip over the three modes.

Chains
------

The table is taken from the routed netlists of both levels by ``scripts/chain_order.tcl``. Its
lengths agree with the placement's chain list (``build/flow/top/chains.txt``, and 946 in the lane's
``build/flow/lane/chains.txt``), with the chain walk of the netlist checks and with the flush of the
netlist simulation. Clock domains are the functional ones, in the order the chain passes them from
the scan input, with the number of flops in each. A lockup latch (``sg13g2_dllrq_1``) sits wherever a
chain passes to another clock net, also between gated branches of ``clk``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Flops
     - Clock domains passed (flops)
     - Lockup latches
   * - 0
     - ``fea_data[0]``
     - ``hout_data[0]``
     - 1,190 (946 in ``u_lane0``)
     - ``clk`` 1,151, ``fea_clk`` 27, ``feb_clk`` 12
     - 8
   * - 1
     - ``fea_data[1]``
     - ``hout_data[1]``
     - 1,190 (946 in ``u_lane1``)
     - ``clk`` 1,159, ``fea_clk`` 31
     - 7
   * - 2
     - ``fea_data[2]``
     - ``hout_data[2]``
     - 1,190 (946 in ``u_lane2``)
     - ``clk`` 1,141, ``hin_clk`` 5, ``clk`` 12, ``fea_clk`` 32
     - 8
   * - 3
     - ``fea_data[3]``
     - ``hout_data[3]``
     - 1,187 (946 in ``u_lane3``)
     - ``clk`` 1,031, ``hin_clk`` 156
     - 2
   * - 4
     - ``fea_data[4]``
     - ``hout_data[4]``
     - 1,190
     - ``clk`` 1,190
     - 4
   * - 5
     - ``fea_data[5]``
     - ``hout_data[5]``
     - 1,190
     - ``clk`` 928, ``feb_clk`` 12, ``clk`` 250
     - 8
   * - 6
     - ``fea_data[6]``
     - ``hout_data[6]``
     - 1,190
     - ``clk`` 1,052, ``fea_clk`` 30, ``feb_clk`` 107, ``hout_div`` 1 (falling edge)
     - 7
   * - 7
     - ``fea_data[7]``
     - ``hout_data[7]``
     - 1,190
     - ``clk`` 945, ``fea_clk`` 124, ``feb_clk`` 113, ``hout_div`` 8 (falling edge)
     - 7

The 51 lockup latches are 47 at the top and one in each lane, where the lane's chain enters its
gated multiply and accumulate registers. Every chain passes a gate with ``test_mode`` right after its
scan input (for chains 0 to 3 ahead of the lane), so that no data pad reaches a flop outside test
mode. No chain inverts its data.

The flops of ``u_tracker.avg_pairs`` and ``u_tracker.fit_pairs`` (ECO 1) and of ``u_regs.fail_run``
(ECO 2) are ordinary flops of the RTL and are stitched like any other register: the first stand on
chain 5 among the tracker's registers, and the count on chains 6 and 7. The lengths, clocks and latches
above are those of release 3.0 (the chain walk of the netlist checks and the chain order of make
signoff of a clean checkout of 8bc37d5).

Spare flops
-----------

The spare cell islands of both levels hold spare flops (``sg13g2_sdfrbpq_1``, two in each island), so
that a metal-only change can add a scan flop as easily as a gate. Each is held in reset with
``RESET_B`` tied low, so its ``Q`` is 0 from power-up and in four-state simulation, and ``D``, ``SCD``
and ``SCE`` are tied low as well. Its clock comes from ``clk``'s tree and is balanced with the other
registers, so that a later change adds no sink to the tree.

Spare flops are left out of the chains. Every chain then stays at 1,200 flops or fewer with some room
left, and a later metal change can add a spare to a chain or leave it out. In test mode a spare
shifts nothing and captures nothing, so a pattern tool can take it as a constant 0. The chain walk
of the netlist checks, the floorplan check, the chain order and the scan shift count the spare
flops apart and name their number, and each fails on a chain that passes one. A spare that a
metal-only change used is listed in that change's record of used spares, and the checks then take it
as an ordinary flop. The islands of release 3.0 hold 102 spare flops, 62 at the top (31 islands) and
10 in each lane (5 islands), all free, beside the 9,517 flops of the chains (make signoff of a clean
checkout of 8bc37d5: the chain order gives 102 outside the chains).

Chain order
-----------

``scripts/chain_order.tcl`` writes every flop of every chain in shift order, one line per flop:

.. code-block:: text

   # chain position instance clock edge, position 1 next to the scan input
   0 1 u_lane0/part_qq[8]$_DFF_PN0_ clk rise
   2 1188 u_host_tx.hout_data[3]$_DFF_NN0_ hout_div fall

Position 1 takes the scan input, and the flop at the last position drives the scan output. A bit
shifted in at clock k of a load of L clocks ends at position L - k + 1. Instances are named as in
the routed netlists, without the Verilog escape, and a lane's flops carry the lane's instance
name in front (``u_lane0/``). The clock is the functional domain and the edge the one on which the
flop takes its bit in test mode. ``make build/netsim/top/chain_order.txt`` writes it, or by hand:

.. code-block:: text

   LEF_TECH=... LEF_STDCELL=... LEF_MACROS="SRAM and pad LEFs" \
   NETLISTS="build/flow/lane/final.v build/flow/top/final.v" DESIGN=turkana_cvl \
   TEST_MODE_NET=u_pad_test_mode/p2c TEST_CLOCK=clk GENERATED_CLOCKS="{u_clk_rst.hout_phase[1] hout_div}" \
   SCAN_CHAINS="{u_pad_fea_data0/p2c u_pad_hout_data0/c2p} ... {u_pad_fea_data7/p2c u_pad_hout_data7/c2p}" \
   OUT_FILE=chain_order.txt openroad -exit -no_init scripts/chain_order.tcl

The lane's netlist is read first, so that linking flattens the lanes into the chip. The script stops
with an error on a chain that forks, is cut, comes back to a flop, passes a spare flop or inverts its
data, on a flop that shifts on another test clock, and on a scan flop that no chain reaches. Its last
line gives the count of spare flops left out.

Simulation on the routed netlist
--------------------------------

``make netsim`` runs the scan bench (``tb/netlist/tb_netlist_scan.sv``) on the routed chip with the
four routed lanes, with the pins as above and a shift at 25 MHz. It flushes every chain from
power-up, where each chain reads X until exactly its listed length, loads zeros and captures, loads
zeros and resets by the pad, loads ones and captures, loads a pseudo-random pattern, and flushes
again. After the pseudo-random load it reads every flop of the chain order by its netlist name, and
each must hold the bit that its position predicts. On the layout of release 3.0 (make signoff of a
clean checkout of 8bc37d5) it gave:

.. code-block:: text

   chain 0: 1190 flops   (1,190 for chains 1, 2 and 4 to 7, 1,187 for chain 3)
   chain order, random load: 9517 flops read, 0 of them off their position
   NETLIST SCAN PASS: 8 chains, 9517 flops, longest 1190, 10944 shift clocks
   chain order: 9517 of 9517 scan flops on 8 chains, 102 spare flops outside them

``make netsim-faults`` shows each part failing on a bad input: a chain one flop short, two chain
ends swapped (which the chain order script refuses as well), a domain reset taken from its synchronizer in test mode, a chain order without the
last flop of chain 5 and one with 32 positions of chain 4 reversed. The runs are recorded in
``runs/netsim.rst``.

The simulation has no timing, and after a capture it checks only that every bit is known. The
capture of the falling-edge host-out registers described above follows from the constraints and was
not simulated, because the bench changes ``scan_en`` at the falling edge.
