Run 25: where the standard-cell power of run 19 goes
=====================================================

No new layout. The figures split run 19's own power estimate: the final
netlist, its SS-extracted SPEF read with the TT views, and the ``workload``,
``idle`` and ``partial`` windows of the bench, as ``scripts/power/power.mk``
wrote them (``build/power/*.instances.tsv``, one line per instance, and
``unit_map.tsv``). A one-off script read those files with the netlist and
added up the instances by unit, by register group inside ``u_rsse``, by
clock network, registers and logic, and by the name that each inserted cell
was given. The ten worst setup paths were timed again in OpenROAD on the
final database with the same SPEF and the functional constraints, at SS. The
standard cells draw 49.109 mW at full load and 41.659 mW in partial load
(84.8%). The SRAMs (29.8 mW) are left out, as in every power record.

By unit
-------

=================  =====  ======  ==========  ============
Unit               Group  Cells   Full (mW)   Partial (mW)
=================  =====  ======  ==========  ============
``u_rsse``         S      72,674      26.614        26.960
``u_fb_lms``       S       8,968       3.592         3.642
other shared       S       5,098       2.182         2.181
``u_ffe_a``        A      16,172       7.645         8.027
``u_ffe_b``        B      16,371       7.912         0.166
input and deskew   A, B    1,338       1.165         0.689
=================  =====  ======  ==========  ============

The shared units (S) draw 32.388 mW, 66.0% of the total. With branch B
disabled they draw 32.783 mW, which is 66.8% of the full-load total on its
own, so no change inside the branches can bring the ratio to 60%.

=============================  ======  ==========  ============
Shared units by kind           Cells   Full (mW)   Partial (mW)
=============================  ======  ==========  ============
synthesized logic              63,559      16.287        16.605
buffers inserted by the flow   20,248       8.521         8.568
clock tree buffers                780       4.374         4.382
registers                       2,082       3.086         3.108
clock gates                        71       0.120         0.120
=============================  ======  ==========  ============

Inside the RSSE
---------------

The RSSE's registers are grouped by the clock gate that drives them, since
synthesis names a register after any one of the nets it drives (the
survivors' history bits carry names such as ``g_level_one[3].g_part[0].one[1]``).
A logic cell counts with the register groups that its output reaches.

=================================  ======  ==========  ==============
Logic or registers                 Cells   Full (mW)   Flow buffers
=================================  ======  ==========  ==============
level-1 logic (feeds ``start``)    39,925      12.737  9,886, 3.99 mW
level-2 logic                      25,793       7.337  6,796, 2.45 mW
ACS compare (feeds every group)     2,720       1.028    669, 0.39 mW
survivor update logic               1,646       0.561    284, 0.20 mW
best-state and output logic           614       0.187     91, 0.07 mW
logic reaching several groups         865       0.977
clock tree and gates                  224       1.850
survivor registers                    371       0.782
level-2 registers                     288       0.673
level-1 registers (``start``)         112       0.286
best-state and output registers       103       0.189
=================================  ======  ==========  ==============

Level 1 alone draws 12.7 mW, more than either feedforward branch. Run 05
measured the tap-2 term at level 1 at about 4 mW of it.

Clock network, registers and logic
----------------------------------

==========================  =======  ==========  ========  ============
Class (``report_power``)    Cells    Full (mW)   Idle      Partial (mW)
==========================  =======  ==========  ========  ============
clock buffers and loads       1,271       8.582     1.567         6.668
clock gates                     137       0.255     0.044         0.199
registers                     4,236       7.196     0.168         5.202
logic                       114,977      33.077     0.436        29.591
==========================  =======  ==========  ========  ============

Nearly every buffer of the clock tree is a ``BUFx16f``. The exceptions are
the six SRAM clock buffers, four trunk buffers, the 280 balancing delays
(``BUFx2``, 0.26 mW) and the tree's 317 dummy loads (0.47 mW). The subtrees behind the gates draw more than the trunk: behind the
feedback multiples' gates 70 buffers draw 0.85 mW, behind the survivor
gate's twelve copies 60 buffers draw 0.77 mW, and the trunk's 57 buffers
draw 0.90 mW. A leaf buffer drives 10 to 13 registers.

Cells inserted by the flow
--------------------------

==============  ======  ==========  ==============================
Name            Cells   Full (mW)   Inserted by
==============  ======  ==========  ==============================
``place*``      19,577       8.947  timing-driven global placement
``hold*``        1,810       0.556  hold repair after the tree
``rebuffer*``      483       0.242  setup repair
port buffers       160       0.064  port buffering
others             421       0.017  long wires, scan enable, copies
==============  ======  ==========  ==============================

Of the ``place*`` buffers, 14,602 are ``BUFx2``. 18,307 of them sit in
``u_rsse``, where they draw 7.93 mW, 30% of the unit. They come from the
global placer's timing-driven iterations, whose repair keeps its changes
(``keep resizer changes at: 1``): the second iteration took out 15,402
buffers and put in 19,580::

    [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
    [INFO GPL-0101]    Iter: 399, overflow: 0.193, keep resizer changes at: 1, HPWL: 421137649
        final |     +2.5% |   15402 |    19580 |         0
    [INFO GPL-0107] Timing-driven: repair_design delta area: 360.228 um^2 (+2.69%)

Only 802 of them sit right behind an RSSE register. The rest buffer nets
inside level 1 and level 2.

Registers with the largest fan-out
----------------------------------

Buffers and depth count the flow's buffers between the register and its
first other loads.

==========================================  ===========  =======  =====  =====
Register                                    Group        Buffers  Depth  Loads
==========================================  ===========  =======  =====  =====
``u_fb_lms.sign_stage9[0]``                 LMS          8        3      63
``u_rsse.decision_low[7]``                  selected     8        3      30
``u_fb_lms.sign_stage9[1]``                 LMS          7        3      64
``u_rsse.decision_low[10]``, ``[11]``       selected     7        3      32
``u_rsse.decision_low[14]``                 selected     6        3      40
``u_rsse.decision_low[6]``                  selected     6        3      29
``...g_level_one[1].g_tap[6].code[2]``      survivors    6        3      29
``...g_level_one[1].g_tap[3].code[2]``      survivors    5        3      55
``...g_level_one[0].g_tap[5].code[2]``      survivors    5        3      27
==========================================  ===========  =======  =====  =====

The decisions (``decision_low``) feed the tap-2 selects of level 1, the
tap-1 selects of level 2 and the ACS. The history's sign bits (``code[2]``,
``code[5]``) set both the select and the negation of every older tap's term
in level 1. Behind all RSSE registers the trees hold 802 buffers at
0.78 mW, and behind the feedback LMS's registers 169 buffers at 0.06 mW.

The ten worst setup paths
-------------------------

``runs/19_worst_setup_paths.txt`` keeps the two worst paths. The ten worst
endpoints of ``clk`` were reported again (OpenROAD, kit SS views, run 19's
SPEF), which gave the same worst slack (+0.039 ps). Every one ends at an RSSE
register of level 1 or level 2 and runs through 23 to 30 logic cells.

=================================  ======  =======  =========  ======  =========
Start and end                      Slack   Flow     Their      Max     Length
                                   (ps)    buffers  delay      fanout  (um)
=================================  ======  =======  =========  ======  =========
history sign, state 1 ``start``    +0.04   7        318 (31%)  9       107 (60)
history sign, state 2 ``start``    +0.14   9        314 (30%)  9       232 (140)
decision, state 3 ``start``        +0.24   6        241 (23%)  10      376 (7)
history sign, state 3 ``start``    +0.75   4        122 (12%)  7       301 (59)
multiple, branch metric            +0.89   6        211 (21%)  4       203 (128)
history sign, state 2 ``start``    +0.90   3        130 (13%)  8       127 (70)
decision, branch metric            +1.10   6        209 (20%)  8       165 (59)
history sign, state 3 ``start``    +1.28   3        116 (11%)  5       213 (46)
history sign, state 0 ``start``    +1.35   7        251 (24%)  11      242 (121)
history sign, state 3 ``start``    +1.36   7        259 (25%)  6       204 (78)
=================================  ======  =======  =========  ======  =========

Length is the Manhattan distance along the path's cells, with the distance
from start to end in parentheses. The flow's buffers take 116 to 318 ps of
each path, and in seven of the ten the first one or two of them sit right
behind the start register, with fan-outs of 7 to 11 and slews up to 115 ps.
The rest are spread over nets of fan-out 1 to 4 inside level 1, where the
path wanders two to fifty times the distance between its ends: the terms
of one state draw on multiples from the whole LMS and on the history of one
state, and its sums are selected by all four. The paths are therefore set by
logic depth first, then by the buffers, and the buffers come from fan-out
and distance together.

The worst path starts at ``g_level_one[3].g_part[0].one[1]``, the sign bit
of the newest decision of state 3. That bit is fixed by the state once the
decisions are ready, and its flop barely toggles, but timing cannot know it.

What it means for the shared power
----------------------------------

Three causes in S can be changed without changing the architecture: the
placement buffers (8.5 mW in S), the clock tree's ``BUFx16f`` leaves
(4.4 mW in S), and registers clocked every step whose value rarely changes.
The feedback coefficients do not qualify well: in the full window each of
their bits changes on 13% of the steps and each multiple bit on 4%, so a
tap's words change on most steps. The level-1 arithmetic itself (12.7 mW,
the tap-2 term about 4 mW of it) is the architecture's. Run 26 tries the
first and the third cause and duplicates the registers of the worst paths.

Not done here: no new layout or estimate was made, glitches are not counted
(the bench's simulation has zero delay), and the instance split uses the
instance power that ``power.tcl`` wrote, not a new ``report_power``.
