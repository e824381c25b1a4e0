Run 26: copies of the RSSE registers that drive level 1
=======================================================

Run 25 traced the ten worst setup paths of run 19. Seven of them start at a
decision (``decision_low``) or at a sign bit of a survivor's history
(``code[2]``, ``code[5]``), whose loads are spread over all of level 1, and
the first one or two buffers that placement put behind the register took
116 to 318 ps of each path. The same registers also feed level 2 and the
add-compare-select, so one register carries both fan-outs.

Change
------

``rtl/sdeq_rsse.v`` now keeps copies for level 1: the 32 decision bits
(``low_copy`` of each state) and the 40 sign bits of the five older decisions
of each survivor (``sign_copy_q``). Each copy takes the same input, enable
and reset as its original, on a clock gate of its own, because synthesis
merges two registers with one clock and one input. Level 1 reads the copies,
and the I sum of each older tap takes its sign bits from the copy while the
Q sum keeps the history, so that each register drives half of those terms.
The function is unchanged: the bench passed every run on the new RTL
(``signoff run --only lock,design,bench``, 15 of 15 items).

Placement
---------

Both netlists were synthesized and placed by the flow through detailed
placement in a separate clone at 4 threads, with the frozen outline:

=========================  ==========  ==========
After detailed placement   Run 19 RTL  Copies
=========================  ==========  ==========
worst setup slack          -71.06 ps   -36.89 ps
total negative slack       -24.06 ns   -6.91 ns
failing endpoints          659         457
cells                      117,296     117,916
cell area                  14,632 um2  14,725 um2
SLVT share                 7.4%        7.3%
=========================  ==========  ==========

Power at the placed stage, with the bench's windows on each placed netlist
and wires estimated from placement (``scripts/power/power.mk``, TT): 43.49 mW
of standard cells with the copies against 43.36 mW, and partial load 85.1%
against 85.0%. The copies add 0.13 mW before any of the later repair that
they may spare.

The worst endpoint moved to ``u_rsse.g_level_two[2].start[16]``. The
placed-slack gate of runs/07 (-55 ps before the tree) is met on this netlist
for the first time.

Not run: a layout of the new RTL past placement; the next ``make signoff``
from an empty build folder gives it.
