Run 42: the ECO with the reset repairs, on release 1.1 rebuilt
==============================================================

Commit ``f8cea29`` to the commit of this record, development checkout, 8
threads, from an empty build folder. ``make gds`` rebuilt release 1.1, then
``make eco-gds`` ran the ECO of the patch with the ``CLIP`` count, the reset
repairs (runs/40) and the feedforward reference at 5 to 7 taps (runs/41,
which leaves the 4-tap netlist as it was). The ECO stage was started again after each stop
below, from the step that had changed (content stamps), so it is not one
command from an empty folder. Unless stated, the figures are those of the
last run of each step.

Release 1.1
-----------

The rebuild took 9,526 s to GDS (synthesis 115, floorplan 24, grid 68, scan
20, global placement 1,059, legalization 620, tree 891, global route 738,
detailed route 4,045, timing ECO 1,700 + 22, final 208, GDS 16) and gave run
36's content sums::

    f7a8d6f21da32bbe06e117ada9925646ed2e6fdd1ef2fad40f8615b57c6182f7  build/sdeq/final.gds  (194 time stamps zeroed)
    66441905a7f38476769a568c470d83c858117cd96f3474a2c4058995456ff618  build/sdeq/final.spef  (*DATE line left out)
    a93c169606c1d11ba50b837b961d55b8a05d35042c37fe7f177dba9ddf2295af  build/sdeq/final.v  (as written)

Derivation and patch
--------------------

The reset repairs rename or remove three registers (``u_cfg_cdc.seen_q``,
and the registers that synthesis named after ``core_link`` and
``cfg_clear``), and ``derive.py`` stopped on any register that goes. It now
plans their removal, compares output ports as well as register inputs, and
runs its comparisons in eight processes (11.5 min to 2.1 min on the same
plan)::

    derive: 4662 restructured inputs and ports compared, 147 inputs and 0 ports changed, 0 undecided and copied
    derive: 23 registers and gates added, 822 cells copied, 147 inputs reconnected, 0 ports driven anew

The patch step (54 s) added 854 cells, removed 638 and touched 1,312 nets.
It now also moves a changed clock gate's enable on the tree's copies of the
gate, reads input ports behind the release's input buffers (nine
``apb_paddr`` ports met copied logic directly in run 39), and gives each
group of new scan registers an enable buffer (the count's 16 scan enables
slewed at 0.52 ns in run 39). Two script errors stopped the first attempts
(a bracket in the input-buffer lookup, and an enable buffer named like a
delay cell). Written out and compared with the patched netlist by random
simulation of every register, gate and SRAM input (a debugging probe kept
outside the project), the patched database differed nowhere (5,298 inputs).
The same probe found release 1.1's global-route database equal to its
synthesized netlist. The cause of run 39's ``prdata`` cones was not found
by that probe; run 39's patched database is gone.

Route
-----

In the first complete attempt the scratch route of 2,676 open nets took
1,201 s and ended with no router marker. The first repair round's checker ran out of the machine's 47 GB over
the whole die, so it now checks three windows where the ECO's nets gather
(a window of 60 by 51 um took 90 s and 16 GB). Round 1 found 1,036 markers,
463 of them on nets of the ECO's route, opened 643 nets and routed them
again (1,062 s; 3 router markers left at 12 iterations, since with 30
iterations the same 3 stayed against held wires after 18 minutes). Round 2's
check still found 886 markers, 320 on the ECO's nets::

    eco repair: 1036 markers, 463 on nets of the ECO's route, 573 elsewhere
    eco repair: 886 markers, 320 on nets of the ECO's route, 566 elsewhere

So the repair rounds do not converge: each round's new wires meet the held
ones that the router cannot see the rules of. The markers elsewhere lie on
untouched nets; the sign-off command's own checker leaves out the bare
checker's false markers at its tiles' edges, which these are taken to be
(not shown).

After these two rounds the timing ECO stopped on hold: -29.66 ps into
``u_output.clip[10]/SI``. The new clock gate had been placed on the nearest
branch with any cell of the output unit, which this time was a leaf of
registers (``clknet_2_2_0_clk_regs``) rather than the averaging gate's delay
branch of run 39, so the count was clocked late against the register in
front of its chain (``u_control.land_q``). The gate now goes on the nearest
branch that feeds a clock gate of its unit; it went on ``clkdly_38_net36638``
as in run 39, and the count's chain in front of
``u_output.m_axis_tvalid``. Since the rounds do not converge, the stage now
runs one round that only checks and reports.

The final attempt: plan 99 s, patch 54 s, hold 29 s, scratch route of 2,680
nets 1,238 s (0 router markers), splice 5 s, the reporting round 125 s
(1,046 markers in the windows, 473 on the ECO's nets), check 45 s, timing
ECO 912 + 20 s, final 197 s, scan links 72 s, GDS 14 s: 2,810 s from the
plan, against 9,526 s for release 1.1 to GDS.

The timing ECO, flow figures::

    eco: hold fix round 1, 2 endpoints within 3 ps, 2 slower twins undone (worst setup -1.99 ps with them), worst hold 0.12 ps
    eco: 1361 cells swapped to SLVT; 7228 of 120997 cells SLVT (6.0%)

Setup ended at +3.02 ps and hold at +0.12 ps. The worst hold on the 28 new
scan links at FF is +12.21 ps (``reports/scan_link_hold.txt``).

=====================  ====================  ===============  =================
Figure                 Run 36 (1.1)          Run 39 (count)   Run 42 (this run)
=====================  ====================  ===============  =================
Setup                  +3.023 ps (sign-off)  +3.00 ps (flow)  +3.02 ps (flow)
Hold                   +0.13 ps (flow)       +0.13 ps (flow)  +0.12 ps (flow)
SLVT cells             8,333 (6.9%)          7,273 (6.01%)    7,228 (5.97%)
Placed standard cells  120,790               121,024          121,006
Cell area              13,268.3 um2          13,291.0 um2     13,288.69 um2
clk insertion, max     330.3 ps              330.2 ps         330.2 ps
clk skew               59.5 ps               59.5 ps          59.2 ps
=====================  ====================  ===============  =================

The project's own checks on the final database passed: scan shift, reset
simulation, clock tree (0 of 4,348 clock pins unclocked), cells and the
timing views (86 s).

Sign-off of ``sdeq_eco``
------------------------

``make signoff THREADS=8`` (not recorded) on this build printed::

    SIGNOFF FAIL sdeq_eco (not signed off): 22 passed; failed: gatesim, equiv, rtl, frozen, routing, drc, electrical, rebuilt, record; not applicable: antenna, levels, faults

- ``slack`` passed (42 of 42), as did ``crossings``, ``bench``, ``design``,
  ``coverage``, ``mutants``, ``lvs``, ``ir``, ``clocks``, ``power``,
  ``placement``, ``lock`` and ``goals`` (8 of 8: cells added, removed and
  moved, nets rerouted within their bounds).
- ``equiv`` and ``rtl``: the next states of ``u_apb.prdata[4]`` to
  ``prdata[6]`` differ from the synthesized netlist and from the RTL, as in
  run 39. The random-simulation probe of the patched database (2,048
  patterns an input) did not see it, so the difference lies under a rare
  input condition or arises after the patch step. Not found.
- ``gatesim``: the ``apb`` run and the ``core_reset`` and ``apb_reset``
  runs with their route settings fail on the final netlist, at every seed;
  taken to be the same fault, not shown.
- ``routing``: 447 checker markers (corner spacing on M2 to M5, end-of-line
  rules on M2 to M5, three spacing markers on M4) between new and held
  wires; ``drc`` 24 on M2.S.6 and 72 on M3.S.6 in the windows it drew.
- ``frozen``: one change outside the list, the cell or an input of
  ``u_cfg_cdc.u_request_sync.stage1_q``; not yet looked into.
- ``electrical``: five clock-gate enables of ``u_rsse`` (copies of the
  survivor gate and a selected-path gate) slew at 0.3239 ns against 0.32 ns
  at SS.
- ``rebuilt`` compares with the committed views, which are release 1.1's,
  and ``record`` needs a recorded run; neither was renewed, since the run
  failed.

The project's own power check ran the workload, idle and partial runs on the
final netlist, each with ``BENCH PASS``: full load 42.798 mW of standard
cells (run 36: 42.809 mW), idle 1.265 mW (3.0%), partial load 36.517 mW
(85.3%, against at most 60%, listed in ``signoff/pending`` as for release
1.1). The views, ``runs/signoff.csv`` and ``make handoff`` were not renewed.
