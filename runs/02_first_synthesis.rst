Run 02: first synthesis at FF_TAPS 5
====================================

Yosys 0.69 with ``read_slang``, the RTL of commit 1cd441f, ``FF_TAPS`` 5, SS
LVT and RVT libraries, the Kogge-Stone adder map and ABC's
``abc_speed.script``.

Flat, the netlist had 85,279 cells and 5,564 flops (11,800 um2), against a
planned size of about 50,000 cells. ABC took 628 s of the 750 s. Run again
with the hierarchy kept, so that cells could be counted per unit:

==================  =======  =========
Unit                Cells    Area um2
==================  =======  =========
``u_rsse``          40,680   4,709
``u_ffe_a``         17,786   2,170
``u_ffe_b``         17,775   2,170
``u_fb_lms``         9,031   1,040
``u_trace``            972      94
``u_control``          755     107
all others           2,700     460
==================  =======  =========

The RSSE alone was half the block, so the shared logic S was about 1.5 times
a branch, far above the half that the partial-load budget allows
(specification, Power). Two causes were found:

* the speed script has no ``{D}``, so ``-D`` was ignored and the area
  recovery of ABC stretched every path to the length of the RSSE's level 2;
* the RSSE registered all 64 look-ahead entries, of which the next step reads
  16 (run 03).

The flow now keeps the hierarchy through ABC and maps with the area script,
which maps for delay (run 03). ``FF_TAPS`` stays at 5 until the block's count
with those settings is known.
