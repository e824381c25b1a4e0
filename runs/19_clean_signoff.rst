Run 19: make signoff from an empty build folder
===============================================

``make signoff RECORD=1 THREADS=8`` in a fresh clone of commit 5bb7cd9, whose
``build`` pointed to an empty folder, in one make command that took 22,414 s
(6 h 14 min). Every stage ran from the RTL: nothing was reused from earlier runs.
The stages gave the same figures as runs 16 and 17 wherever both ran (slack
after placement -71.06 ps, 15,491 router violations after the first
iteration, 1,057,275 vias), so the flow repeats exactly at 8 threads. Other
jobs shared the machine during placement, which made it slower than in
earlier runs.

===================  ==========
Stage                Time (s)
===================  ==========
synthesis            207
floorplan            31
power grid           106
scan                 40
global placement     1,518
detailed placement   862
clock tree           3,547
global route         2,890
detailed route       9,016
ECO, swap list       1,521
ECO, apply           39
final                359
GDS                  24
===================  ==========

Detailed route: violations 15,491 after iteration 0, then 1,480, 934, 11, 4,
4 and 0, peak 31.6 GB. The ECO's 20 rounds ended as follows::

    eco: round 18, 1 failing endpoints, 12 cells swapped, worst setup 0.0 ps
    eco: round 19, 0 failing endpoints, 0 cells swapped, worst setup 0.0 ps
    worst slack max 0.04
    worst slack min 1.68
    eco: 10275 cells swapped to SLVT; 28481 of 120611 cells SLVT (23.6%)

Verdict, from ``build/signoff/own/signoff.log``::

    FAIL  slack        42 of 43 items passed, 712 s
            fail pending/*: nothing fails under the pending row sdeq:slack: remove the row
    OPEN  ir           1 of 2 items passed, 1437 s
            fail drop/VSS: 4.0471 % (at most 3), 28.3 mV at u_trace.u_bank2.u_macro (189.508, 96.48)
    SIGNOFF FAIL sdeq (not signed off): 25 passed; failed: slack; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup met at every corner in both modes, so the slack check failed only on
its own stale pending row, which this commit removes. With the row removed,
``signoff run signoff/sdeq.toml --only slack`` on the same build gave::

    PASS  slack        42 of 42 items passed, 523 s
    figures: period_ns=1.111 setup_slack_ns=3.9e-05 hold_slack_ns=0.001631 The lock check was not
applicable because the clone stood outside the project's folder; it passes in
the project's own checkout. Static drop on VSS is the only miss: this layout
was built before the power grid gained the strap pair over the east SRAMs
(runs/20).

Timing by mode and corner from ``report.json`` (ns):

=====  ======  ==========  =========
Mode   Corner  Setup       Hold
=====  ======  ==========  =========
func   SS      +0.000039   +0.0136
func   TT      +0.2982     +0.0072
func   FF      +0.4504     +0.0016
shift  SS      +0.2817     +0.0094
shift  TT      +0.5360     +0.0072
shift  FF      +0.6722     +0.0016
=====  ======  ==========  =========

The worst setup path at SS now meets by 0.04 ps, the figure that the ECO gave
on its own extraction; ``runs/19_worst_setup_paths.txt`` holds the two worst.
That margin is why the flow's ECO now keeps 3 ps (runs/21); this run was
started before that change.

Clock: mean ``clk`` arrival 268.6 ps at SS, skew 40.9 ps, port skew 14.9 ps,
clock slew 40.4 ps. Power (the command's, workload at its corner): 93.22 mW
in all, of which SRAMs 47.94, clock 8.31, leakage 1.12. Wire length
519,242 um. DRC ran on 56 of the die's 280 windows, as the command samples,
and found no violation outside the 26,336 stock markers; routing, LVS and
electrical pass. Lines 99.4% and branches 98.5% covered. IR drop: VSS 4.05%
and VDD 2.94% at ``u_trace.u_bank2``, as in run 17.

The project's own checks, from ``build/signoff/own/summary.txt``::

    scan_shift pass (46 s)
    reset_sim pass (33 s)
    clock_tree pass (153 s)
    cells pass (14 s)
    power_ratios open, listed in signoff/pending (1958 s)
    signoff: failed

Clock figures at SS on the extracted wires: ``clk`` insertion 273.1 to
312.9 ps, skew 39.8 ps; ``pclk`` 179.9 to 189.6 ps, skew 9.7 ps. Cells:
120,621 standard cells, 28,481 SLVT (23.61%), utilization 62.15%.

Power on the final netlist with its SPEF at TT, from
``build/signoff/own/power_ratios.log``::

    power-check: full load 49.109 mW of standard cells
    power-check: idle 2.215 mW, 4.5% of full load, limit 15%: ok
    power-check: partial 41.659 mW, 84.8% of full load, limit 60%: FAILED

The units shared by both branches draw 32.388 mW (66.0%) at full load, as in
run 17, and the ratio stays an architectural miss. ``make signoff`` ended
with exit 2 (``signoff: failed``) on the stale slack row, the VSS drop and the
partial-load ratio.

Not checked here: the strap pair over the east SRAMs and the ECO margins are
in the flow (runs/20, runs/21) but not in this layout.
