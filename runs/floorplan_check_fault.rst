Floorplan check on a bad input
==============================

The floorplan check was run on a copy of the placed lane whose bank had been
turned to MX, keeping its origin. It failed as it should:

.. code-block:: text

   lane utilization: 79.6% of 277913 um2
   FAIL: macro u_bank.u_macro is MX, not R0
   FAIL: row ROW_0 within the keep-out of u_bank.u_macro
   scan chain from scan_in: 946 flops
   floorplan check of cvl_lane: 2 faults

It exited with 1, and with 0 on the unchanged database. The flipped bank
reaches down over the rows, so its keep-out fails too.

An earlier run at the top had found two faults of its own. With the core fixed
at 2,000 x 1,700 um, the flat utilization read 60.3% against 56%, which led to
the core being derived from the synthesized area. The pad side test also read
``u_pad_rst_n`` as a north supply pad through the pattern ``u_pad_*_n``; the
supply patterns now name the supply cells in full.
