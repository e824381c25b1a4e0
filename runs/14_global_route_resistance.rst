Run 14: global route by resistance
==================================

``make global_route`` at commit c087a14, on the clock tree database of
run 09, 8 threads: the flow's stage with ``-resistance_aware`` (run 13) and
``pin_access`` as before. The route had no overflow, and moved wire from M2
to M4 onto M6 and M7::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              652334        253832           38.91%             0 /  0 /  0
    M3              840298        261451           31.11%             0 /  0 /  0
    M4              647759        140596           21.70%             0 /  0 /  0
    M5              636415         44215            6.95%             0 /  0 /  0
    M6              423114        144558           34.17%             0 /  0 /  0
    M7              451095         59201           13.12%             0 /  0 /  0
    Total          3651015        903853           24.76%             0 /  0 /  0

Repair then ended::

    final | 0 | 3867 | 64 | 3 | 78 | +0.0% | -81.485 | -36565.1 | -43689.8 | 1103 | u_rsse.g_level_two\[3\].start\[7\]/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 104 hold buffers.
    Design area 15070 um2 62% utilization.

=====================  ===========  ===========  ===========
Figure (SS, routed     Run 11,      Run 14,      Run 14,
estimate)              after        before       after
                       repair       repair       repair
=====================  ===========  ===========  ===========
Setup WNS              -127.2 ps    -110.4 ps    -82.6 ps
Setup TNS              -67.7 ns     -57.3 ns     -43.6 ns
Hold WNS               +9.3 ps      -5.0 ps      +5.5 ps
Overflow               0            0            0
Cells                  120,719                   120,621
=====================  ===========  ===========  ===========

The stage took 2,230 s. The routed estimate is now 5 ps worse than the
placement estimate after the tree (-77.4 ps), against 50 ps in run 11. The
remaining miss is the RSSE's, as before. Detailed routing of this database
has not been run.
