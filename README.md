# sdeq: space-diversity adaptive equalizer

`sdeq` is the space-diversity adaptive equalizer of an E-band modem receiver,
hardened flat on ASAP7. It takes one symbol per 900 MHz core cycle from each of
two antenna branches, removes their differential delay in two 64x64 SRAMs,
filters each branch with a T/2-spaced complex FIR, adds the two, and decides
64-QAM symbols with a four-state reduced-state trellis whose survivors carry
their own decision feedback. Every feedforward and feedback tap adapts each
symbol by sign-error LMS from one joint error, and decisions are traced back
through four 128x64 SRAM banks. Configuration and readback are on APB3 at
200 MHz.

![Placement](runs/placement.png)

*The placed cells of run 19's final database, coloured by unit, with the six
SRAMs and the pins by interface (`make placement-picture`). The deskew SRAMs
are in the west, the traceback banks in the east third, and the trellis
(`u_rsse`) fills the middle. The routed layout of run 16 is in
`runs/layout.png`.*

**Status: not signed off.** The sign-off command gave SIGNOFF PASS on run 23
(runs/23): setup +3.0 ps at SS and hold +1.6 ps at FF, static drop 2.04% on
VSS and 1.66% on VDD, routing, DRC, LVS and every other check in both modes.
That run was grafted, not a `make signoff` from an empty build folder: it
took run 19's clock tree database, added the straps that the power grid now
places over the SRAMs' supply pins, and ran make from global route. The last
`make signoff` from an empty build folder is run 19 (commit `5bb7cd9`, 6.2
hours at 8 threads), which missed only the drop (VSS 4.05%). The RTL has
since changed once (runs/26) and the flow at the tree and global route
(runs/24), so the next `make signoff` from an empty build folder is the one
that can sign the block off. Among the project's own checks only the
partial-load power ratio fails (84.8% against 60%), which the architecture
misses. `signoff/pending` lists each open item with its figure. Each figure
below names the run in `runs/` that made it.

**RTL freeze** is declared at commit `adc9708` (the last change to `rtl/`),
after the full runs 16 and 17 (runs/17 records it). The outline that 54%
utilization gives from the measured cell area: cells 11,498.8 um2
with each of the 4,232 flops counted as its scan twin, and SRAMs 1,591.7 um2 in a 3:2 core of 190.674 x 127.170 um
(53.99%), and a die of 197.154 x 131.490 um, die_area_um2 25,923.78. The
floorplan takes this die and core from `DIE_AREA` and `CORE_AREA` in
`flow/config.mk` and reports the utilization that results, so an RTL change
moves the utilization and never the outline. A later RTL change needs a
reason from a report, a review or a failing test. One has been made since:
copies of the RSSE registers that drive level 1 (commit `6db101f`), after the
worst-path analysis of runs/25, which took the placed setup slack from
-71.1 to -36.9 ps (runs/26).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 symbol per cycle (900 Msym/s) | 1.000 symbols per cycle, 900.09 Msym/s | runs/19 (`bench`, `goals`) |
| Bench against the model | every beat | 14 of 14 bench items pass, every beat equal | runs/19 (`bench`) |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.5% of branches | runs/19 (`coverage`) |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30 and 20 of 20 in control with the new tests; the two survivors are shown unobservable in the verification plan (Known weaknesses) | verification plan (function sign-off at 5b30d12) |
| Setup slack, placed, before the tree | -55 ps (5% of 1,111 ps), a gate of the flow | -71.1 ps after detailed placement (runs/19); -36.9 ps with the RSSE copies (runs/26) | runs/07, runs/19, runs/26 |
| Setup slack, sign-off | 0 at every corner | +3.0 ps at SS, +296.9 ps TT, +452.4 ps FF; shift mode +275.1 ps (runs/23); +0.04 ps at SS in runs/19 | runs/23, runs/19 |
| Hold slack, sign-off | 0 at every corner | +1.6 ps (FF) at worst | runs/23, runs/19 |
| Routing, DRC, LVS | no marker; no class beyond a stock block's | pass: no router violation, DRC clean on the 56 of 280 windows checked, LVS clean | runs/19 |
| Cells | about 50,000; ceiling 100,000 | 100,723 synthesized, 120,621 placed | runs/19 |
| Utilization at the floorplan | 54% | 53.99% (62.15% after routing) | runs/05, runs/19 |
| Idle power | at most 15% of full load | 4.5% (final netlist, extracted wires, TT) | runs/19 |
| Partial-load power | at most 60% of full load | 84.8% (final netlist, extracted wires, TT) | runs/19 |
| SLVT share | at most 35% of cells | 23.61% | runs/19 |
| Clock insertion and skew, SS | 350 ps, 80 ps | clk 273.1 to 312.9 ps, skew 39.8 ps; pclk 179.9 to 189.6 ps, skew 9.7 ps (extracted wires) | runs/19 |
| Static IR drop | 3% per rail, 3 mW per SRAM | VSS 2.04%, VDD 1.66% (runs/23); VSS 4.05%, VDD 2.94% before the straps over the SRAMs (runs/19) | runs/23, runs/19 |
| Scan shift, reset | every chain, no unknown control output | both pass on the final netlist | runs/19 |

The block is flat, so there is no hierarchy to time flat.

Where the sign-off command does not measure a target, the project's own
check in `make signoff` stands in: scan shift through every chain, the
four-state reset simulation, clock insertion and skew, SLVT share and
utilization, and the idle and partial-load power ratios. Each is listed
under its own key in `signoff/pending` while it misses.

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

## Tools

The project needs the installed Yosys (with `read_slang`), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 (standard library only), GNU make,
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the machine's
`signoff` command, which is the sign-off of this project. Only `signoff`'s
SIGNOFF PASS counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: lock, design, bench, coverage and mutants through `signoff`, the model's tests, the flow through global placement, the planted faults that the stage checks must stop, `signoff --early` on the placed database, and the floorplan and scan check |
| `make signoff` | the whole build to GDS, then `signoff run signoff/sdeq.toml` (every check, modes `func` and `shift`) beside the project's own checks on the final database and netlist; `RECORD=1` renews `runs/signoff.csv` |
| `make cases` | regenerate `tests/cases/` from the model |
| `make model-test` | the model's own tests |
| `make synth`, `make floorplan`, ..., `make place`, `make cts`, `make global_route`, `make route`, `make eco`, `make final`, `make gds` | the flow up to a stage; databases in `build/sdeq/` |
| `make picture CHECK_DB=...` | a picture of a database's layout in `build/sdeq/reports/layout.png` |
| `make placement-picture DB=...` | the placed cells coloured by unit, the SRAMs and the pins by interface, in `build/figures/placement.png` (needs ImageMagick's `magick`) |
| `make scan-shift`, `make reset-sim` | the scan shift through every chain and the four-state reset simulation, on `build/sdeq/final.v` |
| `make clock-figures`, `make cell-figures` | clock insertion and skew at SS over every register and SRAM clock pin, and the cell counts, SLVT share, utilization and outline, on `build/sdeq/final.odb` |
| `make port-figures` | the worst setup and hold slack of the port paths by interface, at SS and FF, with the functional sign-off SDC and the flow's extraction, in `build/figures/port_slack_*.txt` |
| `make handoff` | the views for chip integration from the final database, into `build/sdeq/handoff`: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF, the SDC of each mode, and the three power reports with their activity files |
| `make handoff-check`, `make handoff-faults` | the views read as an integrator reads them, their ports against the netlist and their timing against the block's own; and the check shown to fail on a spoiled LEF and Liberty |
| `make -f scripts/power/power.mk power-check` | the bench's full-load, idle and partial-load runs on the final netlist, their power reports and the two load ratios against their limits |

The project's own checks in `make signoff` cover what the sign-off command
does not measure. Each writes its figures under `build/figures`, `build/scan`
or `build/power`, and fails on a figure over its limit, on a missing input,
or on a report that it cannot read.

`build/` should be a link to a folder outside the checkout (for example under
`/var/cache`), so that a release starts empty. Every stage is redone when the
content of its inputs changes, and one `make` rebuilds everything from the
committed files.
