Run 03: RSSE timed alone
========================

``sdeq_rsse`` synthesized alone and timed in OpenROAD at SS (0.63 V, 100 C)
with a 1,111 ps clock, 33 ps setup uncertainty and 5% derate, every flop
swapped for its scan twin, ideal clock and no wires. Repair was
``repair_design`` then ``repair_timing -setup -setup_margin 90 -repair_tns 0
-max_passes 200``, with SLVT allowed in repair only. Scripts were scratch
copies of the flow's.

First RTL (commit 1cd441f), speed script: the worst ten paths all ran from
the newest history decision into the level-2 branch metrics::

    g_level_two[3].newest[2] -> branch_metric[590..599]/D   slack -739.5 ps (before repair)

The pointer fanout and the 4:1 selects at the start of level 2 cost about
370 ps, and two carry-propagate adds followed in series.

Fix (commit e4b3784): the add-compare-select winners select the
look-ahead results at the end of their own step, so only the selected
entries are registered; level 2 forms z and all four clamped errors in
parallel from carry-save form; the ACS compares from the operands.

=========================  ============  ============  ============  ============
RTL and ABC script         First, speed  New, speed    New, Yosys    New, area
=========================  ============  ============  ============  ============
Cells synthesized          40,316        39,026        26,779        38,096
Flops                      1,739         875           875           875
Worst slack after repair   -494 ps       not repaired  -249 ps       0 ps
SLVT after repair          10.4%         not repaired  16.3%         20.6%
=========================  ============  ============  ============  ============

With the area script the worst groups after repair were level 2 +0.7 ps,
samples +2.4 ps, level 1 +3.5 ps, the loop +20.0 ps and the decisions
+38.8 ps (slack against the 90 ps repair margin is not counted here).
Adding the Kogge-Stone map made it worse (-49.6 ps), and synthesizing with
SLVT gave +77 ps but 46% SLVT in the unit. The flow takes the area script,
no adder map, LVT and RVT in synthesis, and SLVT in repair only.

Not checked in this run: wires, hold, clock tree, scan stitching.
