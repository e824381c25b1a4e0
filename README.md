# sdeq: space-diversity adaptive equalizer

`sdeq` is the space-diversity adaptive equalizer of an E-band modem receiver,
hardened flat on ASAP7. It takes one symbol per 900 MHz core cycle from each of
two antenna branches, removes their differential delay in two 64x64 SRAMs,
filters each branch with a T/2-spaced complex FIR of four feedforward taps
(five were planned), adds the two, and decides
64-QAM symbols with a four-state reduced-state trellis whose survivors carry
their own decision feedback. Every feedforward and feedback tap adapts each
symbol by sign-error LMS from one joint error, and decisions are traced back
through four 128x64 SRAM banks. Configuration and readback are on APB3 at
200 MHz.

![Placement](runs/placement.png)

*Placement of the final database, cells coloured by unit, the six SRAMs and the pins by interface (`make placement-picture`, run 36, release 1.1); the routed wiring of run 36 is `runs/layout.png` (`make routed-picture`).*

## Status

**Release 1.2 is signed off in a development run, not yet in a clean
release run.** It adds the `CLIP` count of full-scale output beats as a
functional ECO on release 1.1's routed database, repairs how the ports and
the clock-domain crossings behave across resets, and makes the feedforward
taps leak toward their starting values and rounds the 4-tap products
(Release 1.2 below). Its RTL passes the bench, coverage and mutant checks.
In run 46 the ECO stage laid out the leak and the rounding with clock
branches of its own for the new registers, and one
`make signoff RECORD=1 THREADS=8` on that build printed:

    SIGNOFF PASS sdeq_eco: 30 passed; not applicable: antenna, levels, faults, record

Setup is +3.032 ps at SS and hold +1.183 ps at FF; the partial-load power
ratio stays open (`signoff/pending`, below). The committed views and the
`sdeq_eco` rows of `runs/signoff.csv` are run 46's; the integration notes
still give run 43's port and view figures (open items below). Release 1.1
below remains the released block, and `make gds` still builds it: in runs
37, 39 and 42 its GDS, SPEF and netlist came out with run 36's content sums.

**Release 1.1 (commit `bb3578f`, run 36): not signed off at every target
of the specification.** One `make signoff RECORD=1 RELEASE=1 THREADS=8` in a
fresh clone placed where the sign-off command finds the lock to compare with, from an empty build folder,
took the block from RTL to GDS in 7,564 s and printed, with the release
bars:

    SIGNOFF PASS sdeq: 30 passed; not applicable: frozen, antenna, levels, faults

The recorded run printed SIGNOFF PASS with 29 checks passed.
Release 1.1 keeps release 1.0's function, clock, outline and locked limits,
and takes out standard-cell power where the function does not ask for it:
a clock tree sized to its loads, SLVT cells returned to LVT after the ECO, a
scan enable timed as the tester drives it, and gated feedback multiples
(Release 1.1 below). Full-load standard-cell power fell from 48.220 mW
(release 1.0.1, run 32) to 42.809 mW.

Four targets are open. The partial-load ratio misses, as in release 1.0:
85.3% against at most 60%, since the shared units run at the full
symbol rate whichever branches are enabled (the specification's Power
section states the bound), and it stands in `signoff/pending`. Release 1.1's
own power and cell targets miss too: 42.809 mW against 41.0 mW, and
120,790 placed cells against 108,000. Both rest on the placement repair
buffers, which three attempts could not take out without losing the clock
(runs/28, runs/34). Synthesis gives 101,496 cells against the project's
ceiling of 100,000, which the sign-off command's `size` check (at most 1.5
times its 100,000) passes. Every other target below is met. Each figure names the run in
`runs/` that made it; the figures of run 36 are recorded in runs/36 and
`runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 symbol per cycle (900 Msym/s) | 900.09 Msym/s, 1 symbol per cycle | runs/36 (`bench`, `goals`) |
| Bench against the model | every beat | 11 runs pass | runs/36 (`bench`) |
| Coverage | 90% of lines and branches | lines 99.39%, branches 99.26% | runs/36 (`coverage`) |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30 caught (93.3%), control 20 of 20 caught | runs/36 (`mutants`) |
| Setup slack, sign-off | 0 at every corner | func SS +3.023 ps, TT +300.7 ps, FF +436.2 ps; shift SS +300.5 ps | runs/36 (`slack`) |
| Hold slack, sign-off | 0 at every corner, 8 ps uncertainty | FF +1.195 ps, SS +7.353 ps, TT +3.078 ps | runs/36 (`slack`) |
| Routing, DRC, LVS | no marker | 0 router violations, DRC 0, LVS clean | runs/36 |
| Cells | about 50,000 placed planned; ceiling 100,000 synthesized (the sign-off `size` check allows 150,000) | **101,496 synthesized (misses the ceiling)**, 120,790 placed | runs/36 (`size`) |
| Placed cells, release 1.1 | at most 108,000 | **120,790 (misses)**, standard-cell area 13,268.3 um2 | runs/36 (own check) |
| Full-load standard-cell power, release 1.1 | at most 41.0 mW at TT | **42.809 mW (misses)**, against 48.220 mW in release 1.0.1 | runs/36 (own check) |
| Die area | goal 25,898 to 25,950 um2 | 25,923.78 um2 (197.154 x 131.490 um) | runs/36 (`goals`) |
| Utilization at the floorplan | 54% | 53.99% from the fixed core (61.68% after routing) | runs/36 |
| Idle power | at most 15% of full load | 3.0% (1.274 mW) | runs/36 (own check) |
| Partial-load power | at most 60% of full load | **85.3% (36.520 mW, misses)** | runs/36 (own check) |
| SLVT share | at most 35% of cells | 6.90% (8,333 cells) | runs/36 (own check) |
| Clock insertion and skew, SS | 350 ps, 80 ps | clk 330.3 ps, skew 59.5 ps; pclk 147.0 ps, skew 16.1 ps | runs/36 (own check) |
| Static IR drop | 3% per rail, 3 mW per SRAM | VSS 1.993% (`u_deskew_b`), VDD 1.608% | runs/36 (`ir`) |
| Scan shift, reset | every chain, no unknown control output | 8 chains shift; reset passes | runs/36 (own checks) |

The block is flat, so there is no hierarchy to time flat. Where the sign-off
command does not measure a target, the project's own check in `make signoff`
stands in: scan shift through every chain, the four-state reset simulation,
clock insertion and skew, SLVT share and utilization, and the idle and
partial-load power ratios. Each is listed under its own key in
`signoff/pending` while it misses. The cell and full-load power targets of
release 1.1 are read from the project's own cell and power figures, and no
check fails on them.

## Release 1.0

| Item | Value |
|---|---|
| Commit | `a93b6b6` |
| Run | runs/30: `make signoff RECORD=1 RELEASE=1 THREADS=8` in a fresh clone of the release commit with an empty build folder, then `make handoff` on the same build |
| Sign-off command, recorded run | SIGNOFF PASS, 29 passed (frozen, antenna, levels, faults and record not applicable) |
| Sign-off command, `--release` | SIGNOFF PASS, 30 passed (frozen, antenna, levels and faults not applicable) |
| Views | `views/sdeq.lef`, `views/sdeq_ss.lib`, `views/sdeq_ff.lib`, held to the build by the rebuilt check; the rest in `build/sdeq/handoff` (integration notes, Views) |

The block is not signed off: the partial-load ratio of the specification
misses. Open items, each with its figure and cause:

- **Partial-load power ratio** (own power check, run 30): 84.71% of full-load
  standard-cell power against at most 60%. Cause: the shared units (the
  trellis, the error and the adaptation) run at the full symbol rate whichever
  branches are enabled and draw 31.568 of 48.220 mW; the ratio needs them at
  3.677 mW or less. Three attempts on placed netlists (runs/28) moved the
  ratio by 1.5 points at most; one of them, the gating of the feedback
  multiples, saves 0.26 mW and is kept as `runs/28_multiples_gating.patch`,
  not in the RTL. Listed in `signoff/pending`.
- **CI time**: `.ci/run` took 28 to 31 minutes at 4 threads on the machine
  of run 29 (runs/27) against an aim of 20, and 683 s (11 min 23 s) on the
  machine of run 30 (runs/30), so whether the aim is met depends on the
  machine. Most of it is global placement of the full design, a step that
  the specification names for CI.
- **LEF obstructions** on M2 to M7 follow the block's own wires and leave
  gaps. OpenROAD's `-bloat_occupied_layers` would cover the signal pins too,
  so a top needs a routing blockage over the block (integration notes,
  Abstract).
- **Timing views** hold only the latest clock-to-output, also for hold: the
  earliest output arrival lies up to 20.07 ps (SS) and 10.03 ps (FF) before
  the view's figure (run 30, `m_axis_tdata[0]`). A top leaves that margin.
- **FF parasitics**: the platform has one set of extraction rules, so the FF
  SPEF is the SS extraction.
- **Estimates**: timing into and out of the SRAMs at SS and FF, the SRAMs'
  power and the IR drop rest on the SRAMs' typical-only model.
- **Scan enable**: hold repair strung buffer chains of up to 36 cells on
  `scan_en`; shift mode meets by +319.3 ps at SS (run 30).
- **Test-mode reset**: with `test_mode` at 1 the reset synchronizers are
  bypassed, and a core reset shorter than one `pclk` cycle can be missed on
  the APB side (verification plan, Known weaknesses).

## Release 1.0.1

Release 1.0.1 changes the views and nothing else. Its stages and their
inputs are release 1.0's, and run 32 gave release 1.0's layout.

| Item | Value |
|---|---|
| Commit | `2198161` |
| Run | runs/32: `make signoff RECORD=1 RELEASE=1 THREADS=8` in a fresh clone of the release commit with an empty build folder, then `make handoff`, `handoff-check`, `handoff-faults`, `handoff-route` and `handoff-route-fault` on the same build |
| Sign-off command, recorded run | SIGNOFF PASS, 28 passed (lock, frozen, antenna, levels, faults and record not applicable; the lock check, which finds nothing to compare with where the clone lay, passed with `--only lock` in the project's checkout) |
| Sign-off command, `--release` | SIGNOFF PASS, 29 passed (lock, frozen, antenna, levels and faults not applicable) |
| Layout | equal to run 30: the ECO's log, the detailed route's violations by iteration and every figure of `runs/signoff.csv`; the final netlist byte for byte as run 31's; GDS, SPEF and netlist checksums without their time stamps in runs/32 |
| Views | `views/sdeq.lef`, `views/sdeq_ss.lib`, `views/sdeq_ss_early.lib`, `views/sdeq_ff.lib`, `views/sdeq_ff_early.lib`, as the recorded run wrote them, held to the build by the rebuilt check |

A first cut of 1.0.1 at `909b3ce` (run 31) carried the same layout and
timing views, but its abstract's pin openings were too narrow for a
router: OpenROAD's detailed router found no access point on any pin
(`[ERROR DRT-0073]`). Release 1.0.1 is the commit above: its abstract
replaces run 31's, and its timing views are run 31's files unchanged.

What changed in the views:

- **Abstract**: written by query from the final database
  (`scripts/handoff/abstract.tcl`). M1 to M7 are obstructed over the whole
  outline but for one pin-access opening at each signal pin, on the pin's own
  layer: the pin grown by 0.072 um on each side, the spacing that the
  layer's table asks from a block-wide shape, and by 0.048 um past its inner
  end. M8 and M9 carry only the supply straps, as pins. The LEF has 1,938
  lines against 127,233 in release 1.0, and a top needs no routing blockage
  over the block.
- **Timing views**: each corner gains an early view (`sdeq_ss_early.lib`,
  `sdeq_ff_early.lib`) with the earliest clock-to-output, which a top reads as
  the corner's min library (`read_liberty -min`). Setup at the top takes the
  latest arrival and hold the earliest, with no margin to leave. The views of
  1.0 stand unchanged as the max libraries.
- **Checks**: `make handoff-check` also measures each layer's coverage, each
  pin's opening against the spacing a router needs and the straps' freedom in
  the LEF, looks for the block's metal inside the openings in the GDS,
  compares the earliest and latest clock-to-output of every output with the
  block's own at SS and FF, and requires OpenROAD to time both views as
  OpenSTA does. `make handoff-faults` shows each new check failing on a
  spoiled view. `make handoff-route` routes a top level over the abstract in
  OpenROAD, and `make handoff-route-fault` shows that trial failing on an
  abstract with one opening closed.
- **Pictures**: `runs/layout.png` shows the wiring on M2 to M7 with the
  SRAMs outlined and the straps thin (`make routed-picture`), and
  `runs/placement.png` now draws the SRAM outlines in black (they came out
  one pixel of grey).

Open items, each with its figure (run 32):

- **Partial-load power ratio** (own power check): 84.7% (40.848 mW) of full-load
  standard-cell power against at most 60%, as in release 1.0. Listed in
  `signoff/pending`.
- **CI time**: `.ci/run` on a clean clone of `2b2a7b3`, with an empty
  `HOME`, on run 32's machine beside the release run printed `6 passed,
  0 failed` after 1,081 s (flow through global placement 1,020 s), against an
  aim of 20 minutes; about 1,590 s on run 31's machine.
- **FF parasitics**: the platform has one set of extraction rules, so the FF
  SPEF is the SS extraction.
- **Estimates**: timing into and out of the SRAMs at SS and FF, the SRAMs'
  power (29.8 mW at TT) and the IR drop rest on the SRAMs' typical-only
  model.
- **Scan enable**: hold repair strung buffer chains of up to 36 cells on
  `scan_en`.
- **Test-mode reset**: a core reset shorter than one `pclk` cycle can be
  missed on the APB side with `test_mode` at 1.
- **Routing trial**: the abstract was routed over by OpenROAD only, with a
  top that has no supply grid; other routers read obstructions and pin
  access in their own way (integration notes, Routing trial).
- **Run 31's checksums** of its GDS and SPEF include the time of writing and
  cannot be compared; runs/32 gives sums without it (`make content-sums`).

**RTL freeze** is declared at commit `adc9708`, after the full runs 16 and
17 (runs/17). The die of 197.154 x 131.490 um (die_area_um2 25,923.78) and
its core are fixed settings in `flow/config.mk`, so an RTL change moves the
utilization and never the outline. One RTL change has been made since:
copies of the RSSE registers that drive level 1 (commit `6db101f`), after
the worst-path analysis of runs/25, which took the placed setup slack from
-71.1 to -36.9 ps (runs/26).

## Release 1.2 (in progress)

Release 1.2 adds one status register, `CLIP` at 0x034, which counts the
output beats whose equalized I or Q is at full scale (-512 or 511), up to
0xFFFF, and is cleared by a core reset or by writing 1 to bit 1 of `CLEAR`.
Ports and every other register stay as in release 1.1. The feedforward
filter's leak and rounding (below) change the equalized samples.

Release 1.2 also repairs the block's behaviour across resets (runs/40). Both
`tready` and `apb_pready` are now low from the second edge of their clock
after the reset pin falls, one edge before the logic behind them is in reset.
A core reset is reported to the APB side with a four-phase handshake, so two
close core resets give one configuration landing before `tready` rises. An
APB reset lands nothing in the core (before, with one route 600 ps late, it
could land an all-zero configuration and lose every beat until it ended). A
core read that meets a core reset ends with `apb_pslverr` or returns the
value from before the reset, never a cleared one. The interface page gives
the edges at which each port stops and the cycles at which reads near a core
reset are served.

The change is a functional ECO: release 1.1's RTL, testbench, cases and flow
stay as they are, the RTL, model, bench and case changes are one patch
(`eco/clip_count.patch`), and a scripted stage (`eco/`) patches release 1.1's
final database. `make signoff` builds release 1.1, the ECO on it and signs
off `signoff/sdeq_eco.toml`, which includes the locked
`signoff/sdeq_eco.limits.toml` and has a `[frozen]` table starting at release
1.1's final database. The flow document describes the stage (Functional ECO
of release 1.2).

The same patch moves the feedforward reference at 5, 6 and 7 taps to the last
even tap (4, 4 and 6), so that no feedforward tap holds the symbol of a
feedback tap (runs/41, design review DR-17), and `PARAM` bits 7:4 give the
reference. The block's 4 taps keep tap 2. On a channel whose response is
short against the line, the taps still had directions that the error cannot
see, and the model showed them walking along these at every size until the
decisions failed (runs/44, DR-18). Every feedforward tap now leaks one LSB
toward its starting value in every 64th update (every 128th and 256th at
`MU_FF` 7 and 8, none from 9), and every product is rounded to nearest at
every size, which removes a downward bias of Q (DR-19).

![Routed wiring of the release 1.2 ECO, run 46](runs/layout_eco.png)

*Routed wiring of the ECO's final database by layer, with the SRAMs and the upper supply straps (`make routed-picture DB=build/sdeq_eco/final.odb`, run 46, signed off in a development run).*

| Item | Value |
|---|---|
| Release commit | none yet |
| Function | `signoff run signoff/sdeq_eco.toml --only design,bench,coverage,mutants` with the leak and rounding: 12 runs pass (the eleven of release 1.1, two of them with the reset sections and a route delay, and `clip`), lines 99.4%, branches 99.3%, mutants 28 of 30 and 20 of 20 in control; `--seed 2` 28 of 30 and 19 of 20; `make eco-model-test` 14 of 14 (Verification, Release 1.2 checks; runs/44, runs/45). Run 46's sign-off gave the same line and branch figures and 28 of 30 mutants |
| RTL of the reset repairs | `b22c35e` (`eco/clip_count.patch`), with the feedforward repair merged; laid out by the ECO stage in runs/42 and again, signed off, in runs/43 |
| Release 1.1 rebuilt | runs 37, 39 and 42: GDS, SPEF and netlist with run 36's content sums (run 42: 9,526 s to GDS) |
| ECO stage | run 46 (leak and rounding, from run 45's plan): patch 5,634 cells added, 1,993 removed, the new registers on clock branches of their own balanced with 12 delay cells, -32.65 ps on the global route; every net routed again (0 router markers, 3,626 s); RVT twins for one clock buffer and the count's 16 registers; timing ECO +3.03 ps setup, +0.32 ps hold (flow) (runs/46). Run 45: derivation 73 registers and gates added, 4,773 cells copied, 8,040 nets reused by function; patch 5,625 cells added, -31.5 ps on the global route (runs/45). Run 44's patches read -637.2 ps on the global route (runs/44). Run 43, before the leak and rounding: patch 855 cells added, 638 removed; timing ECO +2.88 ps setup, +0.46 ps hold (flow); 5,083 s from the plan to GDS (runs/43) |
| Feedforward reference, leak and rounding | runs/41 and runs/44: at 5 to 7 taps the patched RTL equals the model in every beat of the twelve cases (`make eco-taps-sim`, 12 of 12 at each size); the model's walk test holds every tap within 128 of its start over 300,000 symbols at 4 to 7 taps, and fails on the model without the leak |
| Sign-off of the ECO's layout | the leak and rounding, run 46 (recorded, development run): SIGNOFF PASS sdeq_eco, 30 passed; setup +3.032 ps at SS, hold +1.183 ps at FF, 0 routing and drc violations, IR drop 2.00%, frozen and goals passed; its first sign-off failed frozen and clocks (60.234 ps of clock slew at TT on one pin), mended by the frozen list and RVT twins (runs/46). Run 45 failed clocks (82.195 ps of clock slew, runs/45). Run 43, before the leak and rounding: SIGNOFF PASS, 30 passed, and with `--release` 31 passed (runs/43) |
| Hand-off views | `make handoff`, `handoff-check` and `port-figures` on run 43's build: every view matches the netlist and the block's own timing, and the integration notes give its port slack and view arcs |
| Layout of the ECO | run 46: 124,431 placed cells, 13,637.53 um2 of cells, 7,557 SLVT (6.07%), utilization 63.2%, clk insertion 272.7 to 332.2 ps, skew 59.4 ps, wire 559,819 um. Run 43, before the leak and rounding: 121,007 placed cells, 13,288.74 um2, clk insertion 329.5 ps, skew 58.9 ps, wire 512,955 um |

What is still open for release 1.2 (runs/43 to runs/46):

- **Margins of run 46's closure**: the count's clock pins slew at 59.68 ps
  at TT (probe on the flow's extraction) against 60 ps, met only by the
  registers' RVT clock pins; a larger clock buffer behind the count's gate
  would need the patch step again. Setup at SS is +3.032 ps, reached with
  one clock buffer of branch A's tap 2 as RVT (`ECO_SKEW_TWINS`), since the
  path from `u_control.cfg_mu_ff` through a repair buffer with 38 loads into
  the leak's select had no cell left to swap.
- **The clean release run**: `make signoff RECORD=1 RELEASE=1` in a fresh
  clone from an empty build folder has not run on release 1.2, so there is
  no release commit. Run 46's recorded run renewed the timing views in
  `views/` and the `sdeq_eco` rows of `runs/signoff.csv`, but the
  integration notes give run 43's port and view figures, and the hand-off
  set (`make handoff`, `handoff-check`, `port-figures`) was not built again
  from run 46's layout. Its route trial over the abstract
  (`make handoff-route`) was not run again, since the LEF is unchanged.
- **Hold margin**: sign-off hold is +1.183 ps at FF in run 46 (+1.554 ps in
  run 45, +1.486 ps in run 43), on scan links inside `u_rsse` (+0.32 ps in
  the flow's own timing). Run 45 needed the RVT twin of a new scan link's
  launch register; in run 46 the chain has no such link and the list
  (`ECO_HOLD_TWINS`) is empty. A delay cell routed on the routed database
  did not converge in run 45.
- **Power of release 1.2** (own check on the final netlist inside run 46's
  sign-off run, with the patched bench, every power run with `BENCH PASS`):
  full load 44.175 mW, idle 3.0%, partial load 84.6%; run 43, before the
  leak and rounding, 42.805 mW, 3.0% and 85.3%. The partial-load limit is
  60%, listed in `signoff/pending` as in release 1.1.
- **Scripts no longer in the build**: the held-wire route of runs 38 to 42
  (`eco/scripts/hold.py`, `route.tcl`, `splice.py`, `repair_open.tcl`,
  `repair_route.tcl`, `route_check.tcl`) stays in the tree and runs at
  commit `450fc20` through that commit's `eco/eco.mk`. It left 447 spacing
  markers against the held wires, which is why the stage now routes every
  net again.
- **Three release 1.1 cases changed**: the `apb` case read 0x034 and expected
  `apb_pslverr`, which the new register contradicts; that read now expects
  `CLIP` (0). The `core_reset` and `apb_reset` cases keep their commands and
  add the reset sections, and their runs take a route delay. The other nine
  runs are unchanged.
- **Verification weaknesses** (doc/verification.rst): the bench and the RTL
  change have one author; the live reads and clears that land on a beat are
  placed by the bench's clock phases at 1.111 ns; a read and a clear at the
  same `clk` edge cannot be produced from the APB port. With a request route
  a cycle late, the `clip` run's live transfers and one core reset of the
  `test_mode` run fall on other cycles than their cases expect, so those two
  cases pass with zero-delay routes only. The gate-level runs simulate the
  crossings with zero delay.
- **CI time**: a local `.ci/run` on a clean clone of `9092e94` with an empty
  HOME and 4 threads printed 8 passed, 0 failed in about 958 s; on `28f45d1`,
  beside a detailed route, it took about 1,238 s (flow step 1,157 s), over
  the 20-minute aim.
- **The walk and the leak** (runs/44, design review DR-18 to DR-24): the
  model's test of the walking channel holds every tap within 128 of its
  start over 300,000 symbols at 4 to 7 taps, but a slower walk or one on
  another channel would not be seen, and the bench plays only 60,000
  symbols of it. No test plays a trained channel at `MU_FF` 7 to 15, where
  the leak period changes or stops (DR-21), and no case holds `FF_EN` at 0
  with `ADAPT_FF` set (DR-23). Clearing the reference tap's `FF_EN` bit
  zeroes it, and only the leak or a core reset brings it back (DR-20).
- Every open item of release 1.1 below stands.

## Release 1.1

Release 1.1 takes power and area out of release 1.0.1 at the same function,
the same 900 MHz clock, the same outline and the same locked limits. The
testbench and the test cases are those that 1.0 was verified against.

| Item | Value |
|---|---|
| Commit | `bb3578f` |
| Run | runs/36: `make signoff RECORD=1 RELEASE=1 THREADS=8` in a fresh clone of the release commit placed where the sign-off command finds the lock to compare with, with an empty build folder, then `make handoff`, `handoff-check`, `handoff-faults`, `handoff-route`, `handoff-route-fault` and `content-sums` on the same build |
| Sign-off command, recorded run | SIGNOFF PASS, 29 passed (frozen, antenna, levels, faults and record not applicable) |
| Sign-off command, `--release` | SIGNOFF PASS sdeq: 30 passed; not applicable: frozen, antenna, levels, faults |
| Views | `views/sdeq.lef`, `views/sdeq_ss.lib`, `views/sdeq_ss_early.lib`, `views/sdeq_ff.lib`, `views/sdeq_ff_early.lib`, as the recorded run wrote them; GDS, SPEF and netlist content checksums in runs/36 |

Run 36's clone lay where the sign-off command finds the lock to compare
with, so the lock check ran inside both sign-off runs and passed.

The baseline is release 1.0.1's final database (runs/33), and runs/34 holds
the trials at the tree and global route stages with their before-and-after
table. What changed, each where its cause arises:

- **Clock tree**: leaves of `BUFx4f` with at most 20 registers within 30 um,
  no dummy loads, and every buffer behind a clock gate given `BUFx4f`
  after the tree is built (the flow document, Clock tree). The clock group
  fell from 8.758 to 3.720 mW, with `clk` insertion 330.3 ps and
  skew 59.5 ps at SS.
- **SLVT after the ECO**: the ECO takes SLVT data cells back to LVT in
  passes at 60, 30 and 15 ps of output slack, undoing swaps on paths that
  then fall within its 3 ps margin. SLVT fell from 20,927 cells (17.3%) to
  8,333 (6.90%), and SLVT power from 17.086 to 7.648 mW.
- **Scan enable**: `scan_en` and `test_mode` have a 3 ns minimum input
  delay, as the tester drives them between patterns; both sign-off modes
  hold them constant. The chains of up
  to 36 buffers on `scan_en` that release 1.0 listed come from global
  placement's slew repair, not from hold repair (runs/33); they stay, and
  they switch in neither mode.
- **Feedback multiples**: the gating of runs/28 is in `rtl/sdeq_fb_lms.v`.
  Its only new paths end at the new clock gates' enables, which met by
  92.1 ps with ideal clocks (runs/28); the multiples' registers feed the
  trellis as before, and no sample-port path passes through the unit. The
  bench, coverage and mutant checks passed on it (run 36).
- **ECO hold steps**: a hold round that leaves a setup path within the
  3 ps margin is undone whole. Run 35, the first release run of 1.1, failed
  sign-off on setup (-1.661 ps) because the take-back of four swaps on scan
  paths slowed the registers' own D paths (runs/35).

| Figure (own checks, TT) | Release 1.0.1 (run 32) | Release 1.1 (run 36) |
|---|---|---|
| Full-load standard-cell power | 48.220 mW | 42.809 mW |
| Idle | 1.958 mW (4.1%) | 1.274 mW (3.0%) |
| Partial load | 40.848 mW (84.7%) | 36.520 mW (85.3%) |
| Clock, sequential, combinational group | 8.758, 7.295, 32.167 mW | 3.720, 7.148, 31.941 mW |
| Placed standard cells | 121,205 | 120,790 |
| Standard-cell area | 13,475.5 um2 | 13,268.3 um2 |

Open items, each with its figure (run 36):

- **Full-load standard-cell power**: 42.809 mW against the release's
  41.0 mW. The placement repair buffers draw 8.392 mW (19,570
  cells), nearly all on failing paths of the trellis's level 1 and level 2
  when global placement puts them in (runs/33). Three attempts to do without
  them lost the clock: placement that keeps none of them (-96.31 ps placed,
  -138.77 ps routed, and an ECO that stalled at -53.0 ps; runs/34), setup
  repair over every failing endpoint after detailed placement (-127.11 ps;
  runs/34), and before them run 28's attempt 1 (50 ps of placed slack lost;
  runs/28). A removal of only the buffers on nets whose driver met timing was
  stopped before it could be judged (runs/34).
- **Placed cells**: 120,790 against the release's 108,000, with
  13,268.3 um2 of standard cells. The same buffers are 19,570 of them;
  without them the count would be about 101,000.
- **Partial-load power ratio**: 85.3% (36.520 mW) of full-load
  standard-cell power against at most 60%, listed in `signoff/pending`. The
  gating and the tree lowered full and partial load alike, so the ratio
  rose slightly, from 84.7% to 85.3%.
- **ECO margins**: the two scan paths into `u_rsse.g_level_two[2].start[8]`
  and `start[6]` keep 0.13 and 0.52 ps of hold in the flow's timing (the
  sign-off command read +1.195 ps at FF), since the ECO only swaps masters
  and the registers that they join stay SLVT for setup. In runs/34 the
  recovery also ended 0.84 ps inside its 3 ps setup margin on run 32's
  database for a cause not found; in run 36 it kept the margin (+3.02 ps).
- **Clock slew**: the `BUFx4f` leaves bring the worst clock pin's slew to
  57.1 ps at TT against the sign-off limit of 60 ps.
- **CI time**: `.ci/run` on a clean clone of `306aef1`, whose stage inputs
  equal the release commit's, with an empty `HOME`, on run 36's machine
  with nothing beside it, printed `6 passed, 0 failed` after 1,037 s, within
  the aim of 20 minutes; at `7e97554` beside run 36's detailed route it took
  1,048 s. On slower machines it took up to about 1,590 s (release 1.0.1).
- **FF parasitics**: the platform has one set of extraction rules, so the FF
  SPEF is the SS extraction.
- **Estimates**: timing into and out of the SRAMs at SS and FF, the SRAMs'
  power and the IR drop rest on the SRAMs' typical-only model.
- **Test-mode reset**: a core reset shorter than one `pclk` cycle can be
  missed on the APB side with `test_mode` at 1.
- **Routing trial**: the abstract was routed over by OpenROAD only.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog, one module per file; top `sdeq` |
| `sim/` | behavioural models of the SRAM macros and the clock gate, for simulation |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model, the case generator and the model's tests |
| `tests/cases/` | generated stimulus and expected beats (regenerate with `make cases`) |
| `constraints/` | SDC by mode (`func`, `shift`) and by clock and interface |
| `flow/` | the Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift and reset, clock and cell figures, power) |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `runs/` | the runs table and a record of each run that decided something |
| `eco/` | release 1.2's functional ECO: the RTL, model, bench and case patch, and the stage's scripts |

## Tools

The project needs the installed Yosys (with `read_slang`), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 (standard library only), GNU make,
GNU patch, z3 (for the ECO's cone proofs), the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the machine's
`signoff` command, which is the sign-off of this project. Only `signoff`'s
SIGNOFF PASS counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: lock, design, bench, coverage and mutants through `signoff`, design and bench of the patched sources on `signoff/sdeq_eco.toml`, the model's tests on the released and on the patched model, the ECO derivation's tests, the flow through global placement, the planted faults that the stage checks must stop, `signoff --early` on the placed database, and the floorplan and scan check |
| `make signoff` | release 1.1 to GDS, the ECO of release 1.2 on it (`build/sdeq_eco`), the abstract and timing views of the ECO's database, then `signoff run signoff/sdeq_eco.toml` (every check, modes `func` and `shift`) beside the project's own checks on the ECO's final database and netlist; `RECORD=1` renews `runs/signoff.csv` and `views/`, and `RELEASE=1` adds a second run of the command with the release bars |
| `make signoff-release-1.1` | the same for release 1.1 alone, with `signoff/sdeq.toml` |
| `make eco-sources`, `eco-synth`, `eco-plan`, `eco-patch`, `eco-route`, `eco-timing`, `eco-final`, `eco-gds` | the ECO of release 1.2 up to a step, in `build/sdeq_eco`; `make eco-frozen-list` rewrites the frozen exceptions of `signoff/sdeq_eco.toml` from the stage's reports |
| `make cases` | regenerate `tests/cases/` from the model |
| `make model-test` | the model's own tests |
| `make eco-model-test` | the same tests on the patched model, in `build/sdeq_eco/src` |
| `make eco-derive-test` | the ECO's functional patch derived from five small netlist pairs (a constant buffered from a tie, an inverted one, reuse of released logic by structure and by function, and no reuse by function across units); run by `make ci` |
| `make synth`, `make floorplan`, ..., `make place`, `make cts`, `make global_route`, `make route`, `make eco`, `make final`, `make gds` | the flow up to a stage; databases in `build/sdeq/` |
| `make picture CHECK_DB=...` | a picture of a database's layout in `build/sdeq/reports/layout.png` |
| `make placement-picture DB=...` | the placed cells coloured by unit, the SRAMs and the pins by interface, in `build/figures/placement.png` (needs ImageMagick's `magick`) |
| `make routed-picture DB=...` | the signal wires on M2 to M7 by layer, the M8 and M9 straps and the SRAMs, in `build/figures/routed.png` (needs `magick`) |
| `make scan-shift`, `make reset-sim` | the scan shift through every chain and the four-state reset simulation, on `build/sdeq/final.v` |
| `make clock-figures`, `make cell-figures` | clock insertion and skew at SS over every register and SRAM clock pin, and the cell counts, SLVT share, utilization and outline, on `build/sdeq/final.odb` |
| `make port-figures` | the worst setup and hold slack of the port paths by interface, at SS and FF, with the functional sign-off SDC and the flow's extraction, in `build/figures/port_slack_*.txt` |
| `make handoff` | the views for chip integration from the final database, into `build/sdeq/handoff`: GDS, LEF abstract, Liberty at SS and FF with an early view of each, netlist, SPEF, the SDC of each mode, and the three power reports with their activity files |
| `make handoff BUILD_DIR=build/sdeq_eco POWER_DIR=build/sdeq_eco/power HANDOFF_CONFIG=signoff/sdeq_eco.toml` | the same views of release 1.2, from the ECO's final database and its power run, into `build/sdeq_eco/handoff`; the hand-off checks, `port-figures` and `content-sums` below take the same three settings |
| `make handoff-check`, `make handoff-faults` | the views read as an integrator reads them: their ports against the netlist, the abstract's obstructions and pin openings layer by layer, the block's GDS inside the openings, their latest and earliest timing against the block's own, and OpenROAD's reading against OpenSTA's; and the check shown to fail on nine spoiled views |
| `make content-sums` | SHA-256 of the final GDS with its time stamps zeroed, of the SPEF without its `*DATE` line and of the netlist, to compare the layout of two runs byte for byte |
| `make handoff-route`, `make handoff-route-fault` | a top level routed over `views/sdeq.lef` alone in OpenROAD (the block in a ring of die, every signal pin wired to the die edge, 16 nets across the block on M8 and M9), judged for overflow, router markers, open terms and wires inside the outline outside a pin's opening; and the same trial shown to fail on an abstract with one pin's opening closed |
| `make build/sdeq/STAGE.est.spef` | a stage database's netlist and its wires estimated from the placement at SS, for a power estimate of that stage with `scripts/power/power.mk` (`NETLIST=build/sdeq/STAGE.est.v SPEF=...`) |
| `python3 scripts/power/split.py power=DIR libs="LIBS" out=FILE` | the standard-cell power of a power run by `report_power` group, by cell kind, by the name of each inserted cell and by flavour, with the area from the TT Liberty files |
| `make -f scripts/power/power.mk power-check` | the bench's full-load, idle and partial-load runs on the final netlist, their power reports and the two load ratios against their limits; it fails when any of the three runs lacks `BENCH PASS`, so no ratio or report comes from a failing run |
| `make -f scripts/power/power.mk power-faults` | the power runs shown to stop on a simulator that prints `BENCH FAIL` and on a log without `BENCH PASS` (run by `make ci`) |

The project's own checks in `make signoff` cover what the sign-off command
does not measure. Each writes its figures under `build/figures`, `build/scan`
or `build/power`, and fails on a figure over its limit, on a missing input,
or on a report that it cannot read.

`build/` should be a link to a folder outside the checkout (for example under
`/var/cache`), so that a release starts empty. Every stage is redone when the
content of its inputs changes, and one `make` rebuilds everything from the
committed files.
