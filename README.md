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

![Placed layout](runs/layout.png)

*The block after detailed placement (runs/07): deskew SRAMs in the west,
traceback banks in the east third, 197 x 131 um.*

**Status: not signed off.** The RTL matches the bit-exact model in every bench
run, and the block is synthesized and placed on its floorplan in CI. Outside
CI the flow has built the clock tree and routed the block globally with no
overflow (runs/09, runs/14), and the logic checks of the sign-off command
pass on the first global route's database (runs/12). Setup timing misses its target in the
trellis, and the partial-load power target is missed by the architecture.
Detailed routing has been started but not completed (runs/11), so the GDS,
the whole sign-off run in both modes and the static IR drop are still to
come, and the RTL is not frozen yet. `signoff/pending` lists the open items.
Each figure names the run in `runs/` that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 symbol per cycle (900 Msym/s) | 1.000 symbols per cycle | `signoff --only bench`, workload |
| Bench against the model | every beat | 10 of 10 runs, every beat equal | `signoff --only bench` |
| Coverage | 90% of lines and branches | pass | `signoff --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | pass; 5 survivors, listed in the verification plan (Known weaknesses) | `signoff --only mutants` |
| Setup slack, placed, before the tree | -55 ps (5% of 1,111 ps) | -71.1 ps after detailed placement | runs/07 |
| Setup slack after the tree | 0 | -77.4 ps on placement parasitics, -82.6 ps at global route | runs/09, runs/14 |
| Hold slack after the tree | 0 | +5.5 ps at global route, both corners | runs/14 |
| Global route overflow | none | none | runs/14 |
| Cells | about 50,000; ceiling 100,000 | 100,729 synthesized, 120,621 after global route | runs/05, runs/14 |
| Utilization at the floorplan | 54% | 53.99% (62.2% after global route) | runs/05, runs/11 |
| Idle power | at most 15% of full load | 3.9% (clock tree netlist, no wire parasitics) | runs/10 |
| Partial-load power | at most 60% of full load | 83.9% (clock tree netlist, no wire parasitics) | runs/10 |
| SLVT share | at most 35% of cells | 14.9% after global route | runs/11 |
| Clock insertion and skew, SS | 350 ps, 80 ps | 223.9 ps and 49.4 ps with unextracted wires (a lower bound) | runs/09 |
| Static IR drop | 3% per rail | not analysed yet | |
| Scan shift, reset | every chain, no unknown control output | both pass on the clock tree netlist | runs/09 |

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
| `make synth`, `make floorplan`, ..., `make place`, `make cts`, `make global_route`, `make route`, `make final`, `make gds` | the flow up to a stage; databases in `build/sdeq/` |
| `make picture CHECK_DB=...` | a picture of a database's layout in `build/sdeq/reports/layout.png` |
| `make scan-shift`, `make reset-sim` | the scan shift through every chain and the four-state reset simulation, on `build/sdeq/final.v` |
| `make clock-figures`, `make cell-figures` | clock insertion and skew at SS over every register and SRAM clock pin, and the cell counts, SLVT share, utilization and outline, on `build/sdeq/final.odb` |
| `make -f scripts/power/power.mk power-check` | the bench's full-load, idle and partial-load runs on the final netlist, their power reports and the two load ratios against their limits |

The project's own checks in `make signoff` cover what the sign-off command
does not measure. Each writes its figures under `build/figures`, `build/scan`
or `build/power`, and fails on a figure over its limit, on a missing input,
or on a report that it cannot read.

`build/` should be a link to a folder outside the checkout (for example under
`/var/cache`), so that a release starts empty. Every stage is redone when the
content of its inputs changes, and one `make` rebuilds everything from the
committed files.
