Lane mutants with the lane bench
================================

The lane's mutant draw caught 24 of 30 with the chip bench alone, below the 26 that sign-off asks for.
We logged every output pad of the chip while each of the six survivors ran through all eight bench runs.
Five left the pads exactly as the unchanged RTL did. The inverted multiply clock moved the report by one
``hout_clk`` period, which no rule of the specification fixes to the cycle. The survivors need a full lag
queue, a reset that lands between two ``clk`` edges or a look at the lane's outputs in the cycle of a
datapath reset, and the chip never gives any of these to a lane.

The fix is a bench of the lane itself, ``tb/tb_cvl_lane.sv``, which checks the lane section's queue,
reset, idle and collar rules at the lane's pins (see the verification document, section "Lane bench").
It was run as an extra bench of the lane with a copy of ``signoff/cvl_lane.toml`` that adds these lines::

   [[extra_bench]]
   top = "tb_cvl_lane"
   files = ["tb/tb_pkg.sv", "tb/tb_cvl_lane.sv"]
   plusargs = ["+test=lane"]

Command, from the repository root::

   signoff run build/mutants/cvl_lane_extra.toml --only mutants --out build/mut_lane/1

Report lines::

   PASS  mutants      2 of 2 items passed, 1288 s
   all pass 96.667 % (at least 85), 29 of 30 caught (4 others proved equivalent)
   control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   note: all: 80.0% by the design's own bench alone, which is what binds at a release
   note: survivor 2 (all): rtl/cvl_sram_512x64.sv:22: u_collar.ren_q stuck at 1 at pin A_BIST_REN of u_bank.u_macro

.. list-table::
   :header-rows: 1

   * - Draw
     - Chip bench alone
     - With the lane bench
   * - all modules (at least 26 of 30)
     - 24 of 30
     - 29 of 30
   * - control logic (at least 14 of 20)
     - 15 of 20
     - 18 of 20

Before the sign-off run, each survivor was run against the lane bench built with the sign-off's mutated
lane. The unchanged lane passed with all-zero, all-one and random starts. The mutants failed as follows:

- ``rd_valid`` without reset stayed 1 after ``dp_rst_n`` fell in the cycle of a readout answer,
- ``cmp_q`` and ``cmp_capture`` without reset set ``bist_fail`` after a 4 ns ``rst_n`` pulse,
- ``~queue_pop`` stuck at 1 or inverted raised ``lane_error`` in cycle 11 of the full-queue stream,
- the inverted multiply clock raised ``lane_idle`` early and dropped a sum of the full-queue stream,
- ``|pipe_update`` stuck at 0 raised ``lane_idle`` before the last bank write,
- ``access_ok`` stuck at 1 stopped on the SRAM model's ``A_BIST_EN`` assertion.

Sign-off counts an extra bench only outside a release, so at a release the lane's draw still binds at
80%. After the run the lane bench gained a BIST step with zeros at word 263 beside ones at word 7. With
it the lane bench alone fails every mutant of the draw but the stuck-high read enable and the four
proved equivalent (29 of 30, and 18 of 20 in control logic), so it could stand as the lane's own bench.
That step has not been through a sign-off run.

The stuck-high BIST read enable (``A_BIST_REN``, and ``test_ren`` in the control draw) survives, and so
does ``queue_count == 0`` stuck at 1 in the readout issue, whose effect needs a readout that the lane
section forbids.

The lane bench then became the lane's own bench in ``designs/cvl_lane.json``, with the lane's power
taken from its run, so that the draw also binds at a release. The run below (``signoff run
signoff/cvl_lane.toml --only design,bench,coverage,mutants,power,ir,gatesim,corners``) passed every check
it ran:

.. code-block:: text

   PASS  bench        4 of 4 items passed, 11 s
   PASS  coverage     3 of 3 items passed, 12 s
   PASS  gatesim      2 of 2 items passed, 23 s
   PASS  mutants      2 of 2 items passed, 25 s
   PASS  power        3 of 3 items passed, 30 s
   PASS  ir           2 of 2 items passed, 37 s

Mutants are caught 29 of 30 (96.7%) and 18 of 20 in control logic, coverage is 100% of the lane's lines
and branches, and the lane draws 5.26 mW on the lane bench's run (5.33 mW on the chip's workload
before). The whole draw takes 25 s, against 13 to 18 minutes with the chip bench.
