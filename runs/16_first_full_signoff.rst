Run 16: first pass to GDS and the first whole sign-off run
==========================================================

``make route``, ``make gds`` and ``make signoff RECORD=1`` at 8 threads, on
commit 152257b with the fill fix of the next commit, from run 14's
global-route database (the stamps of every earlier stage held). The sign-off
run went through every check in both modes; its verdict, from
``build/signoff/own/signoff.log``::

    SIGNOFF FAIL sdeq (not signed off): 22 passed; failed: routing, ir, drc, lvs, electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Detailed route
--------------

9,257 s in all: pin access 12 min 17 s, then seven iterations in 2 h 19 min
(peak 30.9 GB). Violations after each iteration::

    [INFO DRT-0199]   Number of violations = 15491.
    [INFO DRT-0199]   Number of violations = 1480.
    [INFO DRT-0199]   Number of violations = 934.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    droute: 0 router markers

Iterations 0 to 2 took 39, 55 and 27 minutes. The wires are 522,480 um long
with 1,080,270 vias.

ECO and final stage
-------------------

The ECO stage (``9_1_eco``) on the routed database's extracted wires::

    worst slack max -89.88    (before)
    eco: round 1, 752 failing endpoints, 3816 cells swapped, worst setup -66.5 ps
    eco: round 6, 48 failing endpoints, 509 cells swapped, worst setup -29.8 ps
    worst slack max -29.79    worst slack min 1.67    tns max -486.70
    eco: 8249 cells swapped to SLVT; 26455 of 120611 cells SLVT (21.9%)

The final stage first stopped at filler placement::

    [ERROR DPL-0050] No fillers found for RVTN.

since fillers of one flavour cannot sit beside cells of another. With the
fillers of all three flavours it placed 295,527. The GDS streamed in 28 s.

Sign-off
--------

Run time 2,262 s. The checks that passed: lock, size, design, bench,
placement, structure, coverage, equiv, mutants, grid, crossings, gatesim
(20 of 20), macros, power, parasitics, corners, rtl, clocks, constrained,
exceptions, sdc and goals (900.09 Msym/s). The others, with the tool's lines
and the diagnosis of each:

``slack`` (open, listed in signoff/pending)::

    fail setup/func/SS: -0.029787 ns (at least 0), u_rsse.g_level_one[0].g_tap[7].code[0]/QN to u_rsse.g_level_two[3].start[13]/D; 37 of 9233 endpoints miss, by 0.4867 ns in all

Hold passes at both corners (+1.6 ps). The worst path is 35 cells of
look-ahead logic from a level-one code register to a level-two start
register, launched by a copy of the survivor clock gate at 297 ps and
captured behind a copy of the level-one gate at 260 ps (final stage's
report), so 37 ps of the clock skew count against it.

``routing``, ``drc``::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    fail rules/Corner_Spacing/M3: 6789 in .../routing/violations.txt
    fail rule/V1.M2.EN.2: 31152 of 'enclosure of V1 by M2 on one side : 5nm'
    fail rule/M3.S.6: 1614 of 'Min. corner-to-corner spacing between two M3 : 20nm'

The ECO session extracted parasitics and then wrote its database, without
the router's patches: a DEF written from ``9_route.odb`` has 201,213
``RECT`` patches, one from the ECO's database 215 (all in special nets).
Every routing and drc rule failure is of a kind that the patches mend. Fix:
the ECO session now writes only its list of swaps, and ``eco_apply.tcl``
makes them on ``9_route.odb`` in a session that never extracts.

``lvs`` and ``drc``::

    fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS: on M2 at 56.994 18.243 um, ...

The stream's log had nine lines of the kind::

    Warning: Joining path (or parts of it) because of short-edged begin or end segments (layer M2 (20/0), first point 228852,72972) (line=586429, cell=, file=final.def)

Each is an M2 wire that ends in a 3 nm segment with extension 0, as
``VIA23 ( 57000 * ) ( 56997 * 0 )``. KLayout joins that segment to the wire
before it and gives the whole end extension 0, so the 9 nm of metal past
the point before the stub is lost. Fix: ``def_split_ends.py`` writes each
wire's first or last segment that carries an explicit extension as a wire of
its own, which keeps the database's shapes (552 ends on this DEF), and the
GDS step now fails on any such warning; on the old log it does.

``electrical``::

    fail slew/func/SS: 3 pins over; worst u_fb_lms.u_stage9_gate.u_icg_clone1/ENA 0.3501 ns (at most 0.32)

One net of the feedback LMS drives the enables of two clock gate copies and
more. Fix: the ECO swaps the driver of each net over the slew limit to its
SLVT twin (one driver here).

``ir``::

    fail drop/VSS: 4.0461 % (at most 3), 28.3 mV at u_trace.u_bank2.u_macro (189.508, 96.48)
    note: static, with ideal supplies: VDD over its 9 pin shapes on M9; VSS over its 9 pin shapes on M9

VDD passes. The worst VSS drop is at a traceback bank on the east edge; its
cause in the grid is not yet diagnosed and needs a change of the power grid
and so a new layout. It is listed in signoff/pending.

The project's own checks
------------------------

From ``build/signoff/own/summary.txt``::

    scan_shift pass (52 s)
    reset_sim pass (35 s)
    clock_tree pass (160 s)
    cells pass (11 s)
    power_ratios open, listed in signoff/pending (2229 s)

Clock figures at SS on the extracted wires (``build/figures/clock_tree.txt``):
``clk`` 4,053 pins (12 on SRAMs), insertion 273.1 to 312.9 ps, skew 39.8 ps;
``pclk`` 195 pins, 179.9 to 189.6 ps, skew 9.7 ps. Cells
(``build/figures/cells.txt``): 120,621 standard cells, 21.93% SLVT,
utilization 62.15%, cell area 13,382.6 um2, die 197.154 x 131.490 um.
Power at TT on the final netlist and its SPEF::

    power-check: full load 48.964 mW of standard cells
    power-check: idle 2.184 mW, 4.5% of full load, limit 15%: ok
    power-check: partial 41.515 mW, 84.8% of full load, limit 60%: FAILED

The reports and activity files are ``build/power/{full,idle,partial}.power.txt``
and ``build/power/*.window.vcd``.
