Run 23: layout with the straps from the SRAMs' pins and the ECO margins
=========================================================================

The flow at commit a6ed677 differed from run 19's at the power grid and the
ECO. A ``make signoff`` from the power grid would have taken about 5.5 hours,
more than the session had left, and the grid's new straps on M7 and M9 do not
reach placement or the clock tree, whose inputs they leave unchanged. So this
run took run 19's clock tree database (``7_cts.odb``) and added the straps
that the new ``pdn.tcl`` (commit d0384cb) builds on the same floorplan: a
copy of a regular strap's M7 and M9 wires and its V6 to V8 vias at each new
place, the same 38 shapes for each as the stage makes, with the M9 copies
added to the supply pins (``check_power_grid`` passed on both rails). From
there ``make -o build/sdeq/7_cts.odb signoff RECORD=1 THREADS=8`` ran global
route, detailed route, the ECO (3 ps setup and 1 ps hold margin, 30 rounds),
fill, GDS and the whole sign-off, with the sign-off's pending row for the
drop removed. It is therefore a grafted run and not a ``make signoff`` from
an empty build folder; the RTL and bench are those of a6ed677.

===================  ==========
Stage                Time (s)
===================  ==========
global route         2,500
detailed route       9,378
ECO, swap list       1,880
ECO, apply           40
final                364
GDS                  26
sign-off command     1,670
===================  ==========

Detailed route: violations 15,712 after iteration 0, then 1,416, 821, 13, 3,
3 and 0, peak 30.4 GB, 1,057,860 vias. The ECO started from -91.04 ps and
ended with the margin met::

    eco: round 19, 1 endpoints within the margin, 12 cells swapped, worst setup 3.0 ps
    eco: round 20, 0 endpoints within the margin, 0 cells swapped, worst setup 3.0 ps
    eco: hold round 1, 2 endpoints within the margin, 3 swaps taken back
    worst slack max 3.02
    worst slack min 1.47
    eco: 10740 cells swapped to SLVT; 28942 of 120607 cells SLVT (24.0%)

Verdict
-------

From ``build/signoff/own/signoff.log``::

    PASS  slack        42 of 42 items passed, 850 s
    PASS  ir           2 of 2 items passed, 1456 s
    SIGNOFF PASS sdeq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock was not applicable because the clone stood outside the project's
folder. Static drop, from the ``ir`` check (SRAMs at 3 mW each):

======  ===========  ===========  ======================================
Rail    Run 19       Run 23       Worst node in run 23
======  ===========  ===========  ======================================
VSS     4.05%        2.04%        ``u_deskew_b.u_ram.u_macro``, 14.3 mV
VDD     2.94%        1.66%        ``place26167`` (165.996, 109.35), 11.6 mV
======  ===========  ===========  ======================================

The worst node moved from the east banks to a deskew SRAM on VSS, as the
trial of runs/22 read it (1.94%).

Timing by mode and corner (ns):

=====  ======  ==========  =========
Mode   Corner  Setup       Hold
=====  ======  ==========  =========
func   SS      +0.003016   +0.012356
func   TT      +0.296893   +0.007239
func   FF      +0.452407   +0.001591
shift  SS      +0.27514    +0.008247
shift  TT      +0.531851   +0.007239
shift  FF      +0.669407   +0.001591
=====  ======  ==========  =========

The worst setup path at SS runs from ``u_fb_lms.multiples_tap_part_k[221]``
to ``u_rsse.g_level_two[3].start[13]``; the worst hold at FF is
``s_axis_b_tdata[19]`` to ``u_input_b.tdata_q[19]`` with the 8 ps
uncertainty. Clock: mean ``clk`` arrival 269.8 ps at SS, skew 41.1 ps, port
skew 13.8 ps, clock slew 40.6 ps. Power (the command's, workload at its
corner): 93.25 mW, of which SRAMs 47.94 and clock 8.31. Wire length
519,185 um. DRC ran on 56 of the die's 280 windows and found nothing outside
the 27,074 stock markers. Coverage 99.4% of lines and 98.5% of branches, and
the mutant figures (86.7%, 95% in control) are those of a6ed677's bench.

Own checks, from ``build/signoff/own/summary.txt``: scan shift, reset
simulation, clock tree (``clk`` 273.0 to 313.8 ps at SS, skew 40.7 ps;
``pclk`` 179.9 to 189.3 ps) and cells (120,617 cells, 23.99% SLVT, 62.15%
utilization, die 197.154 x 131.490 um) pass. Power on the final netlist with
its SPEF at TT: full load 49.138 mW of standard cells, idle 4.5% (passes),
partial load 84.8% (fails, listed in ``signoff/pending``), with the shared
units at 32.416 mW (66.0%). ``make signoff`` ended with "every check passed
or is listed in signoff/pending". The power check took 2,245 s, most of it in
building the gate-level simulation.

After this run the pending rows for the static drop and for the placed-slack
gate were removed: the drop passes, and routed setup meets with the ECO's
margin at every corner, which the gate was kept for.

What this run does not show: that the whole flow from an empty build folder
gives the same, since its placement and clock tree came from run 19; the
RSSE copies of run 26, the setup loops without pessimism removal of run 24
and the new bench tests, which came later. The next ``make signoff`` from an
empty build folder runs all of them.
