Run 11: global and detailed routing, first run
==============================================

``make global_route`` and ``make route`` on the clock tree database of
run 09, 8 threads.

Global routing
--------------

With every layer from M2 to M7 kept back by 0.25, the route had no overflow
on any layer, before or after repair::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              652334        302561           46.38%             0 /  0 /  0
    M3              840298        312861           37.23%             0 /  0 /  0
    M4              647759        174604           26.96%             0 /  0 /  0
    M5              636415         51590            8.11%             0 /  0 /  0
    M6              423114         62138           14.69%             0 /  0 /  0
    M7              451095          1893            0.42%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 679946 um

Setup read 80 ps worse on the routed estimate than on placement parasitics
(-157.0 ps against -77.4 ps). Most of the wire is on M2 to M4, whose
resistance is highest, while M5 to M7 stand nearly empty. Bounded setup
repair took the worst slack to -103.2 ps at its 400th iteration, where a
gate copy made it -131.7 ps, and the bound then ended the repair::

        0* | 0 |   0 |  0 | 0 |  0 | +0.0% | -156.974 | -58030.3 | -87456.5 | 1173 | u_rsse.g_state\[0\].metric_q\[7\]/D
      400* | 0 | 276 | 63 | 2 | 81 | +0.0% | -103.167 | -51635.0 | -75469.8 | 1173 | u_rsse.branch_metric\[44\]/D
      400* | 0 | 276 | 63 | 3 | 81 | +0.0% | -131.748 | -51652.0 | -76628.1 | 1173 | u_rsse.branch_metric\[44\]/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 202 hold buffers.

=======================  ===================  ===================
Figure (SS, routed       Before repair        After repair
estimate)
=======================  ===================  ===================
Setup WNS                -157.0 ps            -127.2 ps
Setup TNS                -88.7 ns             -67.7 ns
Hold WNS                 -12.5 ps             +9.3 ps
Overflow                 0                    0
Area                     15,053 um2           15,077 um2, 62%
=======================  ===================  ===================

The worst path after repair runs from a trellis decision register to a
level-two start register. About 260 ps of it is repair buffers on the
decision's fanout, and its clock is 54 ps later at launch than at capture
(late and early arrivals with the 5% derate)::

    335.62  335.62   clock network delay (propagated)
     70.53  406.16 v u_rsse.decision_low[10]/QN (SDFHx1_ASAP7_75t_L)
     42.55  448.71 v place34955/Y (BUFx6f_ASAP7_75t_R)
     54.92  503.62 v place34951/Y (BUFx6f_ASAP7_75t_R)
     73.59  577.21 ^ clone38280/Y (NOR2x1_ASAP7_75t_R)
     35.97  613.18 ^ place32182/Y (BUFx6f_ASAP7_75t_SL)
     ...
    281.53 1392.53   clock network delay (propagated)
           -127.19   slack (VIOLATED)

Copies of the decision registers near their loads, or a later clock on the
level-two registers, would take most of that, and are the next changes to
try.

The stage took 1,900 s, of which ``pin_access`` took about 13 minutes.
Detailed routing does its own pin access again.

Detailed routing
----------------

The first start stopped at once, because the router no longer takes layer
options of its own::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The layers already come from ``set_routing_layers`` in every stage, so the
options were dropped. The second start did its own pin access (12 minutes,
1 h 33 min of CPU) and routed::

    Completing 100% with 13154 violations.
    [INFO DRT-0199]   Number of violations = 18144.
    [INFO DRT-0267] cpu time = 04:36:48, elapsed time = 00:37:10, memory = 26111.08 (MB), peak = 27970.65 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 30% with 13674 violations.

The first iteration would have taken about 45 minutes more, and the route
would not have ended within the working session, so it was stopped there,
once the global route had been changed (run 13) and this route could no
longer give the flow's result. No routed database exists yet. The peak of
28 GB leaves room for only one detailed route at a time on this machine.

What this run leaves open: the layer assignment that keeps long nets on M2
to M4, and a setup repair that stops at its best state rather than at a
fixed count.
