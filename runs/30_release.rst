Run 30: release 1.0, one make signoff from a clean checkout
===========================================================

``make signoff RECORD=1 RELEASE=1 THREADS=8`` ran in a fresh clone of
commit ``a93b6b6``, whose ``build`` pointed to an empty folder, followed on
the same build by ``make handoff``, ``make handoff-check``, ``make
port-figures``, ``make handoff-faults``, ``make placement-picture`` and
``make picture``. This is the release run: every stage ran from the RTL of
the release commit, with the ECO's hold fix of run 29 in it.

The run reproduced run 29 exactly. After it, the clone's ``views/`` and
``runs/signoff.csv``, which a recorded run writes anew, were byte for byte
those of commit ``a93b6b6``, and every figure below equals run 29's: the
ECO's log (-41.13 ps before, 9 setup rounds, 3,506 swaps to SLVT and 6
slower twins, +3.14 ps setup and +3.06 ps hold after), the detailed
route's violations by iteration (15,393, 1,342, 854, 27, 0, peak
30.2 GB), the power by unit and the views' checks.

Run time
--------

This run had a different machine from run 29 (15 cores, 48 GB, eight
threads pinned as before), which ran each stage two to four times
faster, so the two times compare machines as much as the flow.

=====================  ==========  ==========
Stage                  Run 29 (s)  Run 30 (s)
=====================  ==========  ==========
synthesis              188         56
floorplan              43          12
power grid             108         36
scan                   39          9
global placement       1,312       461
detailed placement     818         297
clock tree             1,465       386
global route           1,410       370
detailed route         6,486       1,805
ECO, swap list         718         273
ECO, apply             30          10
final                  273         108
GDS                    22          9
to GDS                 12,912      3,832
=====================  ==========  ==========

The whole ``make signoff`` took 4,704 s (1 h 18 min): to GDS, the views,
the project's own checks (scan shift 10 s, reset simulation 12 s, timing
views 42 s, clock tree 36 s, cells 3 s, power ratios 607 s), the recorded
sign-off run (442 s) and the run with the release bars (377 s).
``make handoff``, ``handoff-check`` and ``port-figures`` took 171 s more.

Sign-off
--------

The recorded run printed::

    SIGNOFF PASS sdeq: 29 passed; not applicable: frozen, antenna, levels, faults, record

and the run with the release bars::

    SIGNOFF PASS sdeq: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures, from the sign-off command's reports and ``runs/signoff.csv``::

    setup, func     SS +3.139 ps   TT +314.9 ps   FF +423.0 ps
    setup, shift    SS +319.3 ps
    hold, func      FF +3.369 ps   SS +14.5 ps    TT +8.7 ps
    output setup    SS +314.2 ps   (shift outputs 5.567 ns)
    IR drop         VSS 2.039% (u_deskew_b), VDD 1.610% (u_trace.u_bank0)
    DRC             0 (56 of 280 windows)   LVS clean   router 0
    cells           101,264 synthesized, 121,205 placed, 62.53% utilization
    cell area       13,475.5 um2 of a 24,248 um2 core, die 25,923.8 um2
    wire            505,918 um
    power           92.40 mW (the command's estimate, SRAMs included)
    coverage        lines 99.38%, branches 99.25%
    mutants         28 of 30 (93.3%), control 20 of 20
    throughput      900.09 Msym/s

The project's own checks
------------------------

=====================  ============================================  =======
Check                  Figure                                        Verdict
=====================  ============================================  =======
scan shift             8 chains                                      pass
reset simulation       no unknown control output                     pass
clock tree, SS         ``clk`` 269.9 to 306.5 ps, skew 36.6 ps;      pass
                       ``pclk`` 170.7 to 180.0 ps, skew 9.3 ps
cells                  SLVT 17.27% (20,927 of 121,205)               pass
idle power             4.06% of full load (limit 15%)                pass
partial-load power     84.71% of full load (limit 60%)               open
=====================  ============================================  =======

Power at TT with the SS extraction, from ``build/power/units.txt``: full
load 48.220 mW of standard cells (branch A 8.199, branch B 8.453, shared
units 31.568), idle 1.958 mW, partial load 40.848 mW; branch B draws
0.169 mW in partial load. The shared units would have to draw at most
3.677 mW for the ratio to meet. The six SRAMs draw 29.829 mW on their
typical-only model, apart from the ratios.

Hand-off
--------

``make handoff-check`` passed: the LEF's 204 signal pins (101 on M4, 103 on
M5) and both views' ports match the netlist. Over 232 setup, 216 hold, 2
recovery and 144 clock-to-output arcs at each corner, the views agree with
the block's own timing within 0.005 ps in every check, and within 1.17 ps
(SS) and 1.11 ps (FF) in clock-to-output, both at ``m_axis_tdata[18]``. The
earliest arrival at an output lies up to 20.07 ps (SS) and 10.03 ps (FF)
before the view's clock-to-output, at ``m_axis_tdata[0]``. ``make
handoff-faults`` caught the LEF without pin ``s_axis_a_tvalid`` and the SS
view with that pin's setup arc moved by 20 ps.

Worst slack of the port paths (``make port-figures``, setup at SS and hold
at FF with the flow's extraction)::

    s_axis_ inputs     +388.8 ps / +16.0 ps
    s_axis_ tready     +374.5 ps / +92.9 ps
    m_axis_ outputs    +320.4 ps / +48.0 ps
    apb_ inputs      +2,115.2 ps /  +9.8 ps
    apb_ outputs     +2,493.2 ps / +64.6 ps

``runs/placement.png`` and ``runs/layout.png`` are this run's final
database, drawn by ``make placement-picture`` and ``make picture``.

CI on the same machine
----------------------

``.ci/run`` on a clean clone of commit ``c2a38e9`` (the release commit with
run 29's records; nothing that CI reads has changed since), with an empty
``HOME``, printed ``6 passed, 0 failed`` after 683 s: the flow through
global placement 645 s, beside it the function steps 48 s and the model's
tests 10 s, then the fault cases 11 s, ``signoff --early`` 38 s and the
floorplan check 5 s. On run 29's machine the same steps took 28 to 31
minutes (runs/27).
