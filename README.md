# Turkana-CVL

Turkana-CVL is the correlator chip of a 32-element correlation velocity log for navigation sonar. Two
front ends deliver I/Q samples of a 4 x 8 receive array at 150 ksps. For every instant of a 256-instant
range window the chip forms all 1,024 inter-ping and 528 same-ping element products in four covariance
lanes, sums them by spatial lag into 1,264 SRAM bins, and averages over up to 16 ping pairs. At the end
of an average it picks the bottom, moves the range window, fits a Gaussian spatial correlation model
for both horizontal velocity components and the pitch and roll bias, and reports them on an 8-bit host
link. It also drives the transmit gate and the T/R switch.

The chip is built in IHP SG13G2 at 115.2 MHz (8.680 ns) with about 45,000 standard cells, nine SRAM
macros, March C- memory BIST, full scan in eight chains and a 72-pad QFN ring. The covariance lane
`cvl_lane` is hardened once and placed four times.

![Routed chip](runs/turkana_cvl_routed.png)

The picture shows the routed chip: ping buffers in the west column, the fitter's scratch
SRAM at the north-west, the four lanes in the east column and the logic in the spine between them.

## Targets

Nothing is signed off yet. The chip figures come from the first whole sign-off run of the chip, on a
layout built from commit `00efca5` (record `runs/top_first_backend.rst`); the lane figures from the
lane's second whole run on commit `2832cc1` (`runs/lane_first_signoff.rst`); the cycle figures from the
testbench on commit `3661070`. The layout of the last flow commit misses setup by 0.14 ns (see Open).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func and mbist | met at slow, 1.08 V, 125 C, 5% OCV | chip +0.036 ns, lane +0.92 ns | whole sign-off |
| Setup, shift (40 ns) | met | chip +1.20 ns, lane +13.50 ns | whole sign-off |
| Hold, every mode | met at slow and fast | chip +0.085 ns, lane +0.107 ns (fast) | whole sign-off |
| Utilization | 56% flat | 56.0% (core 2,067 x 1,758 um, die 2,808 x 2,499 um) | floorplan check |
| Static IR drop | 3% per rail, 2.0% top and 1.0% lane | chip 0.15%, lane 0.026%, on the workload's 18.2 mW | whole sign-off |
| BIST run | 16,000 cycles | 5,152 cycles | bench run `bist` |
| Scan chains | at most 1,200 flops | 8 chains of 1,145 to 1,150 flops | floorplan check |
| Fit latency | 20,000 cycles | 15,446 cycles | bench run `workload` |
| Products of an instant | 768 cycles | 523 cycles | bench runs |

The IR figures rest on the functional workload. The full-load case of the plan (130 mW during a BIST
run, with electromigration of the grid and supply pads) has not been run. SRAM power comes from the
kit's Liberty, and the SRAM timing views are the kit's.

## Status

Closed:

- RTL of every unit at full size with four lanes, lint clean.
- Reference model and self-checking chip testbench, eight runs, all passing on the RTL and on the
  netlists of both levels. Coverage 98.4% of lines and 96.3% of branches.
- Constraints for func, shift and mbist at both levels.
- Flow through global placement at both levels on the designed floorplan (pad ring, macro placement,
  power grid, scan with lockup latches), proved equal to the RTL, in CI.
- Lane: clock tree, routing and GDS; its whole sign-off passes every check but mutants (SIGNOFF OPEN).
- Chip: clock tree, routing, GDS with the lane merged, seal ring and fill; 26 sign-off checks pass,
  among them slack, clocks, electrical, routing, antenna, lvs, gatesim, equiv, rtl, power and ir.

Open (each stands in `signoff/pending` with its figure):

- Lane mutants: the bench catches 24 of 30 of the lane's draw, against 26. The chip's draw passes
  (26 of 30, and 17 of 20 in control logic, commit `3661070`). The survivors and why most of them
  cannot show at the pins are in `doc/verification.rst`.
- Chip crossings: the reset search follows the reset synchronizers' clear into 2,735 registers, and two
  synchronizer first stages fed lockup latches in the run's chains (the stitch order has since been
  changed, not yet rerun).
- Chip drc: Metal2 to Metal5 density below 25% in 21 windows of 800 um, because the own fill keeps off
  the logic rows and the macros.
- Chip setup on the last flow commit: -0.14 ns on two `u_operand.op_b` endpoints after the clock tree's
  skew bound and the stitch order changed.
- `levels` and `record` follow from the above.
- Size: the chip has 45,106 cells against the plan's 31,000 (the fitter alone 12,359 against 5,000). By
  the plan's rule `LANES` would be 3, which would still leave about 40,000 cells and cannot split the
  1,552 products evenly; we keep four lanes and nine SRAMs until the plan is revisited
  (`runs/first_synthesis.rst`).
- Not yet done: scan-shift simulation of the final netlist, flat timing across both levels, the
  electromigration and full-load IR script, the script that checks the functional macro paths for test
  logic, clock skew and insertion reports across levels, and the BIST simulation on the final netlist.
  The testbench takes 39 to 49 s against an aim of 40 s.

## Using the repository

The project needs the installed `signoff` command, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, the
open tools of the machine, and the synthesis, place-and-route, simulation and equivalence tools listed
in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

- Test command (what CI runs): `scripts/check.sh`
- Flow through global placement: `make place`
- Whole sign-off of both levels: `make signoff`

`build/` holds every generated file and starts empty.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and the derivation of sizes and budgets
- `doc/interface.rst`: pads, resets, registers and packets
- `doc/integration.rst`: integration notes for the board and host software
- `doc/design_review.rst`: review cases and the tests that cover them
- `doc/verification.rst`: the verification plan
- `runs/`: run records, table of runs and layout pictures
