Integration notes
=================

``sdeq`` is delivered as a hard macro for the receive path of the modem. You
place one per polarization. This page lists what you need to connect it and
time it at the chip level. Ports and registers are in :doc:`interface`, and
the behaviour is in :doc:`spec`.

Clocks and resets
-----------------

===========  =========  ============  ====================================================
Pin          Edge       Clock         Notes
===========  =========  ============  ====================================================
``clk``      southwest  900 MHz       from the ADC clock divider; the tree starts at
                                      the centre of the block, fed by a trunk from the pin
``pclk``     north      200 MHz       asynchronous to ``clk``; any phase
``rst_n``    south      async         at least 4 ``clk`` cycles low
``presetn``  north      async         at least 4 ``pclk`` cycles low
===========  =========  ============  ====================================================

Both resets may be asserted and released at any time, independently. The block
synchronizes them itself, and both must be applied at power-up. Every crossing
between ``clk`` and ``pclk`` inside the block is bounded to one ``clk`` period
with ``set_max_delay -ignore_clock_latency`` and has no hold check. The reset
handshakes between the domains rely on that bound (:doc:`spec`, Resets).

The ports stop at fixed edges after a reset pin falls (:doc:`interface`,
Ports in a reset): ``tready`` and ``apb_pready`` are low from the third edge
of their clock, and ``m_axis_tvalid`` can carry a beat formed before the reset
up to the third edge. After a core reset, ``tready`` rises at most 18
``pclk`` cycles after the later of ``rst_n`` and ``presetn`` rising.

Port timing
-----------

The block's constraints assume the following at its pins, counted from the
mean clock arrival at its own port registers:

================  ===============  ===============  ==================  =========
Ports             Input delay      Output delay     Driver              Load
================  ===============  ===============  ==================  =========
``s_axis_*``      0 to 445 ps      0 to 445 ps      BUFx2_ASAP7_75t_R   5 fF
``m_axis_*``                       0 to 555 ps      BUFx2_ASAP7_75t_R   10 fF
``apb_*``         0 to 2.25 ns     0 to 2.25 ns     BUFx2_ASAP7_75t_R   5 fF
all, scan shift   0 to 4 ns        0 to 4 ns        BUFx2_ASAP7_75t_R   5 fF
================  ===============  ===============  ==================  =========

Every sample input goes straight into a flip-flop at the west edge, and every
``m_axis`` output comes straight from a flip-flop at the east edge, so you can
budget the wires between the ADC interface, the block and the demapper
against these figures.

What the block leaves of its share is the worst slack of the paths from or to
each group of ports, with these budgets, the drivers and loads above, the
derates and the clock uncertainty of the functional constraints, and the
flow's extraction (run 43, release 1.2's ECO, ``make port-figures``). Setup is read at SS and
hold at FF, where each is tightest.

=====================  =====  ==================  =================
Ports                  Bits   Setup slack, SS     Hold slack, FF
=====================  =====  ==================  =================
``s_axis_*`` in        66     +378.4 ps           +18.1 ps
``s_axis_*_tready``    2      +314.1 ps           +127.7 ps
``m_axis_*``           33     +356.9 ps           +49.8 ps
``apb_*`` in           47     +2,203.3 ps         +9.6 ps
``apb_*`` out          34     +2,523.5 ps         +45.6 ps
=====================  =====  ==================  =================

Hold at the inputs is the tightest figure. The block meets it with the full
8 ps clock uncertainty, by 9.6 ps at the APB inputs and 18.1 ps at the sample
inputs. Flat timing of a top that holds blocks can read hold a few
picoseconds worse than the block alone, so time these inputs flat, or give
their wires a few picoseconds of hold margin at the top. In shift mode every port has 4 ns of budget, and the sign-off
command's worst output path there left 5.577 ns at SS (run 43).

Power and ground
----------------

The supply pins are the ``VDD`` and ``VSS`` straps on M8 and M9. Signals
route on M2 to M7 only, so you can run your own routing over the block on M8
and M9 between the straps. The M9 straps stand every 21.6 um, VSS from
x = 7.56 um and VDD from x = 10.76 um. Three more stand over the SRAMs'
supply pins: VDD at x = 25.16 um over the deskew SRAMs, and VSS at 187.88 um
and VDD at 191.08 um over the east traceback banks. The block's budget
for static IR drop is 3% of the supply per rail, with 3 mW assumed for each
SRAM macro. If your grid adds its own drop above the block, the two add.

The M9 straps run north to south over the full height of the core and the M8
straps east to west over its full width. Join the block from above with your
own M9 straps laid over the block's M9 straps, net for net, or with vias from
your grid down to the block's M9 straps wherever they cross. The sign-off
command fed each net over its M9 straps along their whole length, so a top
that feeds the straps only at a few points adds drop of its own on the
straps' M9, which is thin. In run 43 the block used 1.99% of the supply on
VSS (at ``u_deskew_b``) and 1.61% on VDD, at the full-load workload with
3 mW for each SRAM.

Test
----

The block has full scan with 8 chains: chains 0 to 6 on ``clk`` and chain 7 on
``pclk``. In shift mode, hold ``test_mode`` and ``scan_en`` at 1 and run both
clocks at 100 MHz. ``test_mode`` also bypasses the reset synchronizers, so the
reset pins act directly. In operation, tie ``test_mode`` and ``scan_en`` to 0.

Bring-up
--------

After both resets, the block runs on the register defaults: both branches
enabled, adaptation on, step exponents 6, no deskew delay. Write the
configuration while no samples flow, and wait 64 ``clk`` cycles before the
first sample so that it applies from that sample on. Output beats start 521
accepted symbols after the first one. The decision in each beat is that of the
symbol sent one beat earlier, because the block's 4 taps keep the reference on
tap 2. Other sizes are in :doc:`spec` (Feedforward filter). ``STATUS.LOCK``
rises once the error average falls below ``LOCK.LOCK_ON``.

Views
-----

The committed Liberty files were made by run 46 on the layout of release
1.2's ECO with the leak and the rounding, which is signed off in a
development run but not yet released. The port slack, view arcs and other
figures that these notes give from run 43 come from the ECO's layout before
the leak and the rounding, and were not measured again on run 46's. Release 1.1's came from
run 36 and are in that release's commit. The LEF is byte for byte release
1.0.1's (run 32), since the pins and the straps did not move. The LEF and the
four Liberty files are committed in
``views/``, and the sign-off command's rebuilt check holds them equal to the
ones that each ``make signoff`` builds again.

You receive the block as the files below, all made from one run's final
database by ``make handoff`` into ``build/sdeq/handoff``. The target reads
what ``make gds`` and the power flow (``make -f scripts/power/power.mk
power-final``) left in the build folder and starts neither, so run both
first. It stops if a power report is older than the final netlist, since the
report then belongs to another run. ``SHA256SUMS`` lists a checksum of every
file. ``make handoff-views`` writes only the LEF and the timing views, which
need no power reports. With ``make -j2`` the two corners are written
side by side, each OpenROAD session on ``HANDOFF_THREADS`` threads (2 by
default).

======================================  ==============================================================
File                                    Contents
======================================  ==============================================================
``sdeq.gds``                            the layout as ``make gds`` streamed it, top cell ``sdeq``
``sdeq.lef``                            the abstract: outline, pins, supply straps and obstructions
``sdeq_ss.lib``, ``sdeq_ff.lib``        timing views of functional operation at SS and FF, latest arrivals
``sdeq_*_early.lib``                    the same views with the earliest clock-to-output, for min delays
``sdeq.v``                              the final netlist, without taps, fill and decaps
``sdeq_ss.spef``, ``sdeq_ff.spef``      the extracted parasitics of that netlist
``sdeq_func.sdc``, ``sdeq_shift.sdc``   the constraints of each sign-off mode, as signed off
``power/*.power.txt``                   power at full load, idle and partial load
``power/*.vcd.gz``                      the activity of each of the three windows
``power/ratios.txt``, ``units.txt``     the idle and partial-load ratios, and power by unit
======================================  ==============================================================

Abstract
~~~~~~~~

The macro is of class ``BLOCK``, 197.154 by 131.49 um, fixed in the flow's
settings. Signal pins lie on the edges, on M4 at the west and east (101 pins)
and on M5 at the north and south (103 pins). ``VDD`` and ``VSS`` are pins of
use ``POWER`` and ``GROUND`` whose shapes are the block's M8 and M9 straps
(11 VDD and 10 VSS straps on M9 and 6 on M8 for each net).

``scripts/handoff/abstract.tcl`` writes the abstract from the final database
by query, so that it protects the block by itself:

- M1 to M7 are obstructed over the whole outline, except for one pin-access
  opening at each signal pin on the pin's own layer. The layers below and
  above a pin stay obstructed over it, so a top router reaches each pin on
  its layer from outside the outline.
- An opening is the pin grown by 0.072 um on each side and by 0.048 um past
  its inner end. A router merges a layer's obstructions into one shape as
  wide as the block, and the layer's spacing table asks 0.072 um between a
  wire and so wide a shape on M4 and M5 (0.024 um between two minimum
  wires), more than the end-of-line window beside the pin (0.040 um). Past
  the inner end, the end-of-line space and keep-out (0.048 um) are enough,
  since a top wire comes from outside and ends on the pin. The script takes
  each figure from the technology by query. The first cut of release 1.0.1
  (``909b3ce``) grew the pins by the end-of-line rules alone, and OpenROAD's
  detailed router found no access point on any of its pins
  (``[ERROR DRT-0073]``, see Routing trial below).
- No metal of the block lies in an opening but the pin's own wire. The GDS
  check in ``make handoff-check`` finds none in any of the 204 openings. An
  opening grown by 0.072 um past the inner end as well took in the end of
  another net's M4 wire, 0.052 um past the pin ``s_axis_a_tdata[5]`` and one
  track over, which is why the inner end keeps 0.048 um.
- Five inputs have no wire inside the block, because the design does not
  use them: ``apb_penable`` (the slave takes each transfer at its first
  cycle with ``apb_psel``), ``apb_paddr[1:0]``, ``apb_pwdata[15]`` and
  ``apb_pwdata[31]``. Their pins are in the abstract like the others, and
  the timing views give them no arcs.
- M8 and M9 carry nothing but the straps, so they have no obstruction, and
  you can route between the straps on both layers. The script checks every
  supply shape, via and macro shape on M8 and M9 and would obstruct any
  found outside a strap, and it stops on a signal wire on M8 or M9, of which
  the block has none.
- The cut layers and the threshold-voltage layers are not written. Each cut
  layer lies between two obstructed layers or under the straps, and the
  threshold-voltage shapes lie inside the core, which keeps 3.24 um from the
  outline at the west and east and 2.16 um at the south and north.

M1 to M3, M6 and M7 have one obstruction each. On M4 and M5 the edges with
pins are cut into strips between the openings, so M4 has 104 rectangles and
M5 has 124, one for each space between two pins and one behind each
shallower opening.

Timing views
~~~~~~~~~~~~

Each corner has two views, written from the routed database with its
extracted parasitics, in mode ``func``, one corner in each session.
``sdeq_ss.lib`` and ``sdeq_ff.lib`` come from OpenSTA's
``write_timing_model`` and give the latest clock-to-output.
``write_timing_model`` cannot write the earliest one: it takes every output
arrival at its latest, whatever analysis it serves. So
``scripts/handoff/early_view.py`` writes ``sdeq_ss_early.lib`` and
``sdeq_ff_early.lib`` beside them, the same views under the library names
``sdeq_ss_early`` and ``sdeq_ff_early``, whose clock-to-output tables hold
the earliest arrival. Each table is moved by the earliest arrival less the
latest, both timed in the session that wrote the view, and keeps its load
dependence, which is that of the output's driver.

Read the view as the corner's library for max delays and the early view as
its library for min delays. In OpenSTA and OpenROAD::

    define_corners ss ff
    read_liberty -corner ss -max sdeq_ss.lib
    read_liberty -corner ss -min sdeq_ss_early.lib
    read_liberty -corner ff -max sdeq_ff.lib
    read_liberty -corner ff -min sdeq_ff_early.lib

Setup at the top then takes the latest arrival at each output, and hold the
earliest, with no margin to add. Both files hold the same input checks, and
the early view's are the ones that min analysis reads. Read as follows:

- ``clk`` and ``pclk`` are clock pins. Every arc counts from the clock edge
  at the pin and includes the block's clock tree, whose latency the pins also
  carry as ``min_clock_tree_path`` and ``max_clock_tree_path``. Time the
  views with propagated clocks: with an ideal clock, OpenSTA takes that
  latency off the clock-to-output arcs (run 19, SS, ``m_axis_tvalid`` at
  10 fF: 95.6 ps ideal against 374.2 ps propagated).
- Inputs have a setup and a hold value for each edge. Because the internal
  tree delays the capture, the hold values of the sample inputs are positive.
- Outputs have clock-to-output tables over the load on the pin (1.44 to
  92.16 fF), the latest arrival in the view and the earliest in the early
  view. The earliest comes up to 10.40 ps before the latest at FF and
  21.30 ps at SS on the data and APB outputs, and up to 32.76 ps on
  ``scan_out`` (run 43). The earliest also counts the paths to ``scan_out``,
  which the functional constraints check for setup only.
- ``rst_n`` and ``presetn`` have a recovery check against ``clk`` and
  ``pclk`` and no removal check, as the block's constraints treat them.
- ``test_mode`` and ``scan_en`` are held at 0 in this mode and have no arcs.
  ``scan_in`` has setup arcs to the first flop of each chain and no hold
  arcs, as the functional constraints bound it, and ``scan_out`` has
  clock-to-output arcs.
- The supplies are ``pg_pin`` groups, so a netlist without supply ports
  links to the views.

The views leave out the on-chip-variation derates and the clock uncertainty,
which you apply at the top. They were written without ``set_driving_cell``,
which ``write_timing_model`` would count into every arc (the clock pin's
driver too), and without ``set_load``, because a port load read together with
the SPEF was counted twice in the load tables (27 ps at 10 fF in a trial on
run 19). No port path passes through an SRAM, so the views do not rest on the
SRAMs' typical-only timing.

The figures below are the range of each view's arcs over the ports of each
group, from run 43 (release 1.2's ECO), with the outputs at the loads of the
block's own constraints. The ``scan_in`` setup arcs are left out of the
table.

===================  ===================  ===================  ===================
Ports                Arc                  SS (ps)              FF (ps)
===================  ===================  ===================  ===================
``s_axis_*`` in      setup                -108.0 to -45.6      -83.9 to -55.3
``s_axis_*`` in      hold                 82.9 to 142.2        73.1 to 107.3
``apb_*`` in         setup                -3.6 to 368.0        -11.5 to 173.5
``apb_*`` in         hold                 -77.9 to 53.4        -29.4 to 39.6
``rst_n``            recovery             -222.1               -145.2
``presetn``          recovery             -73.9                -48.6
``s_axis_*_tready``  clock-to-output      517.6 to 553.3       299.4 to 307.5
``s_axis_*_tready``  earliest             498.3 to 532.3       289.4 to 297.2
``m_axis_*``         clock-to-output      374.1 to 407.8       217.3 to 240.6
``m_axis_*``         earliest             353.8 to 394.2       207.5 to 233.8
``apb_*`` out        clock-to-output      215.1 to 290.5       121.0 to 158.2
``apb_*`` out        earliest             203.8 to 275.3       115.5 to 150.0
``scan_out``         clock-to-output      388.8 to 626.3       214.2 to 361.4
``scan_out``         earliest             377.5 to 595.7       208.7 to 344.7
``clk`` tree         latency, min to max  225.1 to 294.8       141.4 to 179.8
``pclk`` tree        latency, min to max  89.9 to 110.1        56.3 to 66.7
===================  ===================  ===================  ===================

Parasitics and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~

The platform has one set of extraction rules, so ``sdeq_ss.spef`` and
``sdeq_ff.spef`` hold the same extraction. Read the one that goes with the
corner, with ``read_spef -path`` on the block's instance in a flat run.

Each SDC file holds a sign-off mode's files in the order that
``signoff/sdeq.toml`` gives them, each under a comment line naming it. They
time the block alone. The port budgets count from the mean clock arrival at
the block's registers by ``at_mean_arrival``, which the files take from the
sign-off command's ``/opt/signoff/sdc.tcl``, and the clocks are propagated
only once you set ``::clock_tree_built`` to 1 ahead of them.

Power
~~~~~

The three reports are those of the power flow: the bench's workload, idle and
partial-load runs on the final netlist, at TT with the SS extraction, each
over its window. Each activity file is that window's VCD from the gate-level
bench, gzipped, with the block's signals under the scope
``trace_tb/shadow``. In run 36 (release 1.1) the block's standard cells
drew 42.809 mW at full load, 1.274 mW idle and 36.520 mW at partial load,
and the ratios were 3.0% (idle, limit 15%) and 85.3% (partial load, limit
60%). Release 1.2's ECO drew 42.805, 1.261 and 36.526 mW (run 43, every
power run with ``BENCH PASS``), with the same ratios. Release 1.0.1 drew
48.220, 1.958 and 40.848 mW (run 32). The partial-load ratio misses its limit and
stands as an open item of sign-off.

Checking the views
~~~~~~~~~~~~~~~~~~

``make handoff-check`` loads the LEF into OpenROAD with the platform's
technology LEF and cell LEFs, and the views into OpenROAD and OpenSTA with
the cell Liberty files, each early view as its corner's min library, and links
a top level with one instance of the block. It then requires the following:

- The LEF's signal pins and each view's ports match the netlist's ports in
  name, direction and bus bits, and each view's buses run as the netlist's.
- The LEF's ``VDD`` and ``VSS`` pins are exactly the database's M8 and M9
  straps, and no obstruction lies over them.
- On each of M1 to M7, the obstructions and the pin openings cover the whole
  outline. Every open region holds exactly one pin and leaves it the
  spacing that the layer's table asks from a shape as wide as the block
  (0.072 um on M4 and M5) on each side and past its inner end, out to the
  outline, and reaches no further than that. The layers below and above each
  pin are obstructed over it.
- The block's GDS has no metal inside an opening on the pin's layer but
  shapes that touch the pin.
- Each view's setup, hold and recovery values agree with the block's own
  figures within 0.5 ps, and its latest and earliest clock-to-output within
  3 ps. The block's figures come from the routed database and SPEF at the
  same corner, with the functional SDC without its driving cells, and without
  derates and uncertainty as in the views. The outputs are compared at the
  constraints' loads.
- OpenROAD, reading both views at each corner, times every output's latest
  and earliest arrival as OpenSTA does, within 0.01 ps.
- ``rst_n`` and ``presetn`` have recovery arcs and no other.

The clock-to-output tolerance covers the wire between the port's driver and
the pin, which the view's load table leaves out. On run 43 the largest
differences were 0.65 ps (SS) and 0.65 ps (FF) in the latest clock-to-output,
0.67 ps and 0.64 ps in the earliest, and under 0.005 ps in every check, over
232 setup, 216 hold, 2 recovery and 144 latest and 144 earliest
clock-to-output arcs at each corner. OpenROAD's 288 output arrivals at each
corner equalled OpenSTA's to 0.001 ps (``make handoff-check`` on the ECO's
build). On M1 to M7 the abstract covered
100% of the outline, with 101 openings on M4 and 103 on M5, and the GDS held
no metal in any opening but the pins' own.

``make handoff-faults`` spoils a copy of a view and requires the check to
fail on it, with the finding that names the fault:

=====================================================  ==================================================
Spoiled view                                           Finding
=====================================================  ==================================================
LEF without the pin ``s_axis_a_tvalid``                the LEF has no such port
LEF with a 1 um gap across the M3 obstruction          M3 is not wholly obstructed or opened
LEF with an obstruction beside ``s_axis_a_tvalid``     the pin has no 0.072 um beside it to the outline
LEF with an obstruction over a ``VDD`` strap           a strap lies under an obstruction
LEF without the first M4 strip at the west edge        an opening reaches more than 0.072 um past its pin
GDS with a wire one pitch beside ``s_axis_a_tvalid``   metal in the pin's opening that does not touch it
SS view, setup of ``s_axis_a_tvalid`` moved by 20 ps   setup differs from the block's
SS early view holding the latest clock-to-output       earliest arrivals differ from the block's, and
                                                       OpenROAD's arrivals from OpenSTA's
=====================================================  ==================================================

On run 36 every fault was caught. Note that OpenROAD linked the top level to the LEF without the
pin, so only the comparison with the netlist found it.

Routing trial
~~~~~~~~~~~~~

``make handoff-route`` routes a top level over the abstract with OpenROAD,
reading only ``views/sdeq.lef`` and the platform's technology and cell LEFs.
The block stands fixed in R0 in a die with a 25.92 um ring around it (248.994
by 183.33 um), every signal pin is wired to a pin on the nearest die edge,
and 16 nets run from the west edge to the east, so that they must cross the
block on M8 and M9 between the straps. The top routes on M2 to M9 and has no
supply grid of its own. Around each strap the trial keeps out signals by
the spacing that the layer's table asks beside the strap, because the global
router counts only the tracks that a strap covers. The trial fails on global
overflow, on a router marker after the last iteration, on a term that its
net's wires do not reach, on a crossing net that goes round the block, and on
a top wire inside the outline on M1 to M7 outside its own pin's opening or
under an obstruction.

On the committed abstract (run 32, 4 threads, 525 s; again on run 36's build, 554 s, with the same figures) the trial passed: no global overflow, detailed-route violations
169, 8, 3 and 0 by iteration, all 204 block pins and all 16 crossing nets
connected, 3,262 um of M8 over the block (3,160 um on the crossing nets), and
no wire inside the outline but 1.6 um on M4 and 1.8 um on M5 in the
openings. On the first cut of 1.0.1 (``909b3ce``) the detailed router stopped
at once with ``[ERROR DRT-0073] No access point for u_block/apb_paddr[0]``.

``make handoff-route-fault`` closes the opening of ``s_axis_a_tvalid`` and
requires the trial to fail and to name that pin. OpenROAD's detailed router
then wires the pin through the block's own obstruction, which it allows for
a block's pin, and the trial finds the wire under the obstruction.

The trial is a top that OpenROAD routes, not your top: other routers read
obstructions and pin access in their own way.

Estimates
---------

The SRAM macros come with one timing and power view, at the typical corner.
These figures rest on it and are estimates:

- Timing of every path into or out of an SRAM at SS and FF. The constraints
  derate the SRAMs' delays by 10% late and 10% early in place of corner views.
  No port path passes through an SRAM, so the timing views do not depend on
  this.
- The SRAMs' share of power (29.8 mW at full load in runs 30 and 36, at TT). The power
  ratios are of the standard cells alone and leave the SRAMs out.
- The static IR drop, which assumes 3 mW for each SRAM, as the specification
  does, in place of a current drawn from a model.

Open items
----------

Release 1.1 has these open items. The sign-off command's verdict and each
figure are from run 36.

- Partial-load power is 85.3% of full-load standard-cell power against
  at most 60%. The units shared by both branches run at the full symbol rate
  whichever branches are enabled, so the ratio cannot fall below about
  66% with this trellis (:doc:`spec`, Power). Budget the block's power at
  partial load as 36.6 mW of standard cells, not 60% of full load.
- Full-load standard-cell power is 42.809 mW, against the 41.0 mW that
  release 1.1 aimed at, and the block has 120,790 placed cells against an
  aim of 108,000. Budget 42.9 mW of standard cells at full load.
- Hold inside the block is thin on two scan paths of the trellis: the
  sign-off command read +1.195 ps at FF on the path into
  ``u_rsse.g_level_two[2].start[8]``, with the 8 ps clock uncertainty
  already counted. No port path is concerned.
- The platform has one set of extraction rules, so the FF SPEF is a copy of
  the SS one.
- The figures that rest on the SRAMs' typical-only model are estimates (see
  Estimates): the timing of the SRAM paths at SS and FF, with 10% derates in
  place of corner views, the SRAMs' 29.8 mW at full load, and the IR drop,
  with 3 mW assumed for each SRAM.
- Every feedforward tap leaks toward its starting value by one LSB in 64
  updates at the default step, and less often at ``MU_FF`` 7 and 8
  (:doc:`spec`, Adaptation). The converged taps of a channel therefore lie a
  little nearer their starting values than without the leak.
