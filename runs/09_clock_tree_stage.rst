Run 09: the clock tree stage
============================

``make cts`` on the placed database of run 07 (rebuilt from a clean build
folder at commit 0b6bb6c, with the same worst slack after detailed placement,
-71.055 ps), 8 threads.

The tree
--------

Gate copies, the tree, the SRAM clock buffers and the group balancing took
nine minutes. The balancer's lines::

    clone: u_rsse.u_survivor_gate.u_icg drives 371 registers, now 12 gates
    cts: u_trace.u_bank3.u_macro clocked by sram_clkbuf_5 from delaynet_5_clk, 11.2 um away
    cts: removing 22 delay buffers of the tree builder
    groups: clk arrival from 201.4 to 340.9 ps, spread 139.6 ps
    groups: pclk arrival from 132.8 to 196.4 ps, spread 63.7 ps
    balance: clk pass 0, 167 groups, target 318.2 ps, 41 early
    balance: clk pass 2, 167 groups, target 318.2 ps, 0 early
    balance: pclk pass 0, 43 groups, target 190.8 ps, 35 early
    balance: 280 delay buffers inserted

With the wires unextracted (``make clock-figures`` on ``7_cts_tree.odb``
with no SPEF, so the figures are low), the registers and SRAM clock pins of
``clk`` arrived between 174.5 and 223.9 ps (skew 49.4 ps) and those of
``pclk`` between 134.2 and 141.6 ps. The extracted figures come from the
final database.

On a netlist written from the same database, ``make scan-shift`` traced
and shifted all eight chains (576 to 580 flops on ``clk``, 193 on ``pclk``)
with no mismatch, through the gate copies and the delay buffers, and
``make reset-sim`` passed::

    scan: shift PASS
    reset: PASS (90 clk and 20 pclk cycles after release)

Setup repair
------------

Before repair, with placement parasitics::

    worst slack max -126.61
    worst slack min -36.74
    tns max -46813.35

The worst path launches from a register behind a copy of the survivor gate
(clock at 340.8 ps, late) and is captured behind a copy of the level-one
gate (268.9 ps, early, after the 5% derate), so about 40 ps of the 55 ps
lost against placement is skew between those two groups and the rest is
derate on the clock paths.

``repair_timing -setup -repair_tns 0`` then worked on the worst endpoint
alone and did not stop. It took 899 failing endpoints from -126.6 to
-58.2 ps in 2,910 iterations and 63 minutes, still gaining about half a
picosecond a minute, and the run was stopped there::

    1530* | 0 | 1147 | 134 | 1 | 266 | +0.1% | -71.921 | -34807.4 | -36712.8 | 899 | u_rsse.branch_metric\[59\]/D
    2910* | 0 | 2212 | 261 | 5 | 467 | +0.2% | -58.240 | -28585.1 | -25989.4 | 899 | u_rsse.branch_metric\[103\]/D

The stage now bounds setup repair to 1,200 iterations, and global
routing's to 400. The remaining slack belongs to the RSSE's look-ahead
levels, as after placement.

Second run, bounded
-------------------

The same tree (every balancer line repeated), then setup and hold repair::

    final |    0 | 4960 |  110 |    1 |  221 | +0.1% | -77.144 | -31367.0 | -32309.4 | 865 | u_rsse.g_level_two\[1\].start\[12\]/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 1312 endpoints with hold violations.
    final |    0 | 1706 |    0 | +0.8% | 10.002 | 0.000 | u_control.cfg_delay_a[4]/SI
    [INFO RSZ-0032] Inserted 1706 hold buffers.
    Design area 15053 um^2 62% utilization.

Hold repair held a worst slack of -10.3 ps (its 10 ps margin less 0.3 ps)
on ``u_rsse.g_level_one[3].g_tap[3].code[4]/SI`` for about 700 iterations,
adding a buffer in most, before it met the margin everywhere. The stage took
2,935 s.

=========================  ==================  ==================
Figure (SS, placement      Before repair       After repair
parasitics)                (clock pins before
                           balancing)
=========================  ==================  ==================
Setup WNS                  -126.6 ps           -77.4 ps
Setup TNS                  -46.8 ns            -31.8 ns
Hold WNS (both corners)    -36.7 ps            +7.8 ps
Clock pins, ``clk``        201.4 to 340.9 ps   306.3 to 341.1 ps
Clock pins, ``pclk``       132.8 to 196.4 ps   190.9 to 200.6 ps
Area                       not recorded        15,053 um2, 62%
=========================  ==================  ==================

Not done: useful skew between the survivor and level-one groups, which the
balancer could give by a per-group target.
