Test logic, scan chains and spare cells in the routed layouts
=============================================================

Three checks read the routed layout of each level. The first proves that no
memory test, scan or test-point logic sits between a macro's functional pins
and the functional registers that drive or capture them. The second walks the
eight scan chains from the scan-in pads to the scan-out pads and counts their
flops. The third counts the spare cells, measures how far they lie from every
row site and checks that each is tied off and unused. All three run on the
lane first and then on the chip, where each lane is a block. ``make
netlist-checks`` runs them after routing and exits non-zero on any fault. The
reports are written to ``build/netchk/lane`` and ``build/netchk/top``.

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
- no spare flop on a chain,
- every latch of the level on a chain,
- every scan flop's ``SCE``, and each lane's ``scan_en``, on the scan enable
  net in true polarity.

Spare flops (``spare_<island>_<index>`` with a flop master) are scan flops
held in reset with their scan pins tied. They stay out of the chains, so that
a later metal change can add one to a chain or leave it, and every chain
keeps room under 1,200 flops. The walk counts them apart and names their
number in its report. A chain that reaches one fails.

Spare cells
-----------

Both levels carry islands of spare cells for metal-only changes. Every island
holds the same mix of cells, named ``spare_<island>_<index>``, with the tie
cells ``spare_<island>_tie_<k>`` that hold their inputs. The check reads the
routed database, which holds the places as well as the connections, and
takes its plan from the Makefile through the environment:

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
   * - ``SPARE_MIX``
     - pairs of master and count, the cells of one island
   * - ``SPARE_ISLANDS``
     - islands of the level (``SPARE_ISLANDS_top``, ``SPARE_ISLANDS_lane``)
   * - ``SPARE_SPREAD``
     - the largest allowed spread in um (``SPARE_SPREAD_top``, ``SPARE_SPREAD_lane``)
   * - ``SPARE_CLOCK``
     - the clock root of the level, ``u_pad_clk/p2c`` at the top and ``clk`` in the lane

A missing or unreadable setting fails the check. The check requires the
following:

- as many islands as the plan gives, each holding exactly the mix, and no
  spare of a type outside it,
- for every type, a spread within the plan,
- every spare input on a net that a ``sg13g2_tielo`` alone drives, with at
  most eight loads on each tie cell, except a spare flop's clock,
- every spare flop clocked from the clock root through the tree's buffers and
  inverters only, so that the tree balances it now and a later change adds no
  sink to it,
- no spare output on a net, since a spare in use is no longer a spare.

The spread of a type is the largest Manhattan distance from the centre of a
row site to the centre of the nearest island holding that type. An island's
centre is the mean of its cells' centres. At the top the sites are those of
the spine, between the east edge of the SRAM column and the west edge of the
lane column, both taken from the macros in the database. In the lane they are
the sites of the rows below the bank. The distance along a row is the lower
envelope of V shapes of slope one, so its maximum lies at a row end or where
two neighbouring islands meet, and only those sites are evaluated. On the
test layout of run record "Spare cell checks" this gave the same result as a
search over every site.

The floorplan check runs the same checks on the placed databases, before
detailed placement has legalised the islands and before the clock tree, and
also fails on a chain that reaches a spare flop.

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

The spare checks were seen to fail on copies of a test layout and of the
flow's islands with one fault among their spares each, made by ``make
spare-faults`` (run record "Spare cell checks"). The floorplan check first
found the flow's spare flops with their clocks open.

.. list-table::
   :header-rows: 1

   * - Fault
     - Layout
     - Checks that fail
   * - the island whose loss widens the spread most removed
     - placed chip, routed chip, routed lane
     - floorplan check and spare cell check, on the island count and the spread
   * - the input of one spare inverter left unconnected
     - placed chip, routed lane
     - floorplan check and spare cell check, on the floating input
   * - a tie cell given a ninth load
     - placed chip, routed lane
     - floorplan check and spare cell check, on the tie cell's loads
   * - one inverter of an island removed
     - placed chip, routed lane
     - floorplan check and spare cell check, on the island's mix
   * - a spare flop clocked from the scan enable net
     - placed chip, routed lane
     - floorplan check and spare cell check, on the flop's clock
   * - a spare flop put into a chain ahead of a scan flop
     - placed chip, routed lane
     - floorplan check, chain walk (the spare and a chain one flop longer than
       its record), spare cell check (scan input off its tie cell, output in
       use) and the chain order of the chip with that lane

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
- Spare cells are known by their names. A spare named otherwise is not
  counted, and a functional cell named like a spare is judged as one.
- The flow's islands have passed only with their flop clocks joined outside
  the flow, since its insertion left them open.
- The spread is measured to an island's centre, not to the cell of the type
  itself, and in Manhattan distance, which ignores macros and blockages on
  the way.
