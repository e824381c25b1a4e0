Run 37: the first functional ECO of release 1.2
===============================================

Release 1.2 adds the ``CLIP`` count by a functional ECO on release 1.1's
final database (the flow document, Functional ECO of release 1.2). This run
built release 1.1 again from the committed files, and then took the ECO stage
as far as it went in one session, at 8 threads, in the development checkout
(not a clean clone).

Release 1.1 rebuilt
-------------------

``make gds THREADS=8`` at ``989893f``, whose flow files, constraints, RTL and
settings are those of ``bb3578f``, in an empty build folder, took 8,615 s.
``make content-sums`` gave exactly run 36's sums::

    f7a8d6f21da32bbe06e117ada9925646ed2e6fdd1ef2fad40f8615b57c6182f7  build/sdeq/final.gds  (194 time stamps zeroed)
    66441905a7f38476769a568c470d83c858117cd96f3474a2c4058995456ff618  build/sdeq/final.spef  (*DATE line left out)
    a93c169606c1d11ba50b837b961d55b8a05d35042c37fe7f177dba9ddf2295af  build/sdeq/final.v  (as written)

So the ECO's start database is release 1.1's. The detailed route took 3,739 s
here against 3,092 s in run 36, with the same result, since other jobs ran
beside it.

Derivation
----------

The patched RTL synthesized in 126 s. ``derive.py`` matched 4,435
registers, clock gates and SRAMs by name, with 19 new (16 count registers,
``clip_pending_q``, ``cfg_clip_clear`` and the count's clock gate) and none
gone. Of the inputs whose structural keys differed, 192 were compared:

================================  =======
Outcome                           Inputs
================================  =======
equal, exhaustive simulation      98
equal, proved by z3               40
differ, exhaustive simulation     4
differ, random simulation         25
differ, found by z3               25
================================  =======

The 25 that only z3 told apart are bits of ``u_apb.prdata`` and the APB
response, which differ only when word 13 is read, once in 32,768 random
patterns. On a first draft of the patch, 65,536 random patterns alone
called 24 of the 54 changed inputs equal, which is why the proof step was
added. The plan copies 611
cells and reconnects 54 inputs (32 ``prdata`` bits, ``pready``, ``pslverr``
and ``waiting_q`` of the APB side, 16 ``read_data`` bits, ``request_q``,
``waiting_q`` and the hold gate's enable of the status crossing).

Patch
-----

``patch.tcl`` took 59 s: 632 cells added (611 copied, 19 registers and gate,
two delay cells on the new scan links), 400 removed that drove nothing, no
release cell moved (legalization moved only the new cells, at most 7.5 um),
930 nets to route again. The new registers hang on these leaves:

==================================  ===========================================
Register                            Leaf
==================================  ===========================================
``u_output.u_clip_gate.u_icg``      ``clkdly_38_net36638`` (``clk``)
``u_output.clip[15:0]``             the new gate's output
``u_cfg_cdc.clip_pending_q``        ``clknet_2_1__leaf_pclk_regs``
``u_cfg_cdc.cfg_clip_clear``        ``clknet_2_3__leaf_u_cfg_cdc.held_clk``
==================================  ===========================================

``clip_pending_q`` went in front of ``u_status_cdc.waiting_q`` and
``cfg_clip_clear`` in front of ``u_cfg_cdc.cfg_word[33]``, each on its own
leaf. The count's 16 registers went in front of
``u_output.m_axis_tvalid``, with a delay cell on the link into the first and
on the link out of the last. The frozen exceptions written from this patch's
reports equal the list committed from a trial on run 37's global-route
database; ``frozen_except.py --check`` stopped a copy of the configuration
with one removed cell left out.

Detailed route
--------------

The first route kept the released wires and routed the 930 touched nets.
The router's first pass took 17 minutes and ended with 2,866 violations
spread over the die, the first optimization pass left 1,013, and 43 minutes
in the second pass stopped with::

    [ERROR DRT-1231] Pin u_rsse.candidate\[73\]/D does not have access point

No touched net's guide crosses that pin, and no new cell stands beside it.
The stage now routes every signal net again on the released guides
(``eco/scripts/route.tcl``). That route took 3,623 s, beside CI for its
first 30 minutes, and ended clean, with 16,322, 1,492, 940, 20, 6, 6 and 0
violations by iteration (release 1.1: 15,944 to 0 in as many). The design
area after it is 14,978 um2 with the SRAMs, 62% utilization. Since it
changes nearly every wire, it cannot meet the configuration's
``nets_rerouted`` goal of 3,000, and the cause of DRT-1231 under the
incremental route stays to be found.

Timing ECO
----------

On the rerouted database the release's timing ECO started from -59.53 ps of
setup (TNS -168.16 ps) and -0.85 ps of hold, in the flow's
extraction. The setup rounds swapped 936, 135 and 34 cells to SLVT and
reached +3.4 ps; the recovery took 2,391 SLVT cells back to LVT and ended at
+2.9 ps. The hold steps left one path short, and the stage stopped as it
should::

    eco: hold round 2, endpoint u_output.error_average[1]/SI, slack -0.85 ps
    eco: hold fix round 1, 7 endpoints within 3 ps, 5 slower twins undone (worst setup -2.68 ps with them), worst hold -0.85 ps
    Error: eco.tcl, 367 eco: worst hold slack -0.85 ps after the ECO

The path is a scan link of release 1.1, from
``u_fb_lms.multiples_tap_part_k[49]`` (SLVT) to ``u_output.error_average[1]``,
not one of the ECO's links; the full detailed route changed its wire, and no
swap on it keeps the 3 ps setup margin. The stage stopped here, so no
final database, fill, scan-link hold report or sign-off of the ECO exists
from this run.

What follows
------------

- Route the touched nets alone, so that the released wires and their timing
  stay: find why the incremental route gave 2,866 violations over the die
  and DRT-1231 on an untouched pin, or destroy only the wires of nets whose
  pins the router reports and route again. The incremental global route
  changed the guides of 369 released nets and dropped those of the 400
  removed cells' nets, and left the other 120,532 as they were (compared
  between release 1.1's ``final.odb`` and ``3_patch.odb``), so the
  violations do not come from new guides on untouched nets. One lead not
  yet followed is that release 1.1's timing ECO swapped 14,383 masters after
  its route.
- Failing that, a delay cell on the scan link into
  ``u_output.error_average[1]`` as part of the stage, as on the new links.
- Then the timing ECO, the final stage, the sign-off of ``sdeq_eco`` and the
  clean release run.

Figures
-------

=======================================  ===========================  ==================================
Figure                                   Release 1.1 (run 36)         ECO of run 37
=======================================  ===========================  ==================================
Cells added, removed, moved              (start)                      632, 400, 0 (patch step)
Nets to route                            (start)                      930 touched; every net rerouted
Router markers                           0                            0
Setup before the timing ECO, flow        -75.02 ps                    -59.53 ps
Setup after the timing ECO, flow         +3.02 ps                     +2.9 ps (stopped on hold)
Hold after the timing ECO, flow          +0.13 ps                     -0.85 ps (stopped)
SLVT cells after the ECO                 8,333                        not written (stopped)
Stage time, 8 threads                    to GDS 7,564 s (full build)  synthesis 126 s, plan 16 s, patch
                                                                      59 s, route 3,623 s, timing ECO
                                                                      stopped after about 780 s
=======================================  ===========================  ==================================

The ECO's stage time up to its stop, about 4,600 s, is most of a full build's
7,564 s (8,615 s for this run's rebuild of release 1.1), because its
detailed route is a full one.
