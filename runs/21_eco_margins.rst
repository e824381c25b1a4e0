Run 21: ECO rounds and margins, trials on the routed database
============================================================

``flow/scripts/eco.tcl`` run by hand on run 16's ``9_route.odb`` (the
database that runs 16 and 17 signed off from) at 4 threads, with the flow's
other settings, each writing its swap list to a trial folder. No database was
written and nothing of it was signed off. The first trial is the script of
commit 5bb7cd9 with its 20 rounds; the other two are the script with the
margins that this run added.

20 rounds, no margin (the flow of 5bb7cd9)::

    eco: round 17, 1 failing endpoints, 14 cells swapped, worst setup -3.6 ps
    eco: round 18, 1 failing endpoints, 12 cells swapped, worst setup 0.0 ps
    eco: round 19, 0 failing endpoints, 0 cells swapped, worst setup 0.0 ps
    worst slack max 0.04
    worst slack min 1.68

Setup margin of 3 ps, 30 rounds, swaps taken back only from failing hold
paths::

    eco: round 18, 1 endpoints within the margin, 16 cells swapped, worst setup 3.1 ps
    eco: round 19, 0 endpoints within the margin, 0 cells swapped, worst setup 3.1 ps
    worst slack max 3.09
    worst slack min 0.25

Setup margin of 3 ps and hold margin of 1 ps, 30 rounds (33 min)::

    eco: hold round 1, 1 endpoints within the margin, 2 swaps taken back
    eco: hold round 2, 0 endpoints within the margin, 0 swaps taken back
    worst slack max 3.09
    worst slack min 1.67
    eco: 10814 cells swapped to SLVT; 29020 of 120611 cells SLVT (24.1%)

=====================  ==========  ==========  ==================
ECO's own, extracted   20 rounds   setup 3 ps  setup 3, hold 1 ps
=====================  ==========  ==========  ==================
Worst setup slack      +0.04 ps    +3.09 ps    +3.09 ps
Setup TNS              0           0           0
Worst hold slack       +1.68 ps    +0.25 ps    +1.67 ps
Rounds                 19          19          19
SLVT share             23.6%       24.1%       24.1%
=====================  ==========  ==========  ==================

The 20-round flow ends 0.04 ps above zero, which leaves sign-off's own
extraction no room; in run 17 sign-off and the ECO read the same worst setup
slack to 0.1 ps. With the setup margin alone the extra swaps ate the hold
slack down to 0.25 ps, and the hold margin took two of them back at no cost
to setup. Decision: the flow now uses ``ECO_SETUP_MARGIN = 3`` and
``ECO_HOLD_MARGIN = 1`` (ps) and allows 30 rounds. Run 19 was started before
this change and uses the 20 rounds of commit 5bb7cd9.
