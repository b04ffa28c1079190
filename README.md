# Turkana-CVL

Turkana-CVL is the correlator chip of a 32-element correlation velocity log for navigation sonar. Two
front ends deliver I/Q samples of a 4 x 8 receive array at 150 ksps. For every instant of a 256-instant
range window the chip forms all 1,024 inter-ping and 528 same-ping element products in four covariance
lanes, sums them by spatial lag into 1,264 SRAM bins, and averages over up to 16 ping pairs. At the end
of an average it picks the bottom, moves the range window, fits a Gaussian spatial correlation model
for both horizontal velocity components and the pitch and roll bias, and reports them on an 8-bit host
link. It also drives the transmit gate and the T/R switch.

The chip is built in IHP SG13G2 at 115.2 MHz (8.680 ns) with about 45,000 standard cells (31,068 at the top and 3,560 in each lane, as synthesized, spares apart), nine SRAM
macros, March C- memory BIST, full scan in eight chains and a 72-pad QFN ring. The covariance lane
`cvl_lane` is hardened once and placed four times.

<img src="runs/turkana_cvl_routed.png" alt="Routed chip of release 3.0" width="480">

The picture shows the routed chip of release 3.0: ping buffers in the west column, the fitter's scratch
SRAM at the north-west, the four lanes in the east column and the logic in the spine between them. Its
spare islands are mapped in `runs/turkana_cvl_spares.png`.

## Release 3.0

Release 3.0 is commit `8bc37d5`, a new layout of release 2.0's die: same outline, package, pad list,
pad order and pin sides, macro and lane positions, modes, clocks, constraints and flow. Against release
2.1 it changes:

- `FAIL_RUN` (0x18) and the bottom-lost choice `STATUS_SEL` = 10, which release 2.1 made in metal
  alone (ECO 2), are part of the RTL, the bench, the model and its cases, and the register block's
  bench of `FAIL_RUN` runs in CI.
- Three faults seen at the pins, which releases 2.0 and 2.1 share, are mended at their cause, each with
  a case of the chip bench that failed before the mend (`runs/release_3_0.rst`):
  - `BIST_START` is taken in the cycle of an instant strobe that starts no ping; before, every strobe
    refused it, about one start in 768 sent at random.
  - A datapath reset no longer gives `tx_gate` and `tr_switch` a pulse of one `clk` cycle: the pin
    registers take the chip reset alone, and both pins fall at their next change.
  - A chip reset during a BIST run keeps the SRAMs' rule on `A_BIST_EN`: the collar's enable register
    has no reset and falls at the clock edge after the memory enables.
- Both levels are placed and routed afresh. The top has 31 spare islands (589 spares), since the
  plan's half-pitch points follow the placed control logic and one fewer of them holds 40 control
  cells; every spare is free. The lanes keep 5 islands each.
- ECO 2's patches, delta, stage script (`flow/eco2.tcl`), sign-off configuration
  (`signoff/turkana_cvl_eco2.toml`, `designs/turkana_cvl_eco2.json`) stay in the tree outside the
  build and CI. They build and judge release 2.1 at commit `6c79869`. The mask comparison stays in the
  build for `make release-compare`.

**Release 3.0 is signed off.** From a fresh clone of `8bc37d5` (`runs/release_3_0.rst`), `make
signoff` exited 0 in 43.3 min with SIGNOFF PASS for `cvl_lane` (29 checks) and `turkana_cvl` (31),
every layout check passed, and its memory peaked at 18.5 GiB; `make release-signoff` then passed the
release bars of both with nothing pending (29.8 min), and `make views` built every view with the
manifest `chip turkana_cvl release 3.0`. The chip's worst setup is +0.665 ns (host-out data) and its
worst hold +0.059 ns (scan shift, fast corner); both are in the Targets below. Later commits add run
records, documents and bench cases only: the RTL, constraints, flow and layout are release 3.0's. The
chip bench's `resets` run now also times each front-end port reset at `STATUS` (the port reads closed
inside its 256 `clk` cycles and open after them), which a port reset cut to one cycle failed.

## Release 2.1

Release 2.1 is commit `6c79869`: release 2.0's die with ECO 2, `FAIL_RUN` and the bottom-lost status
choice, made in metal alone on its spare cells, with eight masks changed (`Via1` to `Metal5`) and the
lane as released. From a fresh clone of that commit `make signoff` gave SIGNOFF PASS for the lane,
release 2.0's chip and ECO 2's, and `make release-signoff` passed the release bars of all three
(`runs/release_2_1.rst`, `runs/eco2.rst`). It shares the three faults that release 3.0 mends. The
spare plan's verdict after this change is in `runs/spares.rst`: the pitch held, and the mix ran short
of OAI21 and NOR2 cells near the change.

## Release 2.0

Release 2.0 is commit `7eb7795`, the next tape-out of the same die: same outline, package, pad
list, pad order and pin sides, same macro and lane positions, modes, clocks and constraints. Against
release 1.2 it changes:

- ECO 1 is part of the RTL: byte 15 of the velocity report carries the ping pairs of the fitted average
  in bits 7:3 (`doc/interface_packets.rst`, Velocity report). Its cases are ordinary cases of the
  bench's runs, with the three that ECO 1 left out, and the bench runs from any folder.
- Both levels carry spare cells for metal-only changes, in islands of 19 cells (2 scan flops, 5
  inverters, 3 NAND2, 2 NOR2, 3 AOI22, an OAI21, a MUX2, an XOR2 and a buffer) with 6 tie cells: 32
  islands at the top (608 spares) and 5 in each lane (95 spares). The plan is the specification's
  "Spare cells" (`doc/plan/floorplan.rst`), sized from ECO 1's patch remapped onto the spare types
  (`runs/spares.rst`), and the metal-only procedure is in `doc/integration.rst`. Spares are counted
  apart from the function's cells in every figure below.
- Every SRAM clock tap is aimed 0.5 ns ahead of its registers by its own arrival, which takes the
  scratch SRAM's hold from +0.073 ns to more than +0.11 ns (`runs/sram_clock_tap.rst`).
- The chip's repairs hold every net to 1 ns of slew, which the spine's long operand wires needed.
- The bench spends 6 ms less simulated time on pings that checked nothing (`runs/bench_time.rst`).
- ECO 1's stage, patches and configuration have left the flow; `runs/eco1.rst` stays as its record.

From a fresh clone of `7eb7795` (`runs/release_2_0.rst`), `make signoff` gave SIGNOFF PASS for `cvl_lane` and
`turkana_cvl` with every layout check passed, the spare checks included, `make release-signoff` passed
the release bars of both levels with nothing pending, and `make views` built every view with the
spare-cell list. CI passed 8 of 8 on that commit. Later commits add the run records and documentation.

What stays open is listed under Status.

The release hands over, built by `make views` from the databases that sign-off judged (`doc/views.rst`):

- the chip GDS with seal ring and fill, and the lane's GDS;
- the routed netlists of both levels, with and without supply pins, and their parasitics at the slow,
  typical and fast corners;
- plain SDC of every mode (func, shift, mbist) at both levels, both abstracts, the lane's Liberty at
  three corners and a pin timing model of the chip per corner;
- the scan chain order of the final netlist, the spare-cell list of both levels (instance, type, place,
  island) and a manifest of every file with its checksum.

The Liberty views, the abstracts and every timing and power figure rest on the kit's SRAM models. The
pad list and bonding diagram are in `doc/pads.rst`, the memory test procedure in
`doc/memory_test.rst`, the scan procedure in `doc/scan.rst`, and the integration notes for the board and
host software, with the procedure for a metal-only change, in `doc/integration.rst`.

## Release 1.2

Release 1.2 is commit `6b4990a`: release 1.1 with ECO 1 as an all-layer ECO on release
1.1's routed chip (`runs/eco1.rst`, `runs/release_1_2.rst`). It stays buildable from its commit, which
holds the ECO stage: check it out into a fresh clone and run `make chip lane eco`, then `make signoff`,
`make release-signoff` and `make views`, as `runs/release_1_2.rst` gives them. The main branch no
longer builds it, since `rtl/` now holds ECO 1.

## Release 1.1

Release 1.1 is commit `a46b5dd`. From a fresh clone of it, `make signoff` gave SIGNOFF
PASS at both levels with every layout check passed, `make release-signoff` passed the release bars at both
levels, and `make views` built every view (`runs/release_1_1.rst`). Against release 1.0 (commit `e402107`,
`runs/release_1_0.rst`) it writes the lane's slow and fast views from its extraction scaled to their
corner, takes every SRAM clock tap from its own clock's tree, and lets the testbench's host stop its
clock while the bench waits.

## Releases

Each release is named by its commit. A clone holds no tags; where one is wanted, make it locally, for
example `git tag v3.0 8bc37d5`.

| Release | Commit | What it is |
|---|---|---|
| 3.0 | `8bc37d5` | new layout of release 2.0's die with ECO 2 and three mends in the RTL |
| 2.1 | `6c79869` | release 2.0's die with ECO 2 in metal alone (layout first built from `dfc55f1`) |
| 2.0 | `7eb7795` | ECO 1 in the RTL, spare cells, new layout of the same die |
| 1.2 | `6b4990a` | release 1.1 with ECO 1 as an all-layer ECO |
| 1.1 | `a46b5dd` | second tape-out candidate |
| 1.0 | `e402107` | first tape-out candidate |

## Targets

Both levels of release 3.0 are signed off (SIGNOFF PASS), with the outline fixed at RTL freeze as a
locked goal. The figures are those of `make signoff` of a clean checkout of commit `8bc37d5`
(`runs/release_3_0.rst`): the chip and lane figures from the whole sign-off runs of `turkana_cvl` and
`cvl_lane`, the flat, grid, netlist, spare, antenna and pad figures from the layout checks. Release
2.0's and 2.1's figures stand beside them in `runs/release_3_0.rst`. The first runs and bad inputs of
each layout check are recorded in `runs/flat_timing.rst`, `runs/power_grid.rst`, `runs/netsim.rst`,
`runs/netlist_checks.rst`, `runs/spare_checks.rst` and `runs/antenna.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, func and mbist | met at slow, 1.08 V, 125 C, 5% OCV | chip +0.665 ns (host-out data; +1.147 ns between registers), lane +1.423 ns; flat +0.600 ns | whole sign-off; flat timing |
| Setup, shift (40 ns) | met | chip +0.706 ns (host-out data), lane +13.76 ns | whole sign-off |
| Hold, every mode | met at slow and fast | chip +0.059 ns (shift, fast, a lockup latch into `u_host_tx.hout_data[7]`; +0.111 ns in func and mbist), lane +0.107 ns (fast); flat +0.034 ns (the same latch) | whole sign-off; flat timing |
| Clock insertion, clk, slow | balanced across both levels | 2.157 to 2.515 ns over 9,005 registers of the chip and its lanes (spread 0.358 ns); SRAM taps 0.40 to 0.64 ns ahead (ping buffers), 0.578 ns (scratch), 0.596 ns (lane banks) | flat clock report |
| Outline | die area at most 7,056,000 um2 (locked goal) | die 2,815.2 x 2,506.1 um = 7,055,285 um2, core 2,074.6 x 1,765.3 um | whole sign-off, goals |
| Utilization | 56% flat | 56.0% as synthesized (spares apart), 64.6% as built | flat utilization |
| Standard cells | about 31,000 (the specification's estimate); at most 42,000 at the top | top 31,068, each lane 3,560, as synthesized (sign-off's own synthesis: 31,043 and 3,560); the fitter and the operand network carry the excess over the estimate | synthesis |
| Spare cells | the plan's counts, mix and spread (specification, "Spare cells") | top 589 spares and 186 tie cells in 31 islands, spread 287.4 um against 292.5 um; each lane 95 and 30 in 5 islands, 219.2 um against 228.8 um | netlist checks, spare cells |
| Static IR drop, workload | 3% per rail, 2.0% top and 1.0% lane | chip 0.38%, lane 0.030%, on 43.0 mW | whole sign-off |
| Static IR drop, full load | the same, memory test at the fast corner | 1.27% top (VSS), 1.48% with the lane, on 143.2 mW | grid check |
| BIST run | 16,000 cycles | 5,152 cycles (bench), 5,150 to 5,152 at the `status` pad on the routed netlist | bench run `bist`; netlist simulation |
| Scan chains | at most 1,200 flops | 8 chains of 1,187 to 1,190 flops, 9,517 flops each checked at its chain position on the routed netlist; 102 spare flops outside the chains | netlist checks; netlist simulation |
| Fit latency | 20,000 cycles | 15,446 cycles in `workload`, at most 15,447 over the eight runs | bench |
| Products of an instant | 768 cycles | 524 cycles (resolution one read, about 80 cycles) | bench run `workload` |
| Testbench run time | all runs under 40 s (sign-off's bench check) | 49 s in `make signoff` of `8bc37d5`, beside the layout checks, with the three cases of the mends (0.1% more chip cycles); 37.5 s alone on the idle machine at release 2.0, 45 to 68 s under other load. The bound is not met on every machine. | bench check |
| Metal density | the kit's bars, every layer | sign-off density deck passes | whole sign-off |
| Antennas | checked by sign-off | sign-off's antenna check passes at both levels; 0 markers with diodes counted only from the layer where they join | whole sign-off; strict antenna check |
| Bond wires | QFN-72 | 3.50 to 4.89 mm in an assumed 10 x 10 mm body (pad list unchanged) | pad list |

SRAM power comes from the kit's Liberty, and the SRAM timing views are the kit's. The chip's power
counts each lane with its own run's figure; a chip run that does not find the lane's own run counts the
lanes as 0 mW.

## Status

RTL freeze: the RTL is frozen at commit `8fbf1cd`. The die measured there is 2,815.2 x 2,506.1 um
(7,055,285 um2), with a core of 2,074.6 x 1,765.3 um (3,662,138 um2), from the flat 56% utilization. The
die area is a locked goal of sign-off, and the layout script now fixes the outline at those sites and
rows. The RTL changed after freeze for ECO 1 (commit `65e8f37`, reason `runs/eco1.rst`), for ECO 2
(commit `f2ac3fc`, from release 2.1's patch, `runs/eco2.rst`) and for three faults seen at the pins
(commit `ede173a`, `runs/release_3_0.rst`).

Closed:

- RTL of every unit at full size with four lanes, lint clean, with ECO 1's byte 15, ECO 2's
  `FAIL_RUN` and bottom-lost status choice, and the mends of a BIST start at a strobe, the transmit
  pins on a datapath reset and `A_BIST_EN` on a chip reset in a run.
- Size decided: `LANES` is 4. The specification fixes nine SRAMs, one 512x64 bin bank in each lane,
  and the 388-cycle schedule of four lanes, so three lanes would drop a required macro. The 31,000 cells
  are the specification's estimate, and the planned size is corrected to about 45,000 (top about 31,000,
  lane about 3,550); nothing is padded or cut to reach 31,000 (`doc/plan.rst`, `runs/first_synthesis.rst`).
  The fitter's cells by sub-block are in `doc/plan/fitter.rst` (`make fitter-breakdown`).
- Reference model and self-checking chip testbench (eight runs), and the lane's own bench, passing on
  the RTL and on the netlists of both levels. ECO 1's cases, the three it left out (a datapath reset
  while the report is sent, a chip reset in a fit, `RUN` cleared before the fit) and a held report
  that waits on bench events are ordinary cases of the runs, and so are ECO 2's cases and those of the
  three mends, which failed on the RTL before them. Coverage and mutants are checked in CI
  (`doc/verification.rst`).
- Constraints for func, shift and mbist at both levels.
- Both levels from RTL to GDS by `make signoff`: floorplan, pad ring, power grid, scan with lockup
  latches, spare islands, clock trees, routing, the lane's abstract and views per corner, the chip's GDS
  with the lanes merged, seal ring and fill.
- Spare cells at both levels, from a plan sized on ECO 1's remapped patch (`runs/spares.rst`), held to
  the plan's counts, mix, tie-off and spread by the floorplan and netlist checks, each seen to fail on
  bad inputs (`runs/spare_checks.rst`), and handed over as a list by `make views`. Spare flops are
  outside the scan chains.
- Layout checks of the project, each of which judges what sign-off leaves out and was seen to fail on a
  bad input (`doc/checks.rst`): flat timing across the hierarchy in every mode and corner, clock
  insertion at both levels, flat utilization, test logic off the macros' functional pins, scan chain
  lengths, spare cells, full-load IR drop and electromigration, the scan shift, memory test and
  four-state reset simulations of the routed netlist, a strict antenna check of both GDS, and the pad
  list against the routed chip. The fill has no check of its own, since sign-off's density deck judges it.
- The review of release 1.2: the SRAM clock taps and the scratch SRAM's hold (cause and fix in
  `runs/sram_clock_tap.rst`), the bench's idle simulated time (`runs/bench_time.rst`), and the time of
  `make signoff` (under Using the repository), with rows in `doc/design_review.rst`.
- Hand-off: views, spare-cell list, pad list and bonding diagram, memory test and scan procedures,
  integration notes with the metal-only procedure.
- ECO 2 in metal alone on release 2.0's spares, release 2.1 (`runs/eco2.rst`): patch, stage, eight
  masks changed and the rest equal, no cell added, removed, resized or moved, equivalence, every layout
  check on its layout, scan join and views. The metal-only procedure of `doc/integration.rst` is
  corrected from its runs, and ECO 2's files stay in the tree as its model.
- The review of release 2.0: releases named by commit (Releases), the strict antenna check on several
  cores (17 min instead of 62 on the chip, `runs/antenna_threads.rst`), ECO 2's cases kept short, with
  rows in `doc/design_review.rst`.
- Release 2.1 signed off at `6c79869` (`runs/release_2_1.rst`).
- The review of release 2.1: `make signoff` held within a memory budget of 40 GiB (the out-of-memory
  failure seen on this machine too, and gone), the one count of new `Via1`, and CI's time on an idle
  machine, with rows in `doc/design_review.rst`.

Open:

- Sign-off's 40 s bound on the bench's eight runs is met only on an idle machine: 37.5 s (mean of
  three) alone at release 2.0, 45 to 68 s under other load (`runs/bench_time.rst`). In `make signoff` of `8bc37d5` the runs took 49 s.
  Sign-off notes it without failing.
- The chip's worst hold is in shift mode, from the lockup latch in front of `u_host_tx.hout_data[7]`:
  +0.059 ns at the fast corner in sign-off and +0.034 ns in the flat timing across the lanes, thinner
  than release 2.0's +0.076 and +0.057 ns. The SRAM taps lead by up to 0.10 ns more than aimed after
  routing, and the SRAMs' BIST inputs, clocked by an ordinary tree sink, keep a thinner hold than their
  data inputs.
- The spare plan: the top has 31 islands on release 3.0's placement where the plan gave 32, one fewer
  over the control logic; ECO 2 on release 2.0 ran short of OAI21 and NOR2 near the change, and seven
  OAI21s came from 200 to 320 um away (`runs/spares.rst`). The spread is measured to island centres at
  the top's spine and in the lane only; the west column's channels below the ping buffers and the
  capture logic in the south-west get no island. The spares carry no `Via1` on their pins, so
  sign-off's frozen check of a change on them cannot hold `Metal1`; the mask comparison holds it.
- Mutant survivors, argued in `doc/verification.rst`. Whether a mutant's proof ends before its time
  limit depends on the machine's load, so the survivors can differ between runs (`runs/release_2_1.rst`).
- Bond wires of up to 4.89 mm in the assumed 10 x 10 mm package body, which the assembly house has to
  accept (`doc/pads.rst`).
- The chip's pin timing model leaves out the two-cycle exceptions of `tx_gate`, `tr_switch` and
  `status`, so it is pessimistic there (`doc/views.rst`).
- The pin timing session figures of the integration notes (`doc/integration.rst`) and its west-only
  feed figures come from earlier layouts (release 1.1 and before) and name their runs; `make signoff`
  does not produce them. The integration notes' other figures come from release 2.0's layout of the
  same floorplan and name that run.

## Using the repository

The project needs the installed `signoff` command, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, the
open tools of the machine, and the synthesis, place-and-route, simulation and equivalence tools listed
in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

- Test command (what CI runs): `scripts/check.sh`
- Flow through global placement: `make place`; both levels to GDS: `make chip`
- Whole sign-off of the lane and the chip, with every layout check: `make signoff`. It needs about
  19 GiB of memory and 45 min on 15 cores: a clean run of release 3.0 (`8bc37d5`) took 43.3 min with
  a peak of 18.5 GiB.
  Its jobs side by side are held by memory as well as by cores, within a budget of 40 GiB that every
  checkout on the machine shares (`MEM_BUDGET`, `MEM_LEDGER`; Makefile, MEMORY); a machine with less
  sets a smaller `MEM_BUDGET`, which holds more jobs back. Each large job's measured peak is in
  `build/memory/peaks.txt` (`runs/make_signoff.rst`). Earlier clean runs took 63 and 76 min at release
  1.2, 66 and 88 min at release 2.0 and 68 min at release 2.1, with a second chip layout (ECO 2's)
  judged beside the first.
- CI (`.ci/run`, which calls the test command): 8.4 min on the idle machine with 10 of 10 steps
  passed (`33e944f`, release 3.0's records), its largest step at 2.9 GiB (`runs/make_signoff.rst`, CI)
- Release bars of the lane and the chip, after `make signoff`: `make release-signoff`
- Hand-off views into `build/views/`: `make views`
- Layout checks alone: `make flat-checks netlist-checks netsim netsim-faults power-grid antenna-check
  pad-list pad-list-fault spare-faults`; the antenna check's drawn bad inputs: `make antenna-cases`,
  the mask comparison's: `make mask-cases`; the register block's bench of `FAIL_RUN`:
  `sh tests/unit/control/run_fail_run.sh`
- Release 2.1's metal-only change (ECO 2) and its mask comparison: `make eco`, `make masks-check
  CHIP_LAYOUT=build/flow/eco2` and the sign-off of `signoff/turkana_cvl_eco2.toml`, in a checkout of
  `6c79869`; its files stay in `eco/`, `flow/eco2.tcl`, `signoff/` and `designs/` as the model for a
  later change
- The layout that a checkout builds against a released one: `make release-compare RELEASED=DIR`, with
  `DIR` the build folder of the released commit
- Spare plan: `make spare-remap` (ECO 1's patch on the spare types; needs the project's history),
  `make spare-plan` (islands predicted from the settings), `make spare-placed` (islands of the
  placement), `make spare-pictures`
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
- `runs/`: run records, table of runs and layout pictures
