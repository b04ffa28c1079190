Lane clock tree and routing
---------------------------

The placed lane is taken through its clock tree, routing and fill to a GDS, and its abstract and the
timing views that the chip reads are written from the routed database. The tree and routing stages load
the slow and the fast corner together, so that hold is repaired at both.

Port buffers
~~~~~~~~~~~~

Every switching port gets an ``sg13g2_buf_1`` of its own before the tree is built, 72 inputs and 69
outputs. The top then drives and loads one small cell at each lane pin, and no lane flop or bank pin
sees the top's wire.

Clock tree
~~~~~~~~~~

The tree of ``clk`` is built with leaf clusters of at most eight sinks, since the kit's fanout limit of
8 holds on clock nets too, and with a skew bound of 150 ps. The clock gate of the multiply and
accumulate registers stays as the RTL has it and is not copied. Before any repair the constraints are
read again with the tree built, so that the port budgets count from the mean clock arrival at the
registers.

The bank's clock pin is taken off the tree and tapped about 0.5 ns ahead of the registers. The
512x64 macro needs 1.05 ns of input hold at the slow corner, and a launching flop gives only about
0.33 ns of clock to output, so with the bank on the tree each of its inputs would need about 0.7 ns of
added delay. We therefore drive ``A_CLK`` from its own ``sg13g2_buf_8`` (``bank_clock_tap``), which
shares the input of the tree cell nearest to the pin among those whose input arrives 0.1 to 0.4 ns
before the target of mean arrival less 0.5 ns. Only buffers of the tree below the pin's own net are
candidates, so the tap never moves the bank onto a gated clock. The tap buffer stands beside that cell, so that the
long wire to the bank loads only the tap. This leaves about 0.2 ns of hold delay for each bank input,
and the read path from ``A_DOUT`` to its capture register gains the same 0.5 ns.

Hold is repaired to a margin of 0.1 ns at both corners. The delay cells ``sg13g2_dlygate4sd*``, which
the synthesis pattern for latches excludes, are freed for this step.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, placement parasitics)
     - Value
   * - Sinks
     - 949
   * - Tree buffers, levels
     - 145, 5
   * - Register latency
     - 0.73 to 0.85 ns, mean 0.79 ns
   * - Skew of the tree
     - 113 ps
   * - Bank clock arrival
     - 0.26 ns
   * - Hold cells added at the tree stage
     - 93

Routing
~~~~~~~

Signal routing uses Metal2 to Metal5. Global routing cuts the capacity by 0.65 on Metal2, where pin
access crowds, by 0.5 on Metal3 and by 0.15 on Metal4 and Metal5. Timing is repaired again on the
global routes, antennas are repaired with ``sg13g2_antennanp`` at a ratio margin of 10%, and the
detailed route follows. The rows are then filled with ``sg13g2_fill_1`` to ``sg13g2_fill_8`` alone,
because the kit's decap cells break its Metal1 spacing rule.

The GDS is streamed from the routed DEF with KLayout and the platform's layer map, with the standard
cells and the bank taken from the kit's GDS. This map writes every pin shape on the drawing datatype
(0) as well as on the pin datatype (2), with its label on datatype 25, so the pins need no copying
between datatypes.

Views
~~~~~

The abstract LEF blocks every layer in use over the whole lane. The Liberty views for the slow,
typical and fast corners are written each in a session of its own, from the routed database and the
parasitics of that corner, with the functional constraints less their ``set_driving_cell`` line. The
router's extraction is nominal, so the slow view takes every capacitance times 1.12 and the fast view
times 0.88, as sign-off extracts the lane at those corners.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after routing (without fill)
     - 4,529, of them 946 flops and 814 buffers
   * - Fill cells
     - 3,334
   * - Wire length
     - 219 mm (Metal2 52, Metal3 86, Metal4 21, Metal5 60)
   * - Router violations, antenna violations
     - 0, 0
   * - Worst setup slack, extracted (slow corner, func)
     - +0.59 ns, at ``bank_din[28]``
   * - Worst hold slack, extracted (fast corner)
     - +0.10 ns

Sign-off figures and open items are kept in the run records and in ``signoff/pending``.
