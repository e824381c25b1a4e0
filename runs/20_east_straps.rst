Run 20: one more strap pair over the east SRAM column, trial
============================================================

Sign-off read a static drop of 4.05% on VSS and 2.94% on VDD in run 17, both
at the traceback banks 2 and 3 in the east column, whose supply pins end at
x = 189.5 um. The M9 straps (the block's supply pins) stand every 21.6 um, and
the last pair is at x = 180.36 um (VSS) and 183.56 um (VDD), so each of those
SRAMs' 3 mW reaches its pins over 6 to 9 um of M6 from the nearest M7 strap.

Fix
---

``flow/scripts/pdn.tcl`` now adds one pair of M9 straps, with the M7 straps
under them, at x = 187.96 um (VSS) and 191.16 um (VDD), 95 M9 tracks east of
the last regular pair. The pdn stage, run on run 17's floorplan database, made
exactly that pair (36 more vias on each rail) and passed ``check_supplies``
and ``check_power_grid``.

Trial
-----

``scripts/power/grid_trial.tcl`` on run 17's ``final.odb``, 3 threads: the
SRAMs at 3 mW each, standard cells at a uniform activity of 0.05 at SS
(17.3 mW), the M9 straps as sources. ``COPY`` adds a copy of the last pair's
M7 and M9 straps, with their V6 to V8 vias, at the new positions, which is the
shape that the new script gives. Regenerating the whole grid on a routed or
placed database did not reproduce the flow's grid (24% of drop where the
database read 3.9%), so the trial copies shapes instead.
``scripts/power/grid_drop.py`` read the voltage files::

    base: VDD: worst 2.86% at u_trace.u_bank2.u_macro (189.5080, 96.8640), standard cells 1.60%
    base: VSS: worst 3.93% at u_trace.u_bank2.u_macro (189.5080, 96.4800), standard cells 1.81%
    copy: VDD: worst 2.53% at u_deskew_b.u_ram.u_macro (27.0760, 33.3600), standard cells 1.28%
    copy: VSS: worst 1.94% at u_deskew_b.u_ram.u_macro (27.0760, 33.3600), standard cells 1.46%

=========================  ==========  ==========
Worst drop (trial)         Run 17      With pair
=========================  ==========  ==========
VSS, traceback banks 2, 3  3.93%       1.40%
VDD, traceback banks 2, 3  2.86%       1.28%
VDD, deskew SRAMs (west)   2.53%       2.53%
=========================  ==========  ==========

The trial's base figures lie 0.1 points under sign-off's on the same database
(4.05% and 2.94%). The worst node is now a west deskew SRAM at 2.53% on VDD,
which the change does not touch.

Global route, trial on run 17's clock tree database with the same copy, 3
threads, the flow's global-route settings, no repair::

    base: M7  451095  59201  13.12%  0 / 0 / 0    Total wirelength: 678256 um   worst slack max -110.44
    copy: M7  448467  59208  13.20%  0 / 0 / 0    Total wirelength: 678230 um   worst slack max -110.46

The pair takes 0.6% of M7's capacity, with no overflow either way.

Not run: the new grid has not yet been through a layout, nor has sign-off
read it. ``sdeq:ir`` stays in ``signoff/pending`` until it does.
