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

<img src="runs/turkana_cvl_eco1_routed.png" alt="Routed chip of release 1.2" width="480">

The picture shows the routed chip of release 1.2: ping buffers in the west column, the fitter's scratch
SRAM at the north-west, the four lanes in the east column and the logic in the spine between them.

## Release 1.2

Release 1.2 is commit `6b4990a`, tagged `v1.2`: release 1.1 with ECO 1, which puts the ping pairs of each
fitted average into bits 7:3 of the velocity report's byte 15, where release 1.1 sends 0
(`doc/interface_packets.rst`, Velocity report). The change is a patch of the RTL, testbench and model
in `eco/` and a scripted stage on release 1.1's routed chip (`runs/eco1.rst`). `rtl/`, `tb/`, `model/`
and the flow's stages stay as released, so `make` still builds release 1.1's databases, and the lane keeps its
release 1.1 layout and views. Release 1.1 has no spare cells, so ECO 1 is an all-layer ECO that keeps
every released cell where it is: 85 cells were added and 5 removed, and 204 nets were routed again.

From a fresh clone of `6b4990a` (`runs/release_1_2.rst`), `make signoff` gave SIGNOFF PASS for `cvl_lane`,
`turkana_cvl` (release 1.1) and `turkana_cvl_eco1` with every layout check passed on the ECO's layout,
`make release-signoff` passed the release bars of `cvl_lane` and `turkana_cvl_eco1` with nothing
pending, and `make views` built every view from the ECO's databases. Later commits add the run records
and documentation.

Against release 1.1 it changes:

- the report's byte 15 (pairs in bits 7:3), from 10 new flops and 75 new cells on the routed chip;
- a scan chain: the ten new flops join chain 6, which grows from 1,188 to 1,198 flops;
- the bench, model and cases of the chip, as patched copies, with the new cases in the existing runs;
- the hand-off views, which `make views` now takes from the ECO's databases (release 1.1's with
  `make views VIEWS_CHIP=release1.1`).

What stays open is listed under Status.

The release hands over, built by `make views` from the databases that sign-off judged (`doc/views.rst`):

- the chip GDS with seal ring and fill, and the lane's GDS;
- the routed netlists of both levels, with and without supply pins, and their parasitics at the slow,
  typical and fast corners;
- plain SDC of every mode (func, shift, mbist) at both levels, both abstracts, the lane's Liberty at
  three corners and a pin timing model of the chip per corner;
- the scan chain order of the final netlist and a manifest of every file with its checksum.

The Liberty views, the abstracts and every timing and power figure rest on the kit's SRAM models. The
pad list and bonding diagram are in `doc/pads.rst`, the memory test procedure in
`doc/memory_test.rst`, the scan procedure in `doc/scan.rst`, and the integration notes for the board and
host software in `doc/integration.rst`.

## Release 1.1

Release 1.1 is commit `a46b5dd`, tagged `v1.1`. From a fresh clone of it, `make signoff` gave SIGNOFF
PASS at both levels with every layout check passed, `make release-signoff` passed the release bars at both
levels, and `make views` built every view (`runs/release_1_1.rst`). Against release 1.0 (commit `e402107`,
`runs/release_1_0.rst`) it writes the lane's slow and fast views from its extraction scaled to their
corner, takes every SRAM clock tap from its own clock's tree, and lets the testbench's host stop its
clock while the bench waits.

## Targets

Both levels and ECO 1 are signed off (SIGNOFF PASS), with the outline fixed at RTL freeze as a locked
goal. The figures are those of release 1.2, from `make signoff` of a clean checkout of commit `6b4990a`
(`runs/release_1_2.rst`): the chip and lane figures from the whole sign-off runs of `turkana_cvl_eco1`
and `cvl_lane`, the flat, grid, netlist, antenna and pad figures from the layout checks on the ECO's
layout. Release 1.1's figures are in `runs/release_1_1.rst`, and ECO 1 moves none of its timing figures
by more than 5 ps (`runs/eco1.rst`). The first runs and bad inputs of each layout check are recorded in
`runs/flat_timing.rst`, `runs/power_grid.rst`, `runs/netsim.rst`, `runs/netlist_checks.rst` and
`runs/antenna.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func and mbist | met at slow, 1.08 V, 125 C, 5% OCV | chip +0.551 ns, lane +1.148 ns; flat +0.487 ns | whole sign-off; flat timing |
| Setup, shift (40 ns) | met | chip +1.085 ns, lane +13.68 ns | whole sign-off |
| Hold, every mode | met at slow and fast | chip +0.073 ns, lane +0.099 ns (fast); flat +0.063 ns | whole sign-off; flat timing |
| Clock insertion, clk, slow | balanced across both levels | 1.720 to 2.154 ns over 8,896 registers of the chip and its lanes (spread 0.433 ns); lane alone 0.812 to 0.910 ns | flat clock report |
| Outline | die area at most 7,056,000 um2 (locked goal) | die 2,815.2 x 2,506.1 um = 7,055,285 um2, core 2,074.6 x 1,765.3 um | whole sign-off, goals |
| Utilization | 56% flat | 55.9% as synthesized (release 1.1's synthesis), 64.2% as built | flat utilization |
| Standard cells | about 31,000 (the specification's estimate); at most 42,000 at the top | top 31,049 in release 1.1, 31,042 in the patched synthesis, with 85 cells added and 5 removed by ECO 1 on the layout; each lane 3,555, about 45,000 in all; the fitter (12,359 against 5,000) and the operand network (6,699 against 5,000) carry the excess | synthesis; frozen check |
| Static IR drop, workload | 3% per rail, 2.0% top and 1.0% lane | chip 0.40%, lane 0.026%, on 41.5 mW | whole sign-off |
| Static IR drop, full load | the same, memory test at the fast corner | 1.17% top, 1.30% with the lane (VDD), on 141.9 mW | grid check |
| Electromigration | DC limits of the kit | worst Metal5 at 0.27, worst supply pad at 0.43 of its limit | grid check |
| BIST run | 16,000 cycles | 5,152 cycles (bench), 5,150 to 5,152 at the `status` pad on the routed netlist, equal to the RTL at each start phase | bench run `bist`; netlist simulation |
| Scan chains | at most 1,200 flops | 8 chains of 1,183 to 1,198 flops; every one of the 9,509 flops checked at its chain order position on the routed netlist | netlist checks; netlist simulation |
| Fit latency | 20,000 cycles | 15,446 cycles in `workload`, at most 15,473 over the eight runs | bench |
| Products of an instant | 768 cycles | 524 cycles (resolution one read, about 80 cycles) | bench run `workload` |
| Testbench run time | all runs under 40 s (sign-off's bench check) | 37.3 to 56 s depending on the machine and its load: 37.3 s and 38.1 s in release 1.1's sign-off and release runs, 42 s in `make signoff` of a clean checkout of `f56bef1` on another machine, 48 s (release 1.1's bench) and 56 s (the patched bench, 1.2% more chip time) in `make signoff` of `6b4990a`, beside the layout checks, and 44 to 49 s for either bench alone on that idle machine. The bound is not met on every machine. | bench check |
| Metal density | the kit's bars, every layer | sign-off density deck passes; lowest 800 um window 28.5% (Metal2) on the ECO's GDS | whole sign-off; fill report |
| Antennas | checked by sign-off | sign-off's antenna check passes at both levels; 0 markers with diodes counted only from the layer where they join | whole sign-off; strict antenna check |
| Bond wires | QFN-72 | 3.50 to 4.89 mm in an assumed 10 x 10 mm body | pad list |

SRAM power comes from the kit's Liberty, and the SRAM timing views are the kit's. Of the 41.5 mW on the
workload, 21.0 mW are the four lanes, each counted with its own run's 5.26 mW, and the SRAMs take about
1.2 mW (0.015 mW at the top and 0.30 mW in each lane's bank); the plan estimated 40 mW. A chip run that
does not find the lane's own run counts the lanes as 0 mW, as the first whole run did (18.2 mW).

## Status

RTL freeze: the RTL is frozen at commit `8fbf1cd`. The die measured there is 2,815.2 x 2,506.1 um
(7,055,285 um2), with a core of 2,074.6 x 1,765.3 um (3,662,138 um2), from the flat 56% utilization. The
die area is a locked goal of sign-off. A later RTL change needs a reason from a report, a review
finding or a failing test, named in its commit.

After release 1.1 the RTL changes only through ECO patches in `eco/`, applied to copies in the build
folder, so that `rtl/`, `tb/` and `model/` keep building release 1.1.

Closed:

- RTL of every unit at full size with four lanes, lint clean.
- Size decided: `LANES` is 4. The specification fixes nine SRAMs, one 512x64 bin bank in each lane,
  and the 388-cycle schedule of four lanes, so three lanes would drop a required macro. The 31,000 cells
  are the specification's estimate, and the planned size is corrected to about 45,000 (top about 31,000,
  lane about 3,550); nothing is padded or cut to reach 31,000 (`doc/plan.rst`, `runs/first_synthesis.rst`).
  The fitter's cells by sub-block, and what sharing more arithmetic would cost and save, are in
  `doc/plan/fitter.rst` (`make fitter-breakdown`).
- Reference model and self-checking chip testbench (eight runs), and the lane's own bench, passing on
  the RTL and on the netlists of both levels. Every bench figure comes from a run that measures it.
  The bench was made 18% cheaper per simulated cycle and its host clock stops while it waits (run
  record "Testbench run time"). Its eight runs take 37.3 to 56 s together, depending on the machine and its load.
  Coverage and mutants are checked in CI (`doc/verification.rst`).
- Constraints for func, shift and mbist at both levels.
- Both levels from RTL to GDS by `make signoff`: floorplan, pad ring, power grid, scan with lockup
  latches, clock trees, routing, the lane's abstract and views per corner, the chip's GDS with the lanes
  merged, seal ring and fill. Macro and lane positions follow their masters' sizes.
- Layout checks of the project, each of which judges what sign-off leaves out and was seen to fail on a
  bad input (`doc/checks.rst`): flat timing across the hierarchy in every mode and corner, clock
  insertion at both levels, flat utilization, test logic off the macros' functional pins, scan chain
  lengths, full-load IR drop and electromigration, the scan shift, memory test and four-state reset
  simulations of the routed netlist, a strict antenna check of both GDS, and the pad list against the
  routed chip. The fill has no check of its own, since sign-off's density deck judges it.
- Hand-off: views, pad list and bonding diagram, memory test and scan procedures, integration notes.
- ECO 1 (release 1.2): the pairs of the average in the report's byte 15, as an RTL, bench and model
  patch and a scripted all-layer ECO stage on release 1.1's routed chip (`runs/eco1.rst`). The ECO
  layout is signed off by its own configuration `signoff/turkana_cvl_eco1.toml`, which includes the
  chip's locked limits and freezes ports, pins, pin order, outline, placement and the clock tree of
  release 1.1 (5 removed gates and 10 new clock sinks listed with their reason), with goals on cells
  added (85 of at most 220), removed (5 of 20) and nets routed again (204 of 280). Every layout check
  passes on it, and the hand-off views are taken from it.

Open:

- The ECO's new logic is a copy of the synthesized cones, about 20 cells larger than a hand-made patch
  that shared the released decode logic. The ECO's flat utilization "as synthesized" is release 1.1's.
- The patched bench names its case folder in the build folder, so it runs only from the project's
  root. Its held-report case depends on the fit's length to about 20 cycles, and some cases of the
  change are not run (`doc/verification.rst`, ECO 1).
- Sign-off's 40 s bound on the bench's eight runs is not met on every machine. They took 37.3 s in the
  chip's sign-off run and 38.1 s in the release run of release 1.1, 42 s in `make signoff` of a
  clean checkout of `f56bef1` on another machine, and 48 s (release 1.1's bench) and 56 s (the
  patched bench) in `make signoff` of `6b4990a`, where sign-off noted them without failing, and 44
  to 49 s for either bench alone on that machine when idle. On the machine of the runs before release 1.1 the
  bench took 93 s, before its host clock stopped in waits (run record "Testbench run time").
- Hold margins are thin at the fast corner: +0.073 ns in sign-off and +0.063 ns in the flat timing at the
  scratch SRAM's data input. The ping buffers' clocks run 0.33 to 0.47 ns ahead of the registers in
  the flat clock report at the slow corner, against the plan's 0.5 ns.
- Mutant survivors, argued in `doc/verification.rst`.
- Bond wires of up to 4.89 mm in the assumed 10 x 10 mm package body, which the assembly house has to
  accept (`doc/pads.rst`).
- The chip's pin timing model leaves out the two-cycle exceptions of `tx_gate`, `tr_switch` and
  `status`, so it is pessimistic there (`doc/views.rst`).

## Using the repository

The project needs the installed `signoff` command, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, the
open tools of the machine, and the synthesis, place-and-route, simulation and equivalence tools listed
in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

- Test command (what CI runs): `scripts/check.sh`
- Flow through global placement: `make place`; both levels to GDS: `make chip`
- ECO 1: `make eco-sources` (patched sources and cases in `build/eco1/src`), `make eco` (the patched
  synthesis and the ECO stage to a filled and sealed GDS in `build/flow/eco1`), `make eco-paths` (paths
  into and out of the patch in every mode, before and after), `make eco-pictures`
- Whole sign-off of the lane, release 1.1's chip and ECO 1, and every layout check on the ECO's
  layout: `make signoff` (about two hours; the strict antenna check of the chip is the longest part).
  The checks take release 1.1's layout with `CHIP_LAYOUT=build/flow/top`.
- Release bars of the lane and ECO 1, after `make signoff`: `make release-signoff`
- Hand-off views into `build/views/` from the ECO's databases: `make views`; release 1.1's into
  `build/views_release1.1/`: `make views VIEWS_CHIP=release1.1`
- Layout checks alone: `make flat-checks netlist-checks netsim netsim-faults power-grid antenna-check
  pad-list pad-list-fault`; the antenna check's drawn bad inputs: `make antenna-cases`
- Reports outside the checks: `make fill-report`, `make pin-timing` (after the chip's sign-off run),
  `make fitter-breakdown`, and `make pads-doc`, which writes the pad list and diagram again after a
  layout change

`build/` holds every generated file and starts empty.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and the derivation of sizes and budgets
- `doc/interface.rst`: pads, resets, registers and packets
- `doc/pads.rst`: pad list by package pin, bonding diagram and bond wire lengths, generated from the
  routed chip
- `doc/memory_test.rst`: the memory test procedure
- `doc/scan.rst`: the scan procedure and chain table
- `doc/integration.rst`: integration notes for the board and host software
- `doc/views.rst`: the hand-off views and their uses
- `doc/design_review.rst`: review cases and the tests that cover them
- `doc/verification.rst`: the verification plan
- `doc/checks.rst`: the layout checks of the project, and what sign-off leaves out that each covers
- `eco/`: the patches of ECO 1 (RTL, and testbench with model and case generator)
- `runs/`: run records, table of runs and layout pictures
