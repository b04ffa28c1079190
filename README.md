# Turkana-CVL

Turkana-CVL is the correlator chip of a 32-element correlation velocity log for navigation sonar. Two
front ends deliver I/Q samples of a 4 x 8 receive array at 150 ksps. For every instant of a 256-instant
range window the chip forms all 1,024 inter-ping and 528 same-ping element products in four covariance
lanes, sums them by spatial lag into 1,264 SRAM bins, and averages over up to 16 ping pairs. At the end
of an average it picks the bottom, moves the range window, fits a Gaussian spatial correlation model
for both horizontal velocity components and the pitch and roll bias, and reports them on an 8-bit host
link. It also drives the transmit gate and the T/R switch.

The chip is built in IHP SG13G2 at 115.2 MHz (8.680 ns) with about 45,000 standard cells (31,049 at the top and 3,555 in each lane), nine SRAM
macros, March C- memory BIST, full scan in eight chains and a 72-pad QFN ring. The covariance lane
`cvl_lane` is hardened once and placed four times.

![Routed chip](runs/turkana_cvl_routed.png)

The picture shows the routed chip: ping buffers in the west column, the fitter's scratch
SRAM at the north-west, the four lanes in the east column and the logic in the spine between them.

## Targets

Both levels are signed off (SIGNOFF PASS). The chip and lane figures come from the whole sign-off runs
of `make signoff` on a clean checkout of commit `3a43cfd` (record `runs/make_signoff.rst`), which
agreed in every recorded figure with the in-place run of commit `11aa7d1` (`runs/top_second_backend.rst`,
`runs/lane_mutants.rst`); the flat, grid, fill and netlist figures from the layout checks of the same
`make signoff` run, whose first runs and bad inputs are recorded in `runs/flat_timing.rst`,
`runs/power_grid.rst`, `runs/fill.rst`, `runs/netsim.rst` and `runs/netlist_checks.rst`; the antenna
figure from the strict antenna check on that run's GDS (`runs/antenna.rst`); the cycle figures from the
testbench at that commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func and mbist | met at slow, 1.08 V, 125 C, 5% OCV | chip +0.632 ns, lane +1.148 ns; flat +0.373 ns | whole sign-off; flat timing |
| Setup, shift (40 ns) | met | chip +1.256 ns, lane +13.68 ns | whole sign-off |
| Hold, every mode | met at slow and fast | chip +0.061 ns, lane +0.099 ns (fast); flat +0.028 ns | whole sign-off; flat timing |
| Clock insertion, clk, slow | balanced across both levels | 1.605 to 2.042 ns over 8,886 registers of the chip and its lanes (spread 0.438 ns); lane alone 0.812 to 0.910 ns | flat clock report |
| Utilization | 56% flat | 55.9% as synthesized, 63.8% as built (core 2,074.6 x 1,765.3 um, die 2,815.2 x 2,506.1 um) | flat utilization |
| Static IR drop, workload | 3% per rail, 2.0% top and 1.0% lane | chip 0.36%, lane 0.026%, on 41.7 mW | whole sign-off |
| Static IR drop, full load | the same, memory test at the fast corner | 1.22% top, 1.34% with the lane (VDD), on 141.8 mW | grid check |
| Electromigration | DC limits of the kit | worst Metal5 at 0.28, worst supply pad at 0.43 of its limit | grid check |
| BIST run | 16,000 cycles | 5,152 cycles (bench), 5,151 on the routed netlist | bench run `bist`; netlist simulation |
| Scan chains | at most 1,200 flops | 8 chains of 1,183 to 1,188 flops, flushed on the routed netlist | netlist checks; netlist simulation |
| Standard cells | about 31,000 (the specification's estimate); at most 42,000 at the top | top 31,049, each lane 3,555, about 45,000 in all; the fitter (12,359 against 5,000) and the operand network (6,699 against 5,000) carry the excess | synthesis |
| Fit latency | 20,000 cycles | 15,446 cycles | bench run `workload` |
| Products of an instant | 768 cycles | 523 cycles | bench runs |
| Metal density | the kit's bars, every layer | sign-off density deck passes; lowest 800 um window 28.5% (Metal2) | whole sign-off; fill report |
| Antennas | checked by sign-off | sign-off's antenna check passes at both levels; 0 markers with diodes counted only from the layer where they join | whole sign-off; strict antenna check |

SRAM power comes from the kit's Liberty, and the SRAM timing views are the kit's. Of the 41.7 mW on the
workload, 21.0 mW are the four lanes, each counted with its own run's 5.26 mW, and the SRAMs take about
1.2 mW (0.015 mW at the top and 0.30 mW in each lane's bank); the plan estimated 40 mW. A chip run that
does not find the lane's own run counts the lanes as 0 mW, as the first whole run did (18.2 mW).

## Status

RTL freeze: the RTL is frozen at commit `8fbf1cd`. The die measured there is 2,815.2 x 2,506.1 um
(7,055,285 um2), with a core of 2,074.6 x 1,765.3 um (3,662,138 um2), from the flat 56% utilization. A
later RTL change needs a reason from a report, a review finding or a failing test, named in its commit.

Closed:

- RTL of every unit at full size with four lanes, lint clean.
- Size decided: `LANES` is 4. The specification fixes nine SRAMs, one 512x64 bin bank in each lane,
  and the 388-cycle schedule of four lanes, so three lanes would drop a required macro. The 31,000 cells
  are the specification's estimate, and the planned size is corrected to about 45,000 (top about 31,000,
  lane about 3,550); nothing is padded or cut to reach 31,000 (`doc/plan.rst`, `runs/first_synthesis.rst`).
- Reference model and self-checking chip testbench (eight runs), and the lane's own bench, passing on
  the RTL and on the netlists of both levels. Coverage 98.4% of lines and 96.8% of branches at the chip,
  100% at the lane, checked in CI.
- Mutants: chip 26 of 30 and 18 of 20 in control logic, lane 29 of 30 and 18 of 20.
- Constraints for func, shift and mbist at both levels.
- Both levels from RTL to GDS by `make signoff`: floorplan, pad ring, power grid, scan with lockup
  latches, clock trees, routing, the lane's abstract and views per corner, the chip's GDS with the lanes
  merged, seal ring and fill.
- Whole sign-off of both levels by `make signoff` from a clean checkout of commit `3a43cfd`: SIGNOFF
  PASS for `cvl_lane` (28 checks) and for `turkana_cvl` (30 checks, in func, shift and mbist), with
  every figure matching `runs/signoff.csv`, and every layout check passed (`runs/make_signoff.rst`).
  The lock check reads N/A there, because a clone outside the project folder does not reach the
  locked limits; it passes in place.
- Layout checks of the project, each seen to fail on a bad input: flat timing across the hierarchy in
  every mode and corner, clock insertion at both levels, flat utilization, test logic off the macros'
  functional pins, scan chain lengths, full-load IR drop and electromigration, and the scan
  shift, BIST and four-state reset simulations of the routed netlist, and a strict antenna check of both
  GDS. A second `make signoff` from a clean checkout of commit `222f965`, with the antenna check among
  the layout checks, passed as a whole and built the same files byte for byte.

Open:

- The testbench's eight runs take about 47 s against sign-off's aim of 40 s.
- Hold margins are thin at the fast corner: +0.061 ns in sign-off and +0.028 ns in the flat timing at the
  scratch SRAM's BIST address. The ping buffers' clocks run 0.37 to 0.67 ns ahead of the registers,
  in the flow's estimate, and 0.26 to 0.48 ns in the flat clock report, against the plan's 0.5 ns.
- Four survivors of the chip's mutant draw and one of the lane's, argued in `doc/verification.rst`.

## Using the repository

The project needs the installed `signoff` command, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, the
open tools of the machine, and the synthesis, place-and-route, simulation and equivalence tools listed
in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

- Test command (what CI runs): `scripts/check.sh`
- Flow through global placement: `make place`; both levels to GDS: `make chip`
- Whole sign-off of both levels and every layout check: `make signoff`
- Layout checks alone: `make flat-checks netlist-checks netsim netsim-faults power-grid antenna-check`
  (the antenna check takes about 85 minutes on the chip); its drawn bad inputs: `make antenna-cases`

`build/` holds every generated file and starts empty.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and the derivation of sizes and budgets
- `doc/interface.rst`: pads, resets, registers and packets
- `doc/integration.rst`: integration notes for the board and host software
- `doc/design_review.rst`: review cases and the tests that cover them
- `doc/verification.rst`: the verification plan
- `doc/checks.rst`: the layout checks of the project
- `runs/`: run records, table of runs and layout pictures
