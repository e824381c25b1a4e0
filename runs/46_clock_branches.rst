Run 46: clock branches of the ECO's own
=======================================

Development checkout, on run 43's build of release 1.1 (run 36's content
sums), from run 45's plan. Run 45 laid out the leak and the rounding, and its
sign-off failed on the clock slew of branch B's update count; the project's
own clock-tree figures failed on the ``CLIP`` count's insertion. This run
changed how the patch step clocks the new registers, and then ran the stage
from the patch.

The clock branches
------------------

Estimates of run 45's patched database (placement parasitics, late arrival
at SS, ``clk``) showed the two faults: the count's registers at 399.7 to
403.0 ps against a mean of 318.2 ps, and the update counts on leaves of
other units. On run 45's final database, the count's gate (ICGx1), placed
beside a sink of its branch 27 um from its registers, drove the wire to its
clock buffer at 160 ps of slew and took 99.5 ps at SS.

The patch step now builds a branch of its own for each of these groups:

- The update counts and leak flags of both feedforward branches have no
  ungated leaf of their unit. They are chained on the nearest leaf of any
  unit, and then move behind a clock buffer of their own at their centre, fed
  from the level above the nearest branch that feeds a clock gate of their
  unit. A first try left each count on the leak flag's leaf, since that flag
  made the leaf one of the unit's; new registers on a borrowed leaf no longer
  count.
- The count's clock gate hangs one level above its branch, and stands with
  its clock buffer at its 16 registers' centre.
- Hung from the level above the leaves, a first try clocked the count's
  registers at 264 to 267 ps on the estimate, 51 ps before the mean. Each
  branch of the ECO's own is now balanced as the tree builder balances its
  branches: delay cells go in front of its first cell until its registers'
  mean late arrival at SS is within 10 ps of the mean over the release
  registers.

The patch report of this run::

    clock balance: clk, mean late arrival 318.5 ps at SS over 4126 release registers
    clock balance: the 16 registers at u_output.u_clip_gate.u_icg from 248.5 to 310.3 ps with 3 delay cells, against 318.5 ps
    clock balance: the 9 registers at u_ffe_a.eco_clkbuf0 from 225.7 to 324.1 ps with 5 delay cells, against 318.5 ps
    clock balance: the 9 registers at u_ffe_b.eco_clkbuf1 from 239.7 to 321.2 ps with 4 delay cells, against 318.5 ps

A first try of the balancing found no arrival after the first delay cell,
because the timing was not updated after each cell; it is now.

The threshold swaps that follow the patch's legalization stopped the step in
a first try: ``repair_timing -sequence vt_swap`` also changed
``u_fb_lms.multiples_tap_part_k[19]`` from SDFHx1 to SDFHx2, another width.
Such a swap is now taken back; this run took back nine. The patch added
5,634 cells and removed 1,993 in 1,151 s, and read -32.65 ps on the global
route (run 45: -31.5 ps). The frozen list was written again for the new scan
order.

Route and timing ECO
--------------------

``make eco-gds THREADS=8`` routed every net again with 0 router markers in
3,626 s. The timing ECO then read -36.13 ps of setup on the extracted route
and stopped at -2.62 ps: after its first round, ``u_ffe_a.coef_q_all[28]``
and ``[29]`` stayed at -2.2 ps with every cell of their path SLVT. The path
runs from ``u_control.cfg_mu_ff[1]`` through a repair buffer with 38 loads
(172 ps) into the leak's select.

A probe on the same extraction, with the ECO's first round redone, gave the
last clock buffer of their tap's gate
(``clkbuf_1_0__f_u_ffe_a.g_tap[2].coef_clk``, 12 registers) its LVT and its
RVT twin. As RVT it took the two endpoints to +3.37 ps or more, left 137 ps
of setup on the paths from its registers and 13.28 ps of hold at FF on the
paths into them. The stage's twins step (``eco/scripts/twins.tcl``) now
swaps it (``ECO_SKEW_TWINS``). Run 45's hold twin is no longer needed: the
chain has no link into ``u_ffe_b.update_count[2]`` now, and
``ECO_HOLD_TWINS`` is empty.

From the twins, the timing ECO read -28.97 ps and ended at +3.03 ps of setup
and +0.32 ps of hold (flow, extracted), with one slew swap after it and
7,557 SLVT cells of 124,431 (6.07%). The worst new scan link reads +3.30 ps
of hold at FF. The same figures came again after the second twins step
below.

First sign-off
--------------

``make signoff RECORD=1 THREADS=8`` printed::

    SIGNOFF FAIL sdeq_eco (not signed off): 28 passed; failed: frozen, clocks; not applicable: antenna, levels, faults, record

- Setup +3.032 ps at SS, hold +1.183 ps at FF; IR drop 2.00%; 0 routing and
  drc violations; LVS, equiv, rtl and gatesim passed.
- ``frozen``: 15 clock-tree changes outside the list, the new branches'
  clock buffers and delay cells and the RVT clock buffer.
  ``eco/scripts/frozen_except.py`` now lists them.
- ``clocks``: clock slew 60.234 ps at TT against 60 ps, at
  ``u_output.clip[10]/CLK``, 1 of 4,386 pins. The count's clock buffer (a
  BUFx4f) drives its 16 registers and 27.6 fF. A probe at TT on the same
  extraction read 60.21 ps with the clock gate as SLVT, and 59.68 ps with the
  16 registers as RVT (clock pin 0.477 fF against 0.492 fF). The twins step
  now makes them RVT (``ECO_CLOCK_LOAD_TWINS``).
- Own checks: ``clock_tree`` passed, with ``clk`` insertion 272.7 to
  332.2 ps (mean 291.1 ps) and skew 59.4 ps (run 45: 381.8 and 109.4 ps;
  run 43: 329.5 and 58.9 ps). The power check played the patched bench, and
  every power run printed ``BENCH PASS``: full load 44.176 mW, idle 3.0%,
  partial load 84.6% (over 60%, pending as before).

The recorded run's renewal of ``views/`` and ``runs/signoff.csv`` was taken
back.

Second sign-off
---------------

``make eco-gds THREADS=8`` went on from the twins step with the 16 count
registers as RVT, and the timing ECO ended as before (+3.03 ps of setup,
+0.32 ps of hold, flow). ``make signoff RECORD=1 THREADS=8`` then printed::

    SIGNOFF PASS sdeq_eco: 30 passed; not applicable: antenna, levels, faults, record

=================================  =============================================================
Check                              Result
=================================  =============================================================
slack                              setup +3.032 ps at SS, hold +1.183 ps at FF
clocks                             passed (slew at TT within 60 ps on every clock pin)
routing, drc, lvs, ir              0 violations, 0 opens; IR drop 2.00%
frozen, goals                      0 changes outside the list; 5,634 cells added (at most
                                   7,000), 1,993 removed (at most 3,500)
equiv, rtl, gatesim                passed on the final database
bench, coverage, mutants           passed (the patched RTL's twelve runs)
own check ``clock_tree``           passed: clk insertion 272.7 to 332.2 ps, mean 291.1 ps,
                                   skew 59.4 ps
own check ``cells``                124,431 placed cells, 13,637.53 um2, 7,557 SLVT (6.07%),
                                   utilization 63.20%
own check ``power_ratios``         open, listed in ``signoff/pending``: the patched bench, every
                                   power run ``BENCH PASS``; full load 44.175 mW, idle 1.335 mW
                                   (3.0%), partial 37.359 mW (84.6%, limit 60%)
=================================  =============================================================

The recorded run renewed ``views/`` and the ``sdeq_eco`` rows of
``runs/signoff.csv`` (wire 559,819 um, against 512,955 um in run 43). It is
a development run: the clean release run of release 1.2 has not been made.

CI
--

``.ci/run`` on clean clones with an empty HOME and 4 threads printed
``8 passed, 0 failed``: on ``a0cb8b0`` in 1,049 s, beside the detailed route,
and on ``11c1dd2`` in 1,162 s, beside the timing ECO.
