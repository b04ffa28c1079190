Checks of the final layout
==========================

Sign-off judges each level on its own. The checks below cover what it leaves
out: timing and clocking across the hierarchy, the test logic around the
macros, full-load supply current, and simulations of the final netlist. Each
one reads the routed databases of both levels and exits non-zero on a miss.

.. toctree::
   :glob:

   checks/*
