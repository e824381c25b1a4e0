Run 15: threshold-voltage ECO, trial on the global-route database
=================================================================

``flow/scripts/eco.tcl`` of commit 152257b, run by hand on ``8_global_route.odb``
of run 14 with ``ECO_PARASITICS=placement`` (placement estimates, since that
database has no routed wires), ``ECO_SLVT_MAX_PERCENT=33``, ``ECO_ROUNDS=4``
and 4 threads, while detailed routing ran. It served to judge the stage
before a routed database exists.

The first version kept the session's timing after each swap. It reported
the worst setup slack going from -80.4 to -31.8 ps and the worst hold slack
to -38.6 ps, but a fresh session on the database that it wrote read::

    worst slack max -61.41
    worst slack min 4.40
    tns max -2432.85

Diagnosis: ``swapMaster`` drops the parasitics of the nets on the swapped
cell's pins, so the session timed those nets as ideal wires, which was
optimistic for setup and pessimistic for hold. The later rounds had chased
paths that were not the real ones. Fix: the stage reads the parasitics again
after every round (``read_spef`` of its own extraction on a routed database,
``estimate_parasitics`` in a trial). The second trial, with that fix::

    eco: round 1, 781 failing endpoints, 3802 cells swapped, worst setup -61.5 ps
    eco: round 2, 220 failing endpoints, 1460 cells swapped, worst setup -53.7 ps
    eco: round 3, 139 failing endpoints, 956 cells swapped, worst setup -43.0 ps
    eco: round 4, 69 failing endpoints, 700 cells swapped, worst setup -40.3 ps
    eco: hold round 1, 0 failing endpoints, 0 swaps taken back
    worst slack max -40.31
    worst slack min 3.71
    tns max -670.66
    eco: 6918 cells swapped to SLVT; 25124 of 120611 cells SLVT (20.8%)

===================  ===========  ==========
Placement estimates  Before ECO   After ECO
===================  ===========  ==========
Worst setup slack    -80.4 ps     -40.3 ps
Setup TNS            -21.74 ns    -0.67 ns
Worst hold slack     +3.98 ps     +3.71 ps
SLVT share           15.1%        20.8%
===================  ===========  ==========

No cell moved and no wire changed: every LVT, RVT and SLVT master of the
three ASAP7 libraries has the same size and pin shapes (424 of 424 compared
from the LEFs), and the stage checks each swap so. Its check stopped a swap
from BUFx2 to BUFx4 in a planted fault (``make faults``, ``eco_footprint``).

Decision: the stage joins the flow between detailed route and the final
stage, with up to six rounds. The gain on extracted wires is for the routed
run to show; leakage rises with the SLVT share, which the power check on the
final netlist measures.
