Lane views by corner
====================

Sign-off times the chip with each lane as a Liberty view, so a fast view whose paths are slower than
the lane really is at the fast corner hides hold misses at the lane's pins. Each view was already
written in a session of its own, with one corner loaded. All three, however, read the router's
nominal extraction, while sign-off extracts the lane with 1.12 times the nominal capacitance at the
slow corner and 0.88 times at the fast one. The fast view therefore had its wires 14% heavier than
sign-off's, and the slow view 11% lighter.

Fix
---

The Makefile now scales the lane's extraction to each corner with the factors that the flat timing and
the hand-off views already used (``scripts/scale_spef.py``), and writes each view from its corner's
parasitics (commit ``49b700c``). The factors are defined once for the lane views, the flat timing and
the views. The lane's layout is unchanged, byte for byte. The chip's flow reads the new views, so its
clock tree, repairs and routing changed.

Effect on one layout
--------------------

To see the views alone, the routed chip of commit ``c901a10`` was timed at the fast corner in the
functional mode, with the chip's extraction times 0.88 and without derates, once with the old fast
view and once with the new one (``build/exp/libs``). The worst hold slack of the paths into and out of
each lane:

.. code-block:: text

   lane      into, old   into, new   out of, old   out of, new   (ns)
   u_lane0     0.3430      0.3418      0.8826        0.8727
   u_lane1     0.3319      0.3258      0.7174        0.7078
   u_lane2     0.3586      0.3486      0.5493        0.5410
   u_lane3     0.4267      0.4155      0.4796        0.4697

The new view takes 1 to 11 ps off these slacks, which stay above 0.32 ns. The chip's thin hold paths
are elsewhere (the scratch SRAM's BIST address), so no miss was hidden. The slow view's own session
reads the lane's worst setup slack at 1.19 ns instead of 1.25 ns.

Result
------

The lane's layout and its sign-off figures are unchanged. The chip's layout is new, since its flow
reads the new views. In a clean checkout of commit ``88dbbdf`` (with the SRAM clock tap fix of
``runs/sram_clock_tap.rst``) the chip's whole sign-off passed every check but ``record``: the wire
length had moved 2.6% from the recorded 2.906e6 um to 2.980e6 um, beyond the record's 2% band. The
figures that moved:

.. code-block:: text

                                  release 1.0    88dbbdf
   setup, worst (slow)             +0.632 ns     +0.552 ns   u_operand lane 1 operand select
   hold, worst (fast)              +0.061 ns     +0.073 ns   scratch SRAM data input
   cell area                      705,763 um2   716,764 um2
   wire length                    2.906e6 um    2.980e6 um
   flat setup (slow)               +0.373 ns     +0.489 ns
   flat hold (fast)                +0.028 ns     +0.063 ns

Sign-off's recording run on that layout renewed the chip's figures in ``runs/signoff.csv`` (commit
``a46b5dd``), and release 1.1 (``runs/release_1_1.rst``) built the same layout again from a clean
checkout of that commit and signed it off.
