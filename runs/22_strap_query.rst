Run 22: extra straps placed from the SRAMs' supply pins, trial
==============================================================

The pair of run 20 stood at a fixed x, so a move of the east SRAM column
would have left it behind. It also did nothing for the west deskew SRAMs,
the worst node of run 20's trial at 2.53% on VDD: their supply pins end at
x = 31.21 um, and the nearest regular VDD strap starts at 31.56 um, just
past them.

Fix
---

``flow/scripts/pdn.tcl`` now groups the SRAMs into columns by the x extent
of their ``VDD`` pins, and for each column and rail checks whether a regular
M9 strap lies over the pins. Where none does, it adds one as near the
column's middle as the regular straps allow, with an M7 strap under it, on
the 0.08 um M9 grid. After ``pdngen`` the stage stops unless the M9 straps
built are exactly those planned. On run 19's floorplan database it made::

    pdn: VDD strap at x = 25.160 um over u_deskew_a.u_ram.u_macro, u_deskew_b.u_ram.u_macro
    pdn: VSS strap at x = 187.880 um over u_trace.u_bank2.u_macro, u_trace.u_bank3.u_macro
    pdn: VDD strap at x = 191.080 um over u_trace.u_bank2.u_macro, u_trace.u_bank3.u_macro
    pdn: 21 M9 straps as planned
    grid: VDD and VSS pass check_power_grid

The middle column (banks 0 and 1) already has both rails over its pins. The
east pair lies 0.08 um west of run 20's.

``pdngen`` dropped a strap, without a message, that was added 2.0 um or less
from a strap of another group: the first version put the deskew VDD strap
1.6 um from the regular VSS strap and the east VDD strap 1.6 um from the new
VSS one, and neither was built. Singles 2.4 and 2.8 um away were built, so
the stage keeps 2.4 um to the regular straps and adds a missing pair in one
command, whose own spacing is 1.6 um.

Trial
-----

``scripts/power/grid_trial.tcl`` on run 19's ``final.odb`` (3 threads, the
SRAMs at 3 mW, standard cells at an activity of 0.05), with copies of the
regular straps at the three new places, and ``grid_drop.py``::

    VDD: worst 1.55% at u_trace.u_bank0.u_macro (159.2680, 96.8640), standard cells 1.24%
    VSS: worst 1.94% at u_deskew_b.u_ram.u_macro (27.0760, 33.3600), standard cells 1.46%

=========================  ==========  ==========  ==========
Worst drop (trial)         Run 17      Run 20      Run 22
=========================  ==========  ==========  ==========
VSS, traceback banks 2, 3  3.93%       1.40%       under 1.94%
VDD, traceback banks 2, 3  2.86%       1.28%       under 1.55%
VDD, deskew SRAMs          2.53%       2.53%       under 1.55%
worst of the block         3.93% VSS   2.53% VDD   1.94% VSS
=========================  ==========  ==========  ==========

The trial reads about 0.1 points under sign-off on the same database
(runs/20). The copies in the trial have the same shapes as the stage's own
straps: 38 each (M7 and M9 wires, 24 V6, 6 V7 and 6 V8 arrays).

Not run here: sign-off's ``ir`` check on a layout with these straps, which
run 23 gives.
