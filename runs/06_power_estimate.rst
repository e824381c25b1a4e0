Run 06: power per unit and the load ratios
==========================================

``make -f scripts/power/power.mk power-estimate NETLIST=...``: a gate-level
simulation of the synthesized netlist with the unchanged bench (Verilator,
cell models written from the Liberty files by Yosys), activity dumped from a
copy of the design driven with the dut's inputs, and OpenSTA's
``report_power`` at the TT corner for three windows:

=========  ===============================================================
Window     Source
=========  ===============================================================
full       the ``workload`` run's throughput window, 4,000 cycles
idle       the ``idle`` run's gap with APB quiet, 2,460 cycles
partial    the ``partial`` run's second half, branch B disabled, 536 cycles
=========  ===============================================================

Every bench run passed on each netlist. Standard cells only; the SRAMs'
Liberty charges a fixed energy on every clock edge, so their 29.8 mW is
counted apart.

Netlist of commit adc9708 (4 taps, tap 2 at level 1, 100,729 cells):

=================  ======  =====  ==========  ======  ========
Unit               Cells   Flops  Full (mW)   Idle    Partial
=================  ======  =====  ==========  ======  ========
``u_ffe_a``        15,842    964       5.293    0.3%    106.5%
``u_ffe_b``        15,908    964       5.386    0.3%      0.3%
``u_rsse``         56,111    875      15.258    0.2%    101.7%
``u_fb_lms``        8,164    646       1.957    0.5%    101.9%
all others          6,758    787       1.107
standard cells    100,723  4,236      29.001    0.8%     83.0%
=================  ======  =====  ==========  ======  ========

Branch A is 5.5 mW (19.0%), branch B 5.7 mW (19.5%) and the shared logic S
17.8 mW (61.5%). With B disabled, B keeps 0.02 mW (kB, 0.3% of B): its
gates close fully. The specification's budget needs S at most
A/2 - (5/2)kB = 2.7 mW, so the partial-load target (60%) is missed by a
factor of 6.6 in S, and no tap count in 4 to 7 can meet it: with 7 taps
each branch grows by about 3 mW and the ratio stays near 78%.

The first netlist (5 taps, tap 2 at level 2, flat, speed script, 83,971
cells) gave idle 0.8% and partial 77.5%, with S at 51.4% (13.5 mW) and the
RSSE at 11.2 mW. Moving tap 2 to level 1 for timing (run 05) added 4 mW to
the RSSE.

What the estimate leaves out: wire capacitance (no placement), the clock
tree (ideal clocks; the tree keeps toggling in idle, so 0.8% is a lower
bound), glitches (zero-delay simulation), and repair and scan cells.

The partial-load target stays open in ``signoff/pending``. Closing it needs
an architecture change, which the specification's Power section states:
the shared trellis costs three times a branch.
