Run 04: first placements of the whole block
===========================================

The flow of this repository through global placement and, for 4 taps,
detailed placement with setup repair. Commit e4b3784 for 5 taps and 332b215
for 4 taps; units kept through ABC, area script, no adder map, LVT and RVT in
synthesis, SLVT only in repair, 54% utilization.

======================  ==================  ==================
Figure                  5 taps              4 taps
======================  ==================  ==================
Synthesized cells       93,031              83,501
Die (um)                193.2 x 128.8       see below
Global placement        1,984 s             1,599 s
WNS after global place  -477.9 ps           -454.3 ps
Failing endpoints       783, all ``u_rsse``  771, all ``u_rsse``
======================  ==================  ==================

Every other unit met timing. The worst path ran from a newest-decision flop of
level 2 through about forty cells into ``u_rsse.branch_metric``::

    u_rsse.g_level_two[0].newest[0]/QN   100.3 ps
    ... tap-2 operand select, carry-save sum, z, clamped errors,
    |eI| + |eQ|, saturation ...
    u_rsse.branch_metric[118]/D         1519.3 ps   slack -477.9 ps

At 4 taps, detailed placement with ``repair_timing -setup -repair_tns 0``
reached -242.2 ps after 3,280 moves and was still gaining under a picosecond
per ten moves, so it was stopped. Repair over all violating endpoints had
taken minutes for 30 moves at 5 taps and was stopped as well.

Decision. The tap-2 feedback term moves from level 2 to level 1 (commit
of the next run), which leaves level 2 with one carry-save level before z.
Alone at SS, after the same repair, the RSSE then met with +63.5 ps where it
had 0 ps, at the cost of 56,078 cells instead of 38,096.
