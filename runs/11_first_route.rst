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

The stage took 1,900 s, of which ``pin_access`` took about 13 minutes.
Detailed routing does its own pin access again.

Detailed routing
----------------

The first start stopped at once, because the router no longer takes layer
options of its own::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The layers already come from ``set_routing_layers`` in every stage, so the
options were dropped.

What this run leaves open: the layer assignment that keeps long nets on M2
to M4, and a setup repair that stops at its best state rather than at a
fixed count.
