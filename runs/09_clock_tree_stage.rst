Run 09: the clock tree stage, first run
=======================================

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

The stage now bounds setup repair to 1,200 iterations, about 25 minutes,
and global routing's repair to 400. The remaining slack belongs to the
RSSE's look-ahead levels, as after placement.

Not done: useful skew between the survivor and level-one groups, which the
balancer could give by a per-group target.
