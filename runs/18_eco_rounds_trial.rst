Run 18: twelve ECO rounds, trial on the routed database
=======================================================

``flow/scripts/eco.tcl`` of commit 877f6a5 run by hand on run 16's
``9_route.odb`` with ``ECO_ROUNDS=12`` (the flow had 6) and 4 threads, its
other settings those of the flow, writing its swap list to a trial folder.
It served to learn whether more rounds pay; no database was written from it,
and nothing of it was signed off. Rounds 1 to 6 repeated run 17's figures
exactly; then::

    eco: round 7, 37 failing endpoints, 444 cells swapped, worst setup -28.7 ps
    eco: round 8, 31 failing endpoints, 345 cells swapped, worst setup -23.1 ps
    eco: round 9, 29 failing endpoints, 363 cells swapped, worst setup -22.6 ps
    eco: round 10, 21 failing endpoints, 207 cells swapped, worst setup -21.7 ps
    eco: round 11, 17 failing endpoints, 236 cells swapped, worst setup -16.5 ps
    eco: round 12, 9 failing endpoints, 115 cells swapped, worst setup -13.2 ps
    eco: hold round 1, 0 failing endpoints, 0 swaps taken back
    worst slack max -13.18
    worst slack min 1.68
    tns max -46.65
    eco: 9960 cells swapped to SLVT; 28166 of 120611 cells SLVT (23.4%)

===================  ===========  ===========
Extracted, SS        6 rounds     12 rounds
===================  ===========  ===========
Worst setup slack    -29.8 ps     -13.2 ps
Setup TNS            -0.487 ns    -0.047 ns
Worst hold slack     +1.67 ps     +1.68 ps
SLVT share           21.9%        23.4%
===================  ===========  ===========

The figures are the ECO session's own, on the SPEF read again after each
round. Decision: the flow's ECO now allows 20 rounds, which it leaves early
once a round swaps nothing. The next full run shows what sign-off reads.
