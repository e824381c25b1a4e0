Run 29: release 1.0, make signoff from an empty build folder
============================================================

``make signoff RECORD=1 RELEASE=1 THREADS=8`` ran in a fresh clone of commit
``f536d25`` beside the project's checkout, whose ``build`` pointed to an empty
folder. Every stage ran from the RTL: the RSSE copies of run 26, the straps
over the SRAMs' supply pins of run 22, the ECO margins of run 21 and the
cheaper setup repair of run 24 were all in it. It reached the GDS in
12,912 s (3 h 35 min), against 20,160 s for the same stages in run 19.

=====================  ==========  ==========
Stage                  Run 19 (s)  Run 29 (s)
=====================  ==========  ==========
synthesis              207         188
floorplan              31          43
power grid             106         108
scan                   40          39
global placement       1,518       1,312
detailed placement     862         818
clock tree             3,547       1,465
global route           2,890       1,410
detailed route         9,016       6,486
ECO, swap list         1,521       718
ECO, apply             39          30
final                  359         273
GDS                    24          22
to GDS                 20,160      12,912
=====================  ==========  ==========

The clock tree and global route saved 59 minutes, as runs/24 predicted from
the setup repair run without clock reconvergence pessimism removal. The
routed design also started closer to closure, so detailed route and the ECO
took less. Setup slack at SS, from the flow's own figures::

    detailed placement   -36.89 ps   (run 19: -71.06)
    clock tree           -38.21 ps   (run 19: -77.45)
    global route         -53.50 ps   (run 19: -82.56)
    ECO, before          -41.13 ps
    ECO, after 9 rounds   +3.14 ps   3,506 swaps, 17.3% SLVT

Detailed route went from 15,393 violations after the first iteration to
1,342, 854, 27 and 0, with a peak of 30.2 GB.

Hold miss and its fix
---------------------

The ECO ended with hold at -3.85 ps on the flow's extraction, at the fast
corner with the 8 ps uncertainty. The miss was there before the swaps::

    eco: before
    worst slack max -41.13
    worst slack min -3.85
    ...
    eco: hold round 1, 3 endpoints within the margin, 0 swaps taken back

Three write-address pins of ``u_deskew_b``'s SRAM missed their 50 ps hold
(``waddr_in[4]`` -3.85 ps, ``waddr_in[5]`` -3.16 ps, ``waddr_in[0]``
-0.04 ps), each fed by a pointer flop through one inverter. The clock tree's
hold repair had left them a few picoseconds, and the detailed route took
them. The ECO could only take back its own swaps, and these paths had none.

The ECO now gives each hold path that is still within 3 ps of failing a
slower twin of one cell, the one whose output has the most setup slack, if
that is at least 25 ps (commit ``4f778b2``). Tried on this run's final
database, one round gave four pointer flops and two inverters of
``u_deskew_b`` their RVT twins, and took hold to +3.06 ps with setup
unchanged at +3.14 ps.

The sign-off command then stopped at once, since it refuses ``--record``
together with ``--release``::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``scripts/signoff.sh`` now runs the release bars in a second run after the
recorded one (commit ``52361a5``).

The release run
---------------

A second clone at commit ``52361a5`` took a copy of the first clone's
build folder, so the stages up to the detailed route stand as they ran
from commit ``f536d25``, and ran the same ``make signoff RECORD=1
RELEASE=1 THREADS=8``. Only the ECO and what follows it ran again, since
the ECO's scripts had changed: ECO swap list 837 s, apply 25 s, final
281 s, GDS 20 s; the whole make took 4,000 s with both sign-off runs.

The ECO gave six cells of ``u_deskew_b`` their slower twin
(``write_pointer`` bits 0, 1, 4 and 5, SDFHx1 from LVT to RVT, and two
inverters), and took hold from -3.85 to +3.06 ps with setup unchanged at
+3.14 ps. The recorded run printed ``SIGNOFF PASS`` with 29 checks passed
(frozen, antenna, levels, faults and record not applicable) in 1,372 s;
the run with the release bars printed ``SIGNOFF PASS`` with 30 passed in
1,319 s. The sign-off figures::

    setup, func     SS +3.139 ps   TT +314.9 ps   FF +423.0 ps
    setup, shift    SS +319.3 ps
    hold, func      FF +3.369 ps   SS +14.5 ps    TT +8.7 ps
    output setup    SS +314.2 ps   (shift outputs 5.567 ns)
    IR drop         VSS 2.039% (u_deskew_b), VDD 1.610% (u_trace.u_bank0)
    DRC             0 (56 of 280 windows)   LVS clean   router 0
    cells           101,264 synthesized, 121,205 placed, 62.53% utilization
    wire            505,918 um, 1,060,779 vias
    power           92.40 mW (the command's estimate)
    coverage        lines 99.38%, branches 99.25%
    mutants         28 of 30 (93.3%), control 20 of 20
    throughput      900.09 Msym/s    die 25,923.78 um2

The project's own checks: scan shift and reset simulation pass; clock
insertion at SS 269.9 to 306.5 ps on ``clk`` (skew 36.6 ps) and 170.7 to
180.0 ps on ``pclk`` (skew 9.3 ps); SLVT 17.27% (20,927 of 121,205 cells);
idle 4.06% of full load (passes); partial load 84.71% of full load
(misses 60%): branch A 8.199 mW, branch B 8.453 mW, shared units
31.568 mW, full load 48.220 mW. The power check took 1,893 s.

``make handoff`` then built the GDS (139 MB), the LEF (5.0 MB), the two
Liberty views, SPEF (153 MB) and the power reports; ``make handoff-check``
passed (204 ports; pins 101 on M4 and 103 on M5), and ``make
handoff-faults`` caught the spoiled LEF pin and the spoiled Liberty arc.
``make port-figures`` gave the worst port slack by interface (setup at
SS / hold at FF): ``s_axis_`` inputs +388.8 / +16.0 ps, ``s_axis_tready``
+374.5 / +92.9 ps, ``m_axis_`` outputs +320.4 / +48.0 ps, ``apb_`` inputs
+2,115.2 / +9.8 ps, ``apb_`` outputs +2,493.2 / +64.6 ps.

The views of commit ``a93b6b6`` and its ``runs/signoff.csv`` are this
run's. Since the stages up to the detailed route ran from an older commit,
this run is not the one clean run from the release commit that a release
needs; run 30 is.
