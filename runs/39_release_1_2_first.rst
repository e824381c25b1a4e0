Run 39: the first release run of 1.2, and the first sign-off of the ECO
========================================================================

``make signoff RECORD=1 RELEASE=1 THREADS=8`` in a fresh clone of
``bfb1d78`` placed where the sign-off command finds the lock to compare with,
from an empty build folder. CI ran on another clone beside it for its first
23 minutes (1,393 s, 7 passed). The run stopped in the ECO's timing step; the
clone was then brought to ``c15d8b3`` by ``git pull`` and the same command
went on from the ECO's patch step, every earlier stage being kept by its
content stamp. So the result below is not that of one command from an empty
folder, and it is not a release run.

Release 1.1 rebuilt
-------------------

Release 1.1 to GDS took 8,915 s (synthesis 164, floorplan 28, grid 72, scan
27, global placement 1,035, detailed placement 557, clock tree 774, global
route 863, detailed route 3,829, timing ECO 1,362 and 18, final 173, GDS 13),
against 7,564 s in run 36. ``make content-sums`` gave run 36's sums exactly
(GDS ``f7a8d6f2...``, SPEF ``66441905...``, netlist ``a93c1696...``).

First attempt: the count's gate on a leaf of registers
------------------------------------------------------

At ``bfb1d78`` (patch 2 of runs/38) the patch took 41 s and put the count's
clock gate on ``clknet_2_2_0_clk_regs``. The held-wire route took 22 + 859 +
5 + 40 s and ended with 0 markers. The timing ECO started from -29.75 ps of
setup and -79.13 ps of hold, reached +3.06 ps of setup and stopped on hold:

===================================  ============
Endpoint (FF)                        Hold (ps)
===================================  ============
``u_output.clip[0]/SI``              -79.13
``u_output.clip[0]/D``               -28.41
``u_output.clip[3]/D``               -15.66
``u_control.mismatch/D``             -7.37
``u_control.g_adv[0].step_q/SI``     -5.83
===================================  ============

The clock paths at FF (OpenSTA on ``4_route.odb`` with the step's
extraction) gave the cause. The gate (ICGx1) drove the count's 16 registers
directly: 78.5 ps with a 107.9 ps slew and 22.5 ps of wire, so the count was
clocked at 262.7 ps against about 145 ps for the registers beside it. A
release gate's registers are clocked about 35 ps after its clock pin, through
the buffers that the tree put behind it. The gate also sat 30 um from the
count's registers, and the rerouted leaf, with its new stub, gave its own
registers 34 ps of wire delay and 103 ps of slew (the ``u_control`` misses).

Second attempt: on the gate's branch, with a clock buffer
---------------------------------------------------------

``c15d8b3`` puts the gate on the delay branch of the output unit's
averaging gate (``clkdly_38_net36638``), placed beside that gate, and drives
the count's registers through one ``BUFx4f_ASAP7_75t_SL``. It also puts a
delay cell on the release scan link into ``u_output.error_average[1]``, which
failed hold by 0.93 ps with the gate on this branch in runs/38. The patch
(49 s) added 634 cells, removed 400 and moved none, with 933 nets to route.
The held-wire route took 24 + 960 + 8 + 50 s and ended with 0 router markers.

The timing ECO (906 + 19 s) started from -148.70 ps of setup and +0.13 ps of
hold. The worst setup path was the new gate's enable: placed beside its
branch, the gate stands 26 um (x plus y) from where its connections had
placed it in the first attempt, and the enable's last ``AOI221x1`` drove
19.8 fF with a 423 ps slew. One round of 216 swaps reached
+3.5 ps; the recovery took 1,242 SLVT cells back and ended at +3.00 ps, and
hold stayed at +0.13 ps, release 1.1's figure. Final 196 s, scan links 75 s
(worst hold on the 22 new links at FF +13.20 ps, ``u_cfg_cdc.clip_pending_q``),
GDS 17 s. The stage took 2,408 s on release 1.1's database, against 8,915 s
for release 1.1 to GDS in this run.

Sign-off of ``sdeq_eco``
------------------------

The recorded run printed::

    SIGNOFF FAIL sdeq_eco (not signed off): 23 passed; failed: gatesim, equiv, rtl, frozen, routing, drc, electrical; not applicable: antenna, levels, faults, record

and the ``--release`` run failed as well. The failures, as the command
reported them:

- ``equiv`` and ``rtl``: the next states of ``u_apb.prdata[4]``,
  ``prdata[5]`` and ``prdata[6]`` differ from the resynthesized patched RTL
  and from the RTL. The other 4,332 registers are proved. These are three of
  the 32 ``prdata`` inputs that the patch reconnects to copied cones, so the
  patch's cones for these bits compute another function; the cause has not
  been found yet.
- ``gatesim``: the ``core_reset``, ``apb_reset`` and ``apb`` runs fail on the
  ECO's netlist at every seed; the other runs pass. All three read registers
  over APB, so this is taken to be the same fault, which has not been shown.
- ``routing``: 247 markers of the router's checker, mostly corner spacing on
  M2 to M4 and end-of-line rules on M2, M4 and M5, between newly routed nets
  and held ones (for example ``_00333_`` and ``clknet_0_u_control.accept_clk``
  at 72.567, 118.013 um). ``drc`` found 8 on M2.S.6 and 32 on M3.S.6 in the
  windows it drew, in the same area. The scratch route reported 0 markers,
  so the router did not hold its new wires to these rules against the held
  special wires.
- ``electrical``: the scan enable of the count's 16 registers slews at
  0.52 ns against 0.32 ns: they were connected to the enable net of the
  register in front of which their chain goes, with no buffer. Nine
  ``apb_paddr`` ports meet the copied logic without the input buffer that
  the release puts between them.
- ``frozen``: ``u_output.error_average[1]`` is listed but matches no change,
  since a buffer on a scan link is no change of logic. Its goals passed:
  634 cells added (at most 1,000), 400 removed (800), 0 moved (0), 2,183
  nets rerouted (3,000), 1,234 resized.

What passed, among others: ``slack`` (func SS +3.0 ps setup, FF +1.191 ps
hold; shift SS +280.3 ps), ``lvs``, ``ir``, ``clocks``, ``crossings``,
``bench``, ``coverage``, ``mutants``, ``goals``, ``rebuilt`` and ``lock``.
The project's own checks passed: scan shift, reset simulation, clock tree
(``clk`` insertion at most 330.2 ps, skew 59.5 ps), cells (121,024 placed,
6.01% SLVT, 61.77% utilization, the same die) and the views. The LEF
abstract came out byte for byte release 1.1's. Standard-cell power at
full load is 42.788 mW (run 36: 42.809 mW, -0.05%); idle 2.95%; partial load
85.31% (open, in ``signoff/pending``).

The views and ``runs/signoff.csv`` that this failed run wrote in the clone
were not taken into the repository, which keeps release 1.1's, and
``make handoff`` was not run on this build.

What follows
------------

- Find why the copied cones of ``prdata[4]`` to ``prdata[6]`` differ; the
  derivation and the net reuse by structural key are the first suspects.
- Route so that the new wires keep corner spacing and end-of-line rules
  against the held wires, or repair the markers in the patched database.
- Buffer the count's scan enable, and take the copied logic's port inputs
  from the release's input buffers.
- ``c15d8b3`` lists ``error_average[1]``; ``5d743c9`` writes the delay cell
  as a ``hold link`` line, which the frozen list leaves out (the list was
  rewritten from this run's patch report, edited alike; not yet run).
