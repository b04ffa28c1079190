Checks on bad inputs
====================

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

Stage checks
------------

The checks at the end of each layout stage were seen to fail as well:

- A lane constraints file with one more line,
  ``set_false_path -from [get_ports no_such_port]``, let the floorplan stage
  itself end with 0. The router only warned that the port was not found and
  that the false path had an empty list, and the search of its log stopped
  the stage with ``constraints that match nothing``.

- The chip's flow constraints with the input delays of ``scan_en``,
  ``test_mode`` and the FE-A pins taken out gave
  ``check: unconstrained endpoint u_clk_rst.dp_active_n$_DFFE_PN0P_/SCE`` and
  more.
- The first AND gates put in front of the pad-fed scan chains were made after
  the supplies had been joined, and the stage stopped on
  ``check: supply pin scan_gate_u_pad_fea_data4_p2c/VDD is not joined``. The
  placement stage now joins new cells before its checks.
- The macro check first took a LOCKED macro for a fault, as it wanted FIRM
  alone; it now takes any fixed status.
