Run 43: the ECO with the reset repairs, signed off
==================================================

Commits ``b527618`` to ``8d8ab15``, development checkout, 8 threads, on run
42's build of release 1.1 (run 36's content sums). The ECO stage ran again
from the plan, with content stamps, as one ``make eco-gds``, and then one
``make signoff RECORD=1 THREADS=8``. It is not the clean release run.

The TAP_EN read bits 4 to 6
---------------------------

Gate-level simulation of run 42 read ``TAP_EN`` (0x00c) as ``0x00007f7f``
where the RTL gives ``0x00007f0f``, in the ``apb`` run and in the reset runs
with their route delays. The plan copied the NAND gates of ``prdata[4]`` to
``prdata[6]`` with one input on ``cell_1 Y``: in the release's synthesized
netlist ``cell_1`` buffers the RTL's tie-off of ``scan_out[7]``, which has the
same structure as the constant 0 that ``ff_en[6:4]`` gives at 4 taps, so
``derive.py`` reused it. Scan stitching drives that buffer from the end of
chain 7, so the bits read the chain's last register. The random-simulation
probe of run 42 did not show this; why was not looked into.

``derive.py`` now gives a net whose cone reaches only ties a tie cell of its
own (``u_apb.eco_tie0``). ``make eco-derive-test`` runs it on three small
netlists; the previous script fails two of them::

    FAIL: test_buffered_tie_low_is_a_new_tie
    AssertionError: ... 'connect eco_cell_3 B db cell_1 Y' ...
    FAILED (failures=2)

The sign-off command's ``equiv`` check on the patched database (a separate
configuration naming ``3_patch.odb``, not kept) then passed 6 of 6 items.

The frozen entry
----------------

The one frozen change of run 42, ``u_cfg_cdc.u_request_sync.stage1_q``, is
the register behind the scan link that the patch closes around the removed
``core_link`` register: its scan input now comes from the register before.
The patch report names the register behind each closed link and
``frozen_except.py`` lists it. The patched database is the same byte for byte
(sha256 ``b5fce4f6...``).

Route
-----

``eco/scripts/reroute.tcl`` takes the wires off every signal and clock net
and runs the release's detailed route on the guides::

    eco reroute: 120065 nets' wires taken off, 1360 nets open from the patch
    [INFO DRT-0199]   Number of violations = 0.
    eco reroute: 0 router markers

The router's violations fell as in release 1.1's route (16,238 after the
first pass, 1,528, 906, 18 and 0, against 15,944, 1,478, 826, 22, 2, 2 and
0). Antennas: 0 net and 0 pin violations. It took 3,614 s, against 4,045 s
for release 1.1's route and 1,442 s for the held-wire steps of run 42's final
attempt (hold, scratch route, splice, one reporting round and the check).

Timing ECO and slew
-------------------

The new wires left setup at -19.97 ps (flow, before the ECO). The timing ECO
swapped 1,221 cells to SLVT in three rounds and one slew driver, recovered
422 to LVT, and took five swaps back on hold paths::

    eco: round 1, 100 endpoints within the margin, 954 cells swapped, worst setup -1.6 ps
    eco: round 3, 4 endpoints within the margin, 84 cells swapped, worst setup 3.1 ps
    eco: hold fix round 1, 3 endpoints within 3 ps, 3 slower twins undone (worst setup -0.88 ps with them), worst hold 0.46 ps
    eco: 2246 cells swapped to SLVT; 7044 of 120997 cells SLVT (5.8%)

The new slew step found no net over the limit (``slew: after 0 swaps``). On
run 42's database it had given ``u_rsse.cell_54696`` (OR2x4) its SLVT twin
and cleared the five clock-gate enables that sign-off failed there. The
worst hold on the 28 new scan links at FF is +14.63 ps.

======================  =====================  ================  =====================
Figure                  Run 36 (1.1)           Run 42 (ECO)      Run 43 (ECO)
======================  =====================  ================  =====================
Setup, SS               +3.023 ps (sign-off)   +3.02 ps (flow)   +2.882 ps (sign-off)
Hold, FF                +1.195 ps (sign-off)   +0.12 ps (flow)   +1.486 ps (sign-off)
SLVT cells              8,333 (6.9%)           7,228 (5.97%)     7,044 (5.82%)
Placed standard cells   120,790                121,006           121,007
Cell area               13,268.3 um2           13,288.69 um2     13,288.74 um2
clk insertion, max      330.3 ps               330.2 ps          329.5 ps
clk skew                59.5 ps                59.2 ps           58.9 ps
Wire length             505,979 um             not kept          512,955 um
======================  =====================  ================  =====================

Stage times: plan 78 s, patch 52 s, route 3,614 s, timing ECO 914 + 17 s,
slew 123 + 18 s, final 202 s, scan links 63 s, GDS 15 s (5,083 s from the
plan).

Sign-off of ``sdeq_eco``
------------------------

``make signoff RECORD=1 THREADS=8`` printed::

    SIGNOFF PASS sdeq_eco: 30 passed; not applicable: antenna, levels, faults, record
    signoff run: exit 0 after 854 s

- ``equiv`` proved every register, output and macro input equal to the
  synthesized netlist; ``rtl`` proved 4,479 of 4,481 registers' next states
  and saw no difference in 64 random runs of 20,000 cycles; ``gatesim``
  passed every run on both netlists.
- ``routing``: 0 violations, 0 shorts, 0 of 121,519 nets open. ``drc``: 0
  violations outside the rules that stock blocks break (25,495 markers
  there). ``lvs`` passed.
- ``slack``: setup +2.882 ps at SS, hold +1.486 ps at FF (into
  ``u_rsse.g_level_two[2].start[8]/SI`` at SS and TT as well).
- ``electrical``: worst slew 0.3136 ns at SS on the same clock-gate enable
  (0.32 ns allowed).
- ``frozen``: 0 changes outside the list; 855 cells added, 638 removed,
  2,245 resized, none moved, 57,479 nets rerouted.
- ``ir``: 1.61% on VDD and 1.99% on VSS (3% allowed).
- ``record`` wrote the ``sdeq_eco`` rows of ``runs/signoff.csv``, and the
  recorded run renewed the timing views in ``views/`` (the abstract is
  unchanged), which ``rebuilt`` then found equal.

The project's own checks passed: scan shift, reset simulation, clock tree,
cells and the timing views. The power check, with all three power runs at
``BENCH PASS``: full load 42.805 mW, idle 1.261 mW (3.0%), partial load
36.526 mW (85.3% against at most 60%, listed in ``signoff/pending`` as for
release 1.1).

What was not done
-----------------

This was not the release run: the build folder was run 42's and the stage
ran from the plan. ``signoff run signoff/sdeq_eco.toml --release`` on this
build afterwards, with the record and views committed, printed::

    SIGNOFF PASS sdeq_eco: 31 passed; not applicable: antenna, levels, faults

The hold margin at FF is 1.5 ps (1.2 ps in release 1.1). Only the 4-tap
netlist is laid out; 5 to 7 taps are simulated in RTL only. The review of
the moved reference (design review DR-18 to DR-20) found a feedforward and
feedback pair that still walks at 4 and 6 taps on a channel with a
half-symbol echo; it is open and not covered by any test of the project.
