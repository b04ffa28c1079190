Test logic and scan chains in the routed netlists
=================================================

Two checks read the routed netlist of each level. The first proves that no
memory test, scan or test-point logic sits between a macro's functional pins
and the functional registers that drive or capture them. The second walks the
eight scan chains from the scan-in pads to the scan-out pads and counts their
flops. Both run on the lane's netlist first and then on the chip's, where each
lane is a block. ``make netlist-checks`` runs them after routing and exits
non-zero on any fault. The reports are written to ``build/netchk/lane`` and
``build/netchk/eco1`` (``build/netchk/top`` with ``CHIP_LAYOUT=build/flow/top``).

Macro paths
-----------

The functional pin groups of each SRAM are ``A_ADDR``, ``A_DIN``, ``A_MEN``,
``A_WEN``, ``A_REN`` and ``A_BM`` on the input side and ``A_DOUT`` on the
read side. For every input group we collect the combinational cells back from
the pins to the first register, port, block pin or constant. For ``A_DOUT`` we
collect them forward to the capturing registers.

Repair buffers and delay cells have numbered names, so a cone cell is not
judged by its name. Instead every combinational cell that is reached from a
test source without passing a register is marked first. The test sources are:

- ``test_mode`` and ``scan_en``, from their pads at the top and from the
  lane's ports in the lane,
- the memory test registers, named by hierarchy (``u_mbist.*`` and
  ``*.u_collar.*`` at the top, ``u_collar.*`` and the test bus pin registers
  ``test_*`` and ``bist_fail`` in the lane),
- the memory test ports (``bist_*`` of the lane, ``bist_fail`` of each lane
  instance at the top),
- every latch, since the only latches are the chains' lockup latches.

A fault is any marked cell in a functional cone, a cone that starts at a memory
test register, a test port, a test net, a latch or a clock gate, and any cell
named as a scan gate, lockup latch or test point. The flow inserts no test
points, so the last rule only guards against a later insertion.

We accept the following as they are:

- Scan flops as start and end points. The scan mux is inside the flop cell,
  and the flop's output is the functional register.
- Tie cells on ``A_BM``, which the wrappers hold high.
- The branch of ``A_DOUT`` to the collar's ``dout_capture`` register, which
  the architecture provides as the BIST's only use of the read data. As many
  of that collar's capture registers must be reached as the macro has read
  bits, and any other end than a functional register's D pin is a fault.

The ``A_BIST_*`` groups are walked the other way round. Each must start at
memory test registers or constants, which also shows that the register names
above still match the netlist.

Scan chains
-----------

A chain is followed net by net from its scan-in pad output. It passes through
buffers, inverters and delay cells, the D input of a lockup latch, an AND gate
whose other input is ``test_mode`` in true polarity (the gate at a pad-fed
chain's head) and the data input of a mux that ``test_mode`` selects (the
scan-out mux in front of the pad). The polarity of ``test_mode`` is followed
through the repair inverters. Each step must end at exactly one of the
following: a scan flop's ``SCD``, a lane's ``scan_in`` or the chain's
scan-out pad input. A lane adds the length found by the lane's own run and the
walk goes on from its ``scan_out``. No end is a cut, and two ends are a fork.

Chain ``n`` runs from ``u_pad_fea_data<n>/p2c`` to ``u_pad_hout_data<n>/c2p``.
Chains 0 to 3 each cross one lane. The check also requires the following:

- every chain at most 1,200 flops, the specification's limit,
- every chain as long as the placement stage recorded,
- every scan flop of the level on a chain, and no flop without a scan input,
- every latch of the level on a chain,
- every scan flop's ``SCE``, and each lane's ``scan_en``, on the scan enable
  net in true polarity.

Results on the routed chip
--------------------------

All checks pass on the routed snapshot of both levels. The four lanes share one
netlist, so the lane's bank stands for four macros.

.. list-table:: Cells in the functional cones
   :header-rows: 1

   * - Macro
     - A_ADDR
     - A_DIN
     - A_MEN, A_WEN, A_REN
     - A_DOUT
     - Registers at the far end
   * - lane bank (``u_bank``)
     - 14
     - 64
     - 0, 1, 0
     - 0
     - ``bank_*``, ``bin_capture``
   * - fitter scratch
     - 20
     - 132
     - 3, 3, 1
     - 18
     - ``u_fitter.u_engine.sram_*``
   * - ping buffer 0
     - 74
     - 603
     - 9, 8, 8
     - 156
     - ``u_sample.mem_*``, ``u_sample.x_bus``, ``y_high``, ``y_low``
   * - ping buffer 1
     - 61
     - 644
     - 7, 6, 5
     - 34
     - as buffer 0
   * - ping buffer 2
     - 46
     - 623
     - 4, 5, 4
     - 45
     - as buffer 0
   * - ping buffer 3
     - 48
     - 513
     - 2, 2, 3
     - 96
     - as buffer 0

Every cone cell is a buffer, inverter or delay cell except in the ping
buffers' ``A_DIN`` cones. There 64 to 77 gates per buffer, mostly ``a22oi``,
pick the half of ``x_bus`` by one bit of ``u_sample.mem_addr``, which is
functional. Every ``A_BM`` pin is tied. The
marking reached 1,815 cells from memory test sources, 1,335 from
``test_mode`` and 1,162 from ``scan_en`` at the top, and 145 and 152 in the
lane. None of them lies in a functional cone.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Top flops
     - Lane flops
     - Length
     - Lockup latches
     - Placement record
   * - 0, 1, 2
     - 204
     - 946
     - 1,150
     - 7, 6, 4
     - 1,150
   * - 3
     - 199
     - 946
     - 1,145
     - 1
     - 1,145
   * - 4 to 7
     - 1,150
     - 0
     - 1,150
     - 4, 8, 5, 7
     - 1,150

All 5,411 scan flops and 42 latches of the top and all 946 flops and the one
latch of the lane are on a chain.

Bad inputs
----------

Each check was seen to fail on an edited copy of the chip's routed netlist:

- A ``sg13g2_mux2_1`` with a numbered name on bit 0 of ping buffer 0's
  ``A_ADDR``, selecting the collar's ``addr_q[0]`` when ``test_mode`` is high.
  The macro check reported the collar register and the test mode pad as
  starts of the cone and the mux as driven from ``test_mode`` and the BIST.
- The scan input of ``u_fitter.u_engine.dump_index[2]`` tied to its own
  output. The chain from ``fea_data4`` was cut after 9 flops, and 1,141 scan
  flops and 4 lockup latches were on no chain.
- Sixty scan flops added at the head of the chain from ``fea_data4``. The
  chain held 1,210 flops, over the limit and against the placement's 1,150.

A lane netlist with one scan input tied to its flop's output failed the
lane's chain check, and the chip's walk then stopped at the lane. The run
record gives the lines of each failure.

Limits
------

- The checks follow structure and do not evaluate logic. A test gate that is
  restructured into other cells is still found through its test source, but
  a gate whose test input is held constant by synthesis would leave no trace.
- Memory test registers are known by their hierarchy names. The ``A_BIST_*``
  check fails if those names stop matching.
- ``A_CLK``, ``A_BIST_CLK`` and ``A_DLY`` are not checked.
- The chains' data polarity and the lockup latches' clocks are not checked
  here. They are left to the scan shift simulation of the netlist.
