Run 17: the whole sign-off run with the router's patches kept
=============================================================

``make gds`` and ``make signoff RECORD=1`` at 8 threads on commit 877f6a5,
from run 16's routed database ``9_route.odb`` (its stamp held, so the
detailed route was not repeated). The ECO chose the same swaps as in run 16
(the same slack after each of its six rounds) plus the one slew driver, 8,250
in all; ``eco_apply.tcl`` made them on ``9_route.odb`` in 47 s. The
swap session was run through make and stopped in the apply step on the
escaped names of the list (``u_rsse.g_level_two\[3\].start\[25\]`` read as
a Tcl list loses its backslashes); the apply step was fixed to split on
blanks and was then run by hand with make's settings, and its output
matches the stamp of the fixed scripts. The final DEF now holds 200,998
``RECT`` patches, the rewrite before streaming split no wire end, and KLayout
joined none.

Verdict, from ``build/signoff/own/signoff.log``::

    SIGNOFF FAIL sdeq (not signed off): 26 passed; failed: ir; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============  ======================  ======================================
Check          Run 16                  Run 17
=============  ======================  ======================================
routing        fail, 5 of 24           pass, 6 of 6; no router violation
drc            fail, 2 of 7            pass, 3 of 3; 26,336 markers in 19
                                       rules that stock blocks break too
lvs            fail, 6 of 7            pass, 7 of 7
electrical     fail, 11 of 13          pass, 13 of 13
slack          open, 41 of 42          open, 41 of 42 (the same miss)
ir             fail, 1 of 2            fail, 1 of 2 (the same drop)
every other    pass                    pass
=============  ======================  ======================================

The run took 1,579 s. The drc deck ran on 56 of the die's 280 windows of
10 um, as the command does on a large die; the other windows were not
checked.

The open and failing items, as the tool gives them::

    fail setup/func/SS: -0.029787 ns (at least 0), u_rsse.g_level_one[0].g_tap[7].code[0]/QN to u_rsse.g_level_two[3].start[13]/D; 37 of 9233 endpoints miss, by 0.4867 ns in all
    fail drop/VSS: 4.0461 % (at most 3), 28.3 mV at u_trace.u_bank2.u_macro (189.508, 96.48)

Timing by mode and corner from ``report.json`` (ns):

=====  ======  ==========  =========
Mode   Corner  Setup       Hold
=====  ======  ==========  =========
func   SS      -0.0298     +0.0136
func   TT      +0.2815     +0.0072
func   FF      +0.4461     +0.0016
shift  SS      +0.2817     +0.0094
shift  TT      +0.5360     +0.0072
shift  FF      +0.6722     +0.0016
=====  ======  ==========  =========

Clock: mean ``clk`` arrival 268.6 ps at SS, skew 40.9 ps, port skew 14.9 ps,
clock slew 40.4 ps. Power (the command's, workload at its corner): 93.09 mW
in all, of which SRAMs 47.94, clock 8.31, leakage 1.10. Wire length
519,242 um, 1,057,275 vias. Lines 99.4% and branches 98.5% covered.

IR drop: from ``ir/VSS.log`` and ``ir/VDD.log``, VSS 4.05% and VDD 2.94%
worst, 0.60% and 0.57% on average. The two worst nodes on each net are the
SRAM pins of the traceback banks 2 and 3 in the east column (x = 189.5 um);
the worst standard cell drops 14.9 mV (2.1%). The 3 mW of each SRAM enters
there. The M9 straps (the supply pins) stand every 21.6 um, and the last
ones, from the final DEF, are at x = 180.36 um for VSS and 183.56 um for VDD:
9.1 and 5.9 um west of those SRAM pins, which fits VSS dropping more than
VDD. Moving or adding M8 and M9 straps over the east column is the next
step; it changes the power grid and so needs a new layout.

The project's own checks on the final netlist and database::

    scan_shift pass (26 s)
    reset_sim pass (23 s)
    clock_tree pass (119 s)
    cells pass (10 s)

Clock figures at SS on the extracted wires: ``clk`` 4,053 clock pins (12 on
SRAMs), insertion 273.1 to 312.9 ps, skew 39.8 ps; ``pclk`` 195 pins, 179.9
to 189.6 ps, skew 9.7 ps. Cells: 120,621 standard cells, 21.93% SLVT,
utilization 62.15%.

RTL freeze
----------

With the full pass made in runs 16 and 17, the RTL is frozen at commit
``adc9708``, the last change to ``rtl/``. The open items do not call for an
RTL change of their own: the setup miss has 37 ps of clock skew against it
between two clock gate copies, which is the clock tree's to remove; the IR
drop is the power grid's; and the partial-load ratio is set by the shared
trellis, which no change short of the architecture moves (runs/06). Any
later RTL change needs a reason from a report, a review or a failing test.

The outline that 54% utilization gives, from ``2_floorplan.log`` of this
build and the sign-off figures: cells 11,498.8 um2 with each of the 4,232
flops counted as its scan twin, SRAMs 1,591.7 um2, a 3:2 core of 190.674 x 127.170 um (24,248.0 um2,
53.99%), and with margins of 3.24 um east and west and 2.16 um north and
south a die of 197.154 x 131.490 um,
die_area_um2 25,923.78.

Power on the final netlist
--------------------------

``make -f scripts/power/power.mk power-check`` on ``final.v`` and
``final.spef`` (read with the TT views), beside the sign-off run, 2,178 s::

    power-check: full load 48.964 mW of standard cells
    power-check: idle 2.184 mW, 4.5% of full load, limit 15%: ok
    power-check: partial 41.515 mW, 84.8% of full load, limit 60%: FAILED

The three bench runs passed on the netlist. The three reports are
``build/power/full.power.txt``, ``idle.power.txt`` and ``partial.power.txt``,
with the activity of each window in ``build/power/*.window.vcd``. From
``build/power/units.txt``::

    group   full_mW  share  idle_mW partial_mW
    A         8.175  16.7%    0.228      8.676
    B         8.547  17.5%    0.297      0.200
    S        32.243  65.8%    1.659     32.639
    S = 32.243 mW against A/2 - (5/2)kB = 3.587 mW: missed

The RSSE alone draws 26.5 mW. The three figures equal run 16's to the last
digit shown.
