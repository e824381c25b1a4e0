Run 28: three attempts at the shared units' power
==================================================

Run 25 split run 19's power: the shared units (S) draw 32.4 of 49.1 mW, and
with branch B disabled they alone are 66.8% of full load, so the 60% target
cannot be reached by any change inside the branches. Three causes inside S
were tried, each on a netlist synthesized and placed by the flow through
detailed placement in a separate clone (4 threads, the frozen outline),
with the bench's full, idle and partial windows simulated on the placed
netlist and wires estimated from placement (``scripts/power/power.mk``,
TT), against a baseline made the same way from the unchanged RTL.

======================================  =========  ========  ==========  =========
Netlist                                 Full (mW)  Partial   Placed WNS  Kept
======================================  =========  ========  ==========  =========
baseline (a6ed677)                      43.363     85.0%     -71.06 ps
1. placement keeps no repair buffers    40.623     83.5%     -122.49 ps  no
2. RSSE copies for level 1 (runs/26)    43.492     85.1%     -36.89 ps   yes
3. feedback coefficients gated on a     43.053     85.0%     -52.85 ps   no
   zero step
======================================  =========  ========  ==========  =========

1. The placer's timing-driven repair kept about 19,600 buffers in run 19,
   8.9 mW at full load (runs/25). With ``-keep_resize_below_overflow 0`` the
   placer only weights nets, and the netlist drew 2.74 mW (6.3%) less, 56,670
   cells in the RSSE against 72,036, but placed at -122.5 ps. It costs
   setup, so it was not kept.
2. The copies of run 26 add 72 registers and 0.13 mW, and halve the placed
   slack. Kept for timing.
3. ``rtl/sdeq_fb_lms.v`` with each coefficient's I and Q part on a gate of
   its own, written only when its step is not zero. The bench passed and it
   saved 0.31 mW, but the new gate-enable path met by only 16.5 ps with ideal
   clocks and would miss by about 75 ps at run 19's clock arrivals, so it was
   not kept. A narrower version that gates only the feedback multiples, loaded
   in the step after a non-zero step is noted, saved 0.26 mW in ``u_fb_lms``
   (9.7%), met its new path by 92.1 ps and passed the bench, coverage and
   mutant checks; it placed at -65.1 ps and is kept in
   ``runs/28_multiples_gating.patch``, which is not in the RTL: the release
   run was started on the RTL without it, and it waits for the next layout.

None of the three moves the ratio by more than 1.5 points. What limits it is
the function itself: the trellis's level-1 arithmetic alone is 12.7 mW, more
than either branch, and the specification's Power section gives the bound
that the shared logic must meet (S at most A/2 minus 2.5 kB, about 3.6 mW in
run 23). The ratio stays in ``signoff/pending`` with run 23's 84.8%.

Not run: attempt 3 with the copies, and any attempt through routing; the
power of the tap-2 term at level 1 (about 4 mW in runs/05 and runs/06) was
not tried, since removing it changes the function.
