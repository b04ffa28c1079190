Covariance lane
---------------

``cvl_lane`` multiplies one element pair per cycle, sums the products of each lag, and adds each lag sum
into a 32-bit I/Q bin of its own 512x64 bank (``RM_IHPSG13_1P_512x64_c2_bm_bist`` behind
``cvl_sram_512x64``). It is hardened once and placed four times. Every input and output is registered
next to its pin, except ``scan_in`` and ``scan_out``, which are joined by a plain assign until the scan
chain is stitched. ``test_mode`` is not used inside the lane.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - ``clk``
     - 1
     - in
     - core clock, never gated at the pin
   * - ``rst_n``
     - 1
     - in
     - chip reset, asynchronous, resets everything including the collar
   * - ``dp_rst_n``
     - 1
     - in
     - datapath reset, asynchronous, resets all but the memory test bus registers and the collar
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 1 each
     - in, in, in, out
     - scan, with ``scan_en`` as the test enable of the clock gate
   * - ``op_valid``, ``op_a``, ``op_b``
     - 1, 16, 16
     - in
     - operands, ``{I[7:0], Q[7:0]}``
   * - ``op_last``, ``op_slot``, ``op_cell``, ``op_first``
     - 1, 6, 3, 1
     - in
     - last pair of a lag, its slot and range cell, write without reading
   * - ``rd_req``, ``rd_addr``
     - 1, 9
     - in
     - readout request, bin address ``slot * 8 + cell``
   * - ``rd_valid``, ``rd_data``
     - 1, 64
     - out
     - readout answer, ``{I[31:0], Q[31:0]}``
   * - ``bist_*``
     - as the memory test bus
     - in, ``bist_fail`` out
     - memory test bus and the bank's fail flag
   * - ``lane_idle``
     - 1
     - out
     - nothing in flight
   * - ``lane_error``
     - 1
     - out
     - sticky, the lag-sum queue overflowed

Datapath
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle after the operand
     - Stage
     - Clock
   * - 1
     - pin registers
     - ``clk``
   * - 2
     - four 8 x 8 partial products (16 bits)
     - gated
   * - 3
     - product ``(aI bI + aQ bQ) + j (aQ bI - aI bQ)``, 17 bits per part
     - gated
   * - 4
     - lag accumulator, 22 bits per part
     - gated
   * - 5
     - lag-sum queue entry
     - ``clk``

The partial products get their own register because an 8 x 8 multiply followed by the 17-bit sum does
not fit 8.68 ns at the slow corner with margin. The accumulator is a one-cycle loop. It adds the product
to its own value, or to zero for the first product of a lag, and flags the sum as complete at
``op_last``. The complete sum goes into the queue with its bin address and ``op_first`` in the next
cycle.

The queue holds four entries of 54 bits (two 22-bit sums, 9-bit bin, first flag). A push into a full
queue without a pop in the same cycle drops the sum and sets ``lane_error``. The schedule keeps the peak
at two entries.

Read-add-write
~~~~~~~~~~~~~~

The bank has one port, and every bank input is driven from a register. A free-running bit splits the
cycles into read cycles and write cycles. In a read cycle the queue head is popped and its read is
loaded into the bank request registers. The macro reads at the next edge, the data goes straight into
the capture register one edge later, and in the cycle after that the 32-bit I and Q halves are added to
the sign-extended lag sums. The write request is loaded at the end of that cycle, which is a write
cycle, so reads and writes never meet. One bin update uses two port cycles and takes one entry every
second cycle.

An entry with the first flag set reads nothing (``A_MEN`` stays low in its read cycle) and writes the
sign-extended lag sum. This is the first update of a cell (``t mod 32 = 0``) in the first pair of an
average.

A bin is written 4 cycles after its read. Within an instant every lag has its own slot, and the same bin
comes back only in a later instant, at least 768 cycles on, so no read meets a pending write of the
same bin.

Readout
~~~~~~~

``rd_req`` and ``rd_addr`` are registered at the pins and held as a pending request. The request takes
the next read cycle in which the queue is empty, so the queue keeps priority. The answer comes through
the same capture register and the ``rd_data`` output register. ``rd_valid`` is high for one cycle 6 or 7
cycles after ``rd_req``. A request is only allowed while ``lane_idle`` is 1, and ``rd_data`` is only
meaningful with ``rd_valid``. Only one request may be outstanding.

Idle flag and clock gate
~~~~~~~~~~~~~~~~~~~~~~~~

``lane_idle`` is a register loaded with the NOR of the operand pin register's valid bit, both multiply
stages, the open and complete flags of the accumulator, a non-empty queue, the three read-add-write
stages and a pending bank write. It goes low 2 cycles after the first operand reaches the pin and high
again in the cycle after the last bank write lands. In the unit testbench every lane is idle 401 cycles
after ``go``.

A ``cvl_icg`` gates the clock of the multiply and accumulate registers only. Its enable is the operand
valid bit at the pin, either multiply valid bit, or a complete sum waiting to be pushed. Its test enable
is ``scan_en``. The pin registers, queue, read-add-write pipe, bank, readout and collar run on ``clk``.

Resets
~~~~~~

``dp_rst_n`` clears the operand pin registers, multiply, accumulator, queue, pipe, bank request
registers, readout and status flags. The bank keeps its contents. A readout in the first cycle after
the reset is answered normally. ``rst_n`` clears the memory test bus pin registers, the collar and
``bist_fail``. At the top ``dp_rst_n`` is also low whenever ``rst_n`` is low, so a chip reset clears
everything.

Memory test collar
~~~~~~~~~~~~~~~~~~

``cvl_bist_collar`` sits beside each of the nine macros, with parameters ``ADDR_WIDTH`` and
``DATA_WIDTH`` (9 and 64, or 8 and 32). It registers the memory test bus once and drives the macro's
``A_BIST_EN``, ``MEN``, ``WEN``, ``REN``, ``ADDR`` and ``DIN`` (the data bit on every bit) from those
registers through the wrapper. ``A_BIST_BM`` is tied to ones in the wrapper.

The collar keeps ``A_BIST_MEN`` low unless ``bist_en`` was already high in the previous bus cycle, and it
holds ``A_BIST_EN`` high for one cycle after ``bist_en`` falls. ``A_BIST_MEN`` is therefore low in the
cycle before and after every ``A_BIST_EN`` edge, even on a bus without idle cycles. The functional side
must keep ``A_MEN`` low during a run, which it does because a run only starts with the datapath idle.

A compared read carries its expected bit through two more stages while the macro reads and the collar
captures ``A_DOUT`` in its own register. The capture is compared with the expected bit on every bit,
and a mismatch sets the sticky ``bist_fail``. ``bist_clear`` clears it. The collar of the 256-word macro
ignores bus accesses with ``bist_addr[8] = 1``. They enable nothing and compare nothing.

.. list-table:: Collar timing, counted from the bus cycle at the collar or lane pins
   :header-rows: 1

   * - Event
     - Top collar
     - Lane collar
   * - ``A_BIST_EN`` rises after ``bist_en`` rises
     - 1
     - 2
   * - ``A_BIST_EN`` falls after ``bist_en`` falls
     - 2
     - 3
   * - ``bist_fail`` shows a failed read
     - 4
     - 6

Wrappers
~~~~~~~~

``cvl_sram_512x64`` and ``cvl_sram_256x32`` have a functional port (``men``, ``wen``, ``ren``, ``addr``,
``din``, ``dout``) and a BIST port (``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr``,
``bist_din``). ``A_BIST_CLK`` is tied to ``clk``, ``A_DLY`` to 1, and both bit masks to all ones.
``cvl_icg`` wraps ``sg13g2_slgcp_1`` with the ports ``clk``, ``enable``, ``test_en`` and ``gclk``.

Size and timing
~~~~~~~~~~~~~~~

Synthesis of ``cvl_lane`` with the lane's functional constraints gives 3,545 cells, 946 of them
registers, plus the bank. By the synthesis estimate it meets 8.68 ns with 0.15 ns to spare. The longest
paths are the partial products and the 32-bit bin add. At 7.0 ns the limit is the macro read into the
capture register. The count is above the plan's 2,500 because of the register stages, which take 946
flops: 216 in the queue, 162 in the read-add-write pipe and 320 in the four 64-bit registers (capture,
write data, ``rd_data`` and the collar capture).

Verification
~~~~~~~~~~~~

The unit testbench in ``tests/unit/lane`` connects the operand network, four lanes and a 256-word macro
with its collar, using the kit's behavioural SRAM and cell models. ``tests/unit/lane/run.sh`` runs it in
Verilator. It compares all bins against a reference that forms every element pair and finds its lane and
slot through ``lag_lane_slot``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - 3,998 bins after first and accumulating pairs with random, extreme (-128) and patterned samples
     - pass
   * - 388 operands per lane per instant and lags ending in slot order
     - pass, last operand 389 cycles after ``go``
   * - ``lane_idle`` low from the first operand to the last bank write
     - pass, idle 401 cycles after ``go``
   * - no bank read of a bin whose update is in flight, no queue overflow
     - pass
   * - ``A_MEN`` and ``A_BIST_MEN`` low next to every ``A_BIST_EN`` edge on all five macros
     - pass
   * - March C- clean, then with one wrong expected bit, then ``bist_clear``
     - pass
   * - no access of the 256-word macro above address 255
     - pass
   * - datapath reset mid-instant keeps the fail flags and answers a readout in the next cycle
     - pass

Each check was seen to fail on a changed design: conjugate sign swapped, first write ignored, ``op_b``
kind swapped, collar without enable sequencing, 256-word range check removed, idle flag without the
input and multiply stages, and a queue of one entry.
