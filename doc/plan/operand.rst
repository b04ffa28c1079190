Operand network
---------------

``cvl_operand`` feeds each lane one element pair per cycle for 388 cycles after ``go``. It holds no
samples of its own. It selects from ``x_bus`` (X, the current instant) and ``y_bus`` (Y, the same
instant of the previous ping), which the sample unit keeps stable for at least 500 cycles after ``go``.

Pair walk
~~~~~~~~~

Each lane has its own walker. ``go`` clears the walker and latches ``op_cell = t / 32`` and
``op_first = first_pair and (t mod 32 = 0)`` for the whole instant. A 9-bit step counter runs the four
walkers for exactly 388 cycles.

A walker holds a slot counter and row and column counters. The slot addresses ``lane_walk`` of the
schedule package. For a lag ``(dx, dy)`` the walker steps the element ``i = 8x + y`` over rows
``max(0, dx)`` to ``3 + min(0, dx)`` and columns ``max(0, dy)`` to ``7 + min(0, dy)``, column first. The
partner is ``j = 8(x - dx) + (y - dy)``. At the last pair of a lag the slot advances and the counters
restart. We use counters and a ROM of about 40 entries per lane rather than a 388-entry ROM.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Logic in front
   * - Walk
     - slot, row, column, step
     - ``lane_walk`` ROM, end-of-row and end-of-lag compare, increment
   * - Index
     - ``a`` index (5 bits), ``b`` select (64 bits, one-hot), ``b`` kind, last, slot
     - 2-bit and 3-bit adds of the first row and column, 6-to-64 decode for ``b``
   * - Output
     - ``op_*`` of each lane
     - 32:1 select of X for ``op_a``, 32:1 selects of Y and of X for the two halves of ``op_b``

The ``b`` index is ``{kind, j}``. Entries 0 to 31 of the ``b`` index are Y and entries 32 to 63 are X,
so an inter-ping lag takes Y and a same-ping lag takes X. The index registers are a separate stage so
that they can be placed next to the selects, which are the largest wiring load of the chip (each lane
takes 2 x 16 bits from 1,024 flops). Every select is the same regular tree on the same index bits.
The ``b`` index is decoded ahead of its register and kept one-hot. Its select is split into a Y half
and an X half of 32 words each, and each half has an output register of its own, which can stand beside
its sources (the ping buffers' Y registers and the X registers). A registered copy of ``kind`` picks one
of the two after the registers, so ``op_b`` leaves the unit through one 2:1 mux and has the wire to the
lane for the rest of the cycle. With one 64:1 select and its decode behind the index register, the routed
chip missed setup at the slow corner by up to 1.2 ns on ``op_b``.

The first operand leaves the output register 2 cycles after ``go`` and the last 389 cycles after it.
``op_last`` marks the last pair of a lag, and ``op_slot``, ``op_cell`` and ``op_first`` are valid with it.
``busy`` is the OR of the walk, the index valid bits and the output valid bits, so it is 1 from the cycle
after ``go`` until the last operand has left the output register.

Corner cases
~~~~~~~~~~~~

- A ``go`` while ``busy`` restarts the walk. The sample unit never does this, because ``go`` comes at
  most once per 768 cycles.
- ``rst_n`` (the datapath reset) clears every walker and output valid bit at once. A lane takes the
  truncated stream with its own datapath reset at the same time.

Size and timing
~~~~~~~~~~~~~~~

Synthesis of ``cvl_operand`` alone gives 6,777 cells, of which 292 are registers. Most of it is the
four 32:1 and four 64:1 selects of 16 bits. This is above the plan's estimate of 5,000. By the
synthesis estimate the unit meets 8.68 ns with about 4 ns to spare in a build for speed. The longest
path runs from the slot counter through the ROM to the next slot.
