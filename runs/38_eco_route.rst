Run 38: the ECO's route of the touched nets alone, and the count's clock gate
==============================================================================

This run followed run 37 in the development checkout (not a clean clone), at
8 threads, on run 37's build of release 1.1 (run 36's content sums). It
decided how the ECO routes its nets and where the count's clock gate hangs.
Its figures come from the stage logs of that build; the build folder was lost
with the machine after the run, and the release run (runs/39) made the
figures that the release states.

Routing in the patched database, with a retry
---------------------------------------------

The first trial routed the touched nets in the patched database around the
released wires, and on DRT-1231 was to destroy the wires of the nets of the
reported pins and start again. The first attempt repeated run 37 exactly:
2,866 violations after the first pass, 1,013 after the first optimization
pass, and DRT-1231 on ``u_rsse.candidate[73]/D`` about 43 minutes in.

The cause, read from the database: the released wire of net ``_43778_``
meets the D pin's M2 shape at x 136,800 to 136,809 dbu, while the access
point that pin access now gives the pin is at x 136,917 (the pin's M2 shape
spans 136,796 to 136,948). x 136,800 lies on a GCell line (570 dbu), so a
worker whose box held the wire's end but not the access point could not rip
the net up. ``pin_access`` reports no pin without a preferred access point,
and a conservative test of each released wire's contact against its pin's
access point flagged 42,918 nets, too many to release in advance. A full-die
``drt::check_drc`` to find such pins was stopped by the memory limit at
47 GB. The second attempt, with ``_43778_`` released, was stopped in its
first pass for memory. The retry was given up, and its scripts were not kept.

Held wires, in a scratch design
-------------------------------

The way that ``signoff help closing`` gives for holding other wires in an
ECO route: ``eco/scripts/hold.py`` writes the patched design as a DEF in which
every net that kept its wires is special, with its wires as special wires of
the same shapes; ``eco/scripts/route.tcl`` routes the open nets in a scratch
session; ``eco/scripts/splice.py`` copies their wires into the patched
database.

=======================  ============  ==========  ==========  ========================================
Trial                    Nets held     Nets        Released     Result
                                       routed      over cells
=======================  ============  ==========  ==========  ========================================
1: touched nets only     (not kept)    1,007       0            about 45 markers left, 43 of them M2
                                                                shorts between released wires and the
                                                                new cells' pins; stopped
2: released wires over   119,541       1,899       892          0 markers, route 1,006 s; again with
   added cells routed                                           the same inputs 1,061 s; antennas 0
   again
=======================  ============  ==========  ==========  ========================================

In trial 1 the router could not move a held wire that crossed a new cell's M1
or M2 pins, so trial 2 releases every net with an M1 or M2 wire, or a via down
to them, within 36 dbu of an added cell. The other steps of trial 2 took
24 s (hold), 5 s (splice) and 59 s (check). This is the route of the stage
as committed.

First timing ECO: hold on a branch of clock gates
-------------------------------------------------

On trial 2's database the release's timing ECO took 890 s. It started from
-81.42 ps of setup (TNS -237.76 ps) and -0.93 ps of hold, in the flow's
extraction. The first setup round swapped 237 cells and reached +3.5 ps; the
recovery took 1,290 SLVT cells back to LVT and ended at +3.23 ps. Hold stayed
at -0.93 ps, at ``u_output.error_average[1]/SI``; the hold fix undid 4 slower
twins (worst setup -1.98 ps with them) and the stage stopped, as it should.

The count's clock gate had been put on ``clkdly_38_net36638``, the nearest
leaf of ``clk`` with a sink in the output unit. That net feeds only clock
gates, among them the averaging register's gate ``u_output.u_average_gate``:
it is a branch whose delay the tree balanced for those gates, and one more
gate on it made their clocks later, so the scan link into
``u_output.error_average[1]`` (a release link, run 37's miss too) lost hold.

Patch 2
-------

``patch.tcl`` now hangs the new clock gate on the nearest leaf of ``clk``
whose sinks include registers of the output unit, and takes its test enable
from the nearest release clock gate of the output unit, searched over all
instances (the gate's new leaf had no gate beside it). The gate went on
``clknet_2_2_0_clk_regs``, and the count's chain on the new leaf sits in front
of ``u_control.mismatch``, with 2 delay cells. The frozen check stopped the
stage, since ``u_control.mismatch`` now changes scan input and
``u_output.m_axis_tvalid`` no longer does; ``frozen_except.py`` had dropped
changed registers outside the units it groups, and now lists them. The list,
rewritten by ``make eco-frozen-list``, has 63 changed registers and 400
removed cells.

On patch 2 the hold step held 119,543 nets and routed 1,897 (890 released
over added cells) in 29 s; the scratch route took 1,168 s beside another
build and ended with 0 markers; splice took 7 s and the check 58 s. Its timing
ECO was stopped by the end of the session before it finished, so patch 2's
timing result comes from the release run (runs/39).
