Clocks and resets
-----------------

``cvl_clk_rst`` gives every domain its clock and reset. The front-end and host-in clocks pass a
``cvl_clk_mux`` each, which selects ``clk`` when ``test_mode`` is 1, so scan sees one clock. The
mux wraps the kit cell ``sg13g2_mux2_2``, which synthesis keeps, and the constraints define clocks
at its output.

Host-out divider
~~~~~~~~~~~~~~~~

A two-bit counter ``hout_phase`` runs on ``clk`` from the core reset. ``hout_phase[1]`` passes a
``cvl_clk_mux`` (``clk`` in test mode), and the generated clock ``hout_div`` is defined at that
mux output rather than on the counter flop. ``hout_div`` is high for phases 2 and 3 and falls at
the ``clk`` edge where the phase goes from 3 to 0.

Resets
~~~~~~

Every domain releases its reset through its own ``cvl_reset_sync``. Assertion is asynchronous and
release takes two edges of the domain clock. In test mode the synchronizer output is the
``rst_n`` pad itself, so a value shifted into the synchronizer flops never resets a domain.

.. list-table::
   :header-rows: 1

   * - Output
     - Domain
     - Asserted by
     - Released
   * - ``rst_n``
     - ``clk``
     - pad
     - second ``clk`` edge after the pad
   * - ``hin_rst_n``
     - ``hin_clk``
     - pad
     - second ``hin_clk`` edge after the pad
   * - ``dp_rst_n``
     - ``clk``
     - pad, datapath soft reset
     - one ``clk`` cycle after ``rst_n``, or after 16 cycles
   * - ``fea_core_rst_n``, ``feb_core_rst_n``
     - ``clk``
     - pad, that port's soft reset
     - one ``clk`` cycle after ``rst_n``, or after 256 cycles
   * - ``fea_rst_n``, ``feb_rst_n``
     - that front-end clock
     - pad, that port's soft reset
     - second front-end edge after the core side

The soft resets come from one-cycle requests of ``cvl_regs``. Each is a flop on ``clk``
(``dp_active_n``, ``fea_active_n``, ``feb_active_n``) that the core reset clears and that a
request holds low for a fixed count of cycles. A second request during the count starts it again.

- The datapath reset lasts 16 cycles. A request made while ``bist_busy`` is 1 is remembered and
  applied in the first cycle after ``bist_busy`` falls, so a BIST run is never cut short and its
  collars (on ``rst_n`` only) keep their flags.
- A port reset lasts 256 cycles (2.2 us), more than ten front-end clock periods. Its flop drives
  the core side of the FIFO directly and is ANDed with the pad into the asynchronous input of the
  front-end reset synchronizer. The flop only falls after the pad has been released, so the AND
  cannot glitch. The core side leaves reset first, and the port stays closed until the front-end
  side has left reset and ``port_open`` has crossed back (see Front-end receivers).
- In test mode the requests are ignored, the AND term is forced to 1 and every output follows the
  pad through a kept mux, so shifting never resets a flop.

Crossings
~~~~~~~~~

Every crossing uses one of three structures that the sign-off crossing check recognizes:

- reset chains (``u_rst_*.sync_meta``, ``u_rst_*.sync_q``) whose first flop has its D tied high.
  The port soft reset flops ``u_clk_rst.fea_active_n`` and ``feb_active_n`` reach the front-end
  domains only through these chains.
- two-flop synchronizers ``cvl_sync`` (``sync_meta`` feeding only ``q``) for the FIFO Gray
  pointers, ``port_open`` and the ``sync`` pad.
- FIFO words, read on ``clk`` from front-end flops under a select that follows from the
  synchronized write pointer.

The divider output belongs to the ``clk`` family and needs no synchronizer.

The reset bypass muxes are kit cells inside ``cvl_reset_mux``. Built of gates, as in the first
synthesis, the select folded into the reset logic, and the pad reset reached 2,735 registers and the
lanes' ``dp_rst_n`` in functional mode by a path that ``test_mode = 0`` could not cut. The crossing
check of the first whole sign-off run failed on it. A change of ``test_mode`` still races the
synchronizers, which is accepted because ``test_mode`` is constant within every mode.
