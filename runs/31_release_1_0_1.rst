Run 31: release 1.0.1, new views on release 1.0's layout
=========================================================

Release 1.0.1 changes the abstract and the timing views and leaves the
layout as released. This run made the layout again from an empty build
folder and wrote the new views from it.

How it ran
----------

The checkout was laid anew from commit ``ce4559b`` (release 1.0's commit
``a93b6b6`` with run records and documents added) and ``build`` pointed to
an empty folder. ``make gds THREADS=8`` took the block from RTL to GDS there.
The view scripts were then written and committed (``9eeb019``, ``d814008``),
and ``make signoff RECORD=1 RELEASE=1 THREADS=8`` ran on the same build. Make
redid no stage, because no stage's input changed in content between the two
commits: they differ in ``scripts/handoff``, ``scripts/signoff.sh``,
``scripts/figures`` and documents only, which no stage reads. The recorded run
renewed ``views/`` and ``runs/signoff.csv``. The CSV came out unchanged,
and the new views were committed as the release commit ``909b3ce``. ``make handoff``, ``handoff-check``, ``handoff-faults``,
``port-figures`` and ``routed-picture`` followed on the same build.

This is not the single ``make signoff`` from a clean checkout of the release
commit that a release asks for. The stages ran from the commit before it, on
a machine that takes about 3.6 hours to GDS, and the session had no room for
a second full run. The layout figures below show that the stages gave release
1.0's layout.

The layout is run 30's
----------------------

=================================  ===============================  ===============================
Figure                             Run 30 (runs/30)                 Run 31 (log)
=================================  ===============================  ===============================
detailed route, violations         15,393, 1,342, 854, 27, 0        15,393, 1,342, 854, 27, 0
ECO, worst setup before            -41.13 ps                        -41.13 ps
ECO, setup rounds                  9                                9
ECO, swaps                         3,506 to SLVT, 6 slower twins    3,512 (the log counts the twins
                                                                    among them), 6 slower twins
ECO, setup and hold after          +3.14 ps, +3.06 ps               +3.1 ps, 3.06 ps
SLVT share (own check)             17.27%, 20,927 cells             17.27%, 20,927 cells
``runs/signoff.csv``               commit ``a93b6b6``               unchanged, byte for byte
views at SS and FF (late)          commit ``a93b6b6``               byte for byte the same
=================================  ===============================  ===============================

The ECO's log of this run reads, from its first round to its last::

    worst slack max -41.13
    worst slack min -3.85
    eco: round 1, 310 endpoints within the margin, 1995 cells swapped, worst setup -33.7 ps
    eco: round 8, 2 endpoints within the margin, 33 cells swapped, worst setup 3.1 ps
    eco: round 9, 0 endpoints within the margin, 0 cells swapped, worst setup 3.1 ps
    eco: hold fix round 1, 6 endpoints within 3 ps, 6 cells given a slower twin, worst hold 3.06 ps
    eco: 3512 cells swapped to SLVT; 20927 of 121195 cells SLVT (17.3%)

The router's peak memory read 29.8 GB against 30.2 GB in run 30; memory
depends on the machine, not on the layout.

Run 30 recorded no checksums of its GDS and netlist, so the comparison above
rests on its logs and records. These are run 31's, for a later release to
compare with::

    bcc1ec6aa7bd3155d2b35d6764b314f9d3eb0dda52ab416d00b44c05ca2c1386  final.gds
    d7e4cce43c6e2b3562d9f6e149ccd4dee014cafaf7a26b81a117107fb40c2d87  final.v
    1d1dc69d1bc08179ddc9093fdebeb9f945bca663fdc64bb0ae9a06f5c0910d27  final.spef

Run time
--------

The machine (15 cores of a 2.0 GHz Xeon, 48 GB) was about as fast as run
29's, three to four times slower than run 30's.

=====================  ==========  ==========
Stage                  Run 30 (s)  Run 31 (s)
=====================  ==========  ==========
synthesis              56          215
floorplan              12          30
power grid             36          87
scan                   9           27
global placement       461         1,326
detailed placement     297         791
clock tree             386         1,433
global route           370         1,502
detailed route         1,805       7,158
ECO, swap list         273         1,026
ECO, apply             10          36
final                  108         288
GDS                    9           29
to GDS                 3,832       13,948
=====================  ==========  ==========

The whole ``make signoff`` on the built GDS took 2,959 s: the views 161 s,
the recorded sign-off run 1,505 s and the run with the release bars
1,293 s, with the project's own checks beside them (scan shift 43 s, reset
simulation 28 s, clock tree 121 s, cells 11 s, power ratios 2,049 s).
``make handoff`` took 78 s, ``handoff-check`` 212 s, ``handoff-faults``
163 s and ``port-figures`` 94 s.

Sign-off
--------

The recorded run printed::

    SIGNOFF PASS sdeq: 29 passed; not applicable: frozen, antenna, levels, faults, record

and the run with the release bars::

    SIGNOFF PASS sdeq: 30 passed; not applicable: frozen, antenna, levels, faults

``runs/signoff.csv`` is unchanged, so every sign-off figure equals run 30's
(setup SS +3.139 ps, hold FF +3.369 ps, IR drop VSS 2.039% and VDD 1.610%,
DRC 0, LVS clean, 121,205 placed cells). The project's own checks gave run
30's figures too: ``clk`` insertion 269.9 to 306.5 ps with 36.6 ps of skew,
17.27% SLVT, idle power 4.06% (pass) and partial-load power 84.71% (open,
48.220 mW full, 40.848 mW partial). ``make port-figures`` gave run 30's
port slacks at SS and FF, to the tenth of a picosecond.

The views
---------

``make handoff-views`` wrote the abstract in 42 s and the four timing views
in 161 s for the whole target. ``views/sdeq_ss.lib`` and ``views/sdeq_ff.lib``
are release 1.0's byte for byte, and the new files are ``views/sdeq.lef``
(1,938 lines against 127,233), ``views/sdeq_ss_early.lib`` and
``views/sdeq_ff_early.lib``.

The abstract's script found 204 signal pins, 17 VDD and 16 VSS strap shapes,
and signal wire paths on M1 to M7 only, so M8 and M9 got no obstruction. It
wrote one obstruction on each of M1 to M3, M6 and M7, 104 on M4 and 124 on M5.

``make handoff-check`` passed::

    views: LEF: M4: 104 obstructions, 101 pin openings, 100.0000% obstructed or opened
    views: LEF: M5: 124 obstructions, 103 pin openings, 100.0000% obstructed or opened
    views: LEF: M8: 0 obstructions, none over a strap
    views: SS clock_to_output: 144 arcs, largest difference -1.17 ps (m_axis_tdata[18] rise on clk)
    views: SS earliest_output: 144 arcs, largest difference -1.17 ps (m_axis_tdata[18] rise on clk)
    views: FF clock_to_output: 144 arcs, largest difference -1.11 ps (m_axis_tdata[18] rise on clk)
    views: FF earliest_output: 144 arcs, largest difference -1.12 ps (m_axis_tdata[18] rise on clk)
    views: SS: OpenROAD reads both views as OpenSTA does, 288 output arrivals within 0.000 ps
    views: FF: OpenROAD reads both views as OpenSTA does, 288 output arrivals within 0.000 ps

Setup, hold and recovery agreed within 0.005 ps over 232, 216 and 2 arcs at
each corner. The early view's arrivals come up to 20.76 ps (SS) and
10.66 ps (FF) before the latest on the data and APB outputs, and 32.24 ps
and 17.15 ps on ``scan_out``.

``make handoff-faults`` caught all eight spoiled views::

    fault: lef_pin: caught
    fault: lef_gap: caught        LEF: M3: only 99.4928% of the outline is obstructed or a pin opening
    fault: lef_narrow: caught     LEF: M4: pin s_axis_a_tvalid has no open path of its width and spacing to the outline
    fault: lef_strap: caught      LEF: M8: 1 strap pin shapes lie under an obstruction
    fault: lef_drop: caught       LEF: M4: the opening of pin s_axis_b_tdata[0] reaches more than one pitch past the pin
    fault: liberty_arc: caught
    fault: liberty_late: caught   SS: earliest_output m_axis_tdata[9] rise on clk: view 384.92 ps, block 364.91 ps
    fault: liberty_late_openroad: caught   SS: OpenROAD's output arrivals differ from OpenSTA's by up to 32.244 ps

What went wrong on the way
--------------------------

- ``write_timing_model`` has no option for early arcs: its source takes
  every output arrival at its maximum. A Liberty file with two
  ``rising_edge`` groups on one pin did not serve either: in a trial with
  OpenSTA, min and max analysis both read the first group. The early view is
  therefore a file of its own, read with ``read_liberty -min``, which OpenSTA
  and OpenROAD both honour.
- The first arrival query found no earliest arrival at ``scan_out[7]``,
  whose hold check the functional constraints set false. The query now sets
  the output exceptions aside, as the timing model does, and the block's own
  figures count the earliest arrival at ``scan_out`` as well.
- Deleting one wire decoder per net crashed OpenROAD on the routed database
  (``double free``). The script now uses one decoder for all nets.

Not checked
-----------

- No top-level router was run against the new abstract. The pin openings
  follow the layers' spacing and end-of-line rules, and the check proves
  their geometry, not a routed top.
- The placement picture was not redrawn. A reading of its drawing script
  suggests that the SRAM outlines may come out grey rather than black.
