Run 44: the feedforward leak and rounding at 4 taps
=====================================================

Development checkout, on run 43's build of release 1.1 (run 36's content
sums). The patch changes the feedforward filter's adaptation and its 4-tap
products, and the ECO stage ran again from synthesis.

The walk
--------

On a noise-free channel whose pulse is 0.3 half a symbol either side of its
peak, with an echo of 0.3 half a symbol late, the taps walked at every size.
The probes below played 1.2 million symbols through the project's model
(seed 1, default registers, both branches alike); the figures are branch A's
taps at the end.

==========================================  ===============================================
Model                                       Taps at 1.2 million symbols
==========================================  ===============================================
4 taps, reference on tap 2 (release 1.2     tap 3's I part at 426 and feedback tap 1 at
before this run), truncated                 330 + 68j, at 1 million
4 taps, reference moved to the oldest tap,  tap 2 at -455 - 1,498j, the reference at
truncated, no leak                          1,256 + 782j
4 taps, oldest-tap reference, rounded,      tap 2 at 847 + 242j, the reference at 555
no leak
5 taps, rounded, no leak                    tap 3 at 469 + 138j, the reference at 749
6 taps, oldest-tap reference, rounded, no   tap 2 at -669 - 538j at 1 million
leak
7 taps, rounded, no leak                    the reference at 578 + 212j
4 taps, tap 2 reference, truncated, leak    every other part within 22 of zero, the
to zero on the other taps (1 in 256)        reference at 1,003 + 1j
==========================================  ===============================================

Moving the reference so that no tap holds the sample after it removes the
pair that design review DR-18 names, but the line still has a direction that
the error cannot see, and the taps walk along it. A leak of one LSB toward the
starting value holds every size. With truncated products at 4 taps the leak
left 13 to 25 wrong decisions in 579,479 (three seeds), against none with
rounded products (two seeds), so the 4-tap products are rounded as well
(DR-19).

A leak of 1 in 256 updates let a part stray up to 113 from its start in
300,000 symbols, and 1 in 64 kept it within 39, so the period is 64. The
design review of the change then found that a fixed period takes every tap to
zero at ``MU_FF`` 9 and above, where the increments are all zero, and that the
two reference taps and feedback tap 1 walk together when the branches differ
(DR-21 and DR-22). The period now grows with ``MU_FF`` and stops at 9, and the
reference taps leak toward 1.0. In the two-branch probe (branch B with an echo
of 0.2 one symbol late, gain 0.9) the references stayed at about 1,250 and
1,040 over 500,000 symbols, against 1,490 and 775 and still moving without
their leak.

Function
--------

=========================================================  ========================================
Check                                                      Result
=========================================================  ========================================
``signoff run ... --only design,bench,coverage,mutants``   12 of 12 runs; lines 99.4%, branches
                                                           99.3%; mutants 28 of 30 and 20 of 20 in
                                                           control, after three reads of
                                                           ``ERROR_AVG`` added to ``limits`` killed
                                                           a survivor of the first draw
``--only mutants --seed 2``                                28 of 30 and 19 of 20
``make eco-model-test``                                    14 of 14 tests pass (288 s)
``make eco-taps-sim`` at 5, 6 and 7 taps                   12 of 12 runs at each size
The ``taps`` case on the previous RTL                      fails at beat 11 of the run
The walk test on the previous model                        fails at 4, 5, 6 and 7 taps
=========================================================  ========================================

The walk test's figures are in the verification document (Model tests).

Layout
------

Derivation by structural keys alone copied 19,424 cells (19,495 created and
7,165 removed in the patch step). The legalizer found no site for 702 of them
within its default window, and with the window opened the placed HPWL rose
57% and the incremental global route had not finished after 30 minutes. The
cells that synthesis had only restructured were the bulk, so ``derive.py``
now reuses a release net that z3 proves equal::

    derive: 19424 bits to copy by structure; matching them against the release by function
    derive: 10063 of them match a release net by random patterns; proving in 8 processes
    derive: 8825 proved equal by z3 and reused
    derive: 71 registers and gates added, 6463 cells copied, 391 inputs reconnected, 0 ports driven anew

The patch step then created 6,534 cells and removed 3,296, with 3% more
HPWL, in 73 s, and the full reroute ended with 0 violations after 4,440 s
(19,289, 2,376, 1,571, 52, 5, 4, 4 and 0 over the iterations). The timing
ECO found setup at -1,210.8 ps (flow, extracted). The reused reset nets
(``u_core_reset_sync.cell_5`` and ``u_ffe_a.cell_13071``) had taken 67 and 48
new loads on the root of the buffer tree that the release's repair built,
with slews of 1.1 and 1.4 ns. The patch step now runs ``repair_design`` on
the placed patch: 25 buffers on 7 nets, with its five resizes of release
cells taken back, since a larger master would overlap its locked neighbours.

On the global route of that patch the estimate fell to -698.6 ps, on a path
from ``u_control.cfg_mu_ff[3]`` through the leak's period decode and its
fanout to every coefficient part, in series before the update adder. The
leak flag is now registered: each update decides whether the next one leaks
(specification, Adaptation). The estimate was then -609.4 ps, on the copied
update adders of the coefficients, whose chains of AOI and OAI cells kept
synthesis's sizes and the legalizer's places. A probe that resized only the
plan's cells (``repair_timing -setup`` with every release cell held, 1,501
resizes, 1,427 of them threshold swaps) took it to -336.1 ps.

So that the release's adder could be reused, a leaking update now moves the
tap toward its start instead of adding its increment. That took the plan
from 6,735 to 4,796 copied cells (8,060 nets reused), and the patch step to
4,869 cells created and 2,111 removed, but the global-route estimate of the
coefficient registers stayed between -418.6 and -637.2 ps. The worst paths
run from ``rst_n`` through the release's reset inverter of branch A
(``u_ffe_a.cell_13071``), which the plan reuses for branch B too, and from
``MU_FF`` through the release's step decode into copied logic. The release's
own paths read -45 to -91 ps on the same estimate, which the router and the
timing ECO brought to +2.9 ps in run 43. Resizing the plan's cells alone, in
the same probe as before (1,662 resizes), took the present patch only to
-493.9 ps.

=============================================  ===================  =========  ========================
Patch                                          Cells created        Removed    WNS (flow, SS)
=============================================  ===================  =========  ========================
by structure, leak before the adder            19,495               7,165      not reached
by function, leak before the adder             6,534                3,296      -1,210.8 ps (routed)
the same with ``repair_design``                6,534 + 25 buffers   3,296      -698.6 ps (global route)
leak flag registered                           6,808 + 31 buffers   3,397      -609.4 ps (global route)
leak in place of the increment                 4,869 + 91 buffers   2,111      -637.2 ps (global route)
=============================================  ===================  =========  ========================

What was not done
-----------------

The leak and the rounding are not laid out: after the last patch the stage
did not route again, and there was no timing ECO, final stage, sign-off,
power check or hand-off on them. The views, ``runs/signoff.csv`` and the
integration figures are still run 43's. The patch needs timing-driven
treatment of the copied cells (sizing, buffering, placement near their
loads) and no reuse of a net across units, and then one more run of the
stage from the patch.
