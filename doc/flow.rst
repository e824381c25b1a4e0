sdeq implementation flow
========================

``sdeq`` is implemented flat on ASAP7 by Yosys and OpenROAD scripts of its
own, driven by make from the repository's root. The platform's views are
read where they lie in ``$FLOW_HOME/platforms/asap7``; nothing of the kit is
copied into the repository. Each stage reads the checkpoint of the one before
and writes its own under ``build/sdeq``.

Running the flow
----------------

``make gds`` runs every stage through the GDS, and ``make signoff`` runs
sign-off and the project's own checks on it. Every OpenROAD
run uses the thread count in ``THREADS`` (8 by default), and the filter length
comes from ``FF_TAPS`` (4 by default)::

    make place THREADS=4 FF_TAPS=6

============  ======================  ============================  =====================
Target        Script                  Checkpoint                    Work
============  ======================  ============================  =====================
synth         ``synth.tcl``           ``1_synth.v``                 Yosys, reports/synth_stat.txt
floorplan     ``floorplan.tcl``       ``2_floorplan.odb``           outline, macros, taps, pins
pdn           ``pdn.tcl``             ``3_pdn.odb``                 power grid
scan          ``scan_swap.tcl``       ``4_scan.odb``                scan flops
global_place  ``global_place.tcl``    ``5_global_place.odb``        placement, chains, repair_design
place         ``detail_place.tcl``    ``6_placed.odb``              legalization, repair_timing
cts           ``cts.tcl``             ``7_cts.odb``                 clock tree, setup and hold repair
global_route  ``global_route.tcl``    ``8_global_route.odb``        global route, repair on its wires
route         ``detail_route.tcl``    ``9_route.odb``               detailed route
eco           ``eco.tcl``             ``9_1_eco.odb``               SLVT swaps on failing paths
final         ``final.tcl``           ``final.odb``, ``.v``,        fill, netlist, DEF, extraction
                                      ``.def``, ``.spef``
gds           KLayout                 ``final.gds``                 stream with the platform's layer map
============  ======================  ============================  =====================

The scripts are in ``flow/scripts`` and the settings in ``flow/config.mk``.
Logs go to ``build/sdeq/logs`` and reports to ``build/sdeq/reports``. A stage
is run again when the content of what it reads changes: its input checkpoint,
its scripts, the constraints, the views and its settings. Each stage keeps a
hash of these in ``build/sdeq/stamps``, so touching a file does nothing, while
a changed setting on the make command line does. ``make print-NAME`` shows a
setting.

The RTL files are those that ``files`` in ``design.json`` names, in that
order; a pattern there is expanded in sorted order.

Constraints
-----------

Sign-off reads two modes, each from its own folder. ``constraints/func`` holds
functional operation and ``constraints/shift`` scan shift at 100 MHz. Within
a mode the files follow the clocks and interfaces: clocks and derates, case
analysis, drivers and loads, then the port budgets of each interface, the
asynchronous resets and the crossings between ``clk`` and ``pclk``. Times are
in ps and loads in fF. In functional operation the scan ports have no budget,
so they are bounded by ``set_max_delay`` like the resets.

The flow reads ``flow/flow.sdc``, which takes the functional files without
their case analysis and without the scan ports' functional bounds.
``scan_en`` and ``test_mode`` stay free, so the paths into scan inputs and
through the reset bypass are timed and repaired with the functional ones. The
scan and test pins take scan shift's budget there, 4 ns of input or output
delay within a 10 ns bound, and keep their hold checks, so that the first and
last flop of every chain get hold repair.

``scan_en`` and ``test_mode`` have a minimum input delay of 3 ns rather than
0. The tester changes them only between patterns, at the same 4 ns after the
shift clock's edge as ``scan_in``, and both sign-off modes hold them constant,
so 1 ns is left for the tester's skew and the top's wiring. With 0 ps, hold
repair put buffers at the head of the ``scan_en`` tree. ``scan_in`` keeps its
0 ps, since sign-off's shift mode times the first flop of each chain for hold.
The ``scan_en`` net itself, with about 4,400 loads, is buffered by the slew
repair of global placement, which strings its buffers along the net: run 32
had 385 of them, at most 36 in series, and they do not switch in either mode.

The floorplan stage and both placement stages stop on a name in the
constraints that matches nothing, on an unconstrained endpoint, on an
unclocked register, on a loop, and on an output without an output delay.
Only ``rst_n`` and ``presetn`` may lack an input delay, since their
``set_max_delay`` bounds them.

Floorplan
---------

The core is sized from the synthesized netlist. Each flop that will become a
scan flop is counted at the area of its scan twin, and the macros at theirs:

    core area = (cell area after the scan swap + macro area) / 0.54

The core is 3:2, so its width is the square root of 1.5 times that area, and
its height is two thirds of the width. The width is rounded to the site
(0.054 um) and the height to the row (0.27 um). The die adds 2.16 um at the
top and bottom and 3.24 um at the sides, which keeps the die 3:2 as well.

Macros are found by their master and instance names and placed with pins
facing west (R0). Their corners snap to a grid of 0.432 um across and 2.16 um
up, which the sites, the rows and the M4 and M5 tracks all divide.

=========================  =============================================================
Macro                      Place
=========================  =============================================================
deskew A (64x64)           20 um in from the core's west edge, centred at 3/4 of the height
deskew B (64x64)           20 um in from the west edge, centred at 1/4 of the height
traceback banks 0 and 1    west column, centred at 3/4 and 1/4 of the height
traceback banks 2 and 3    east column, flush with the core's east edge
=========================  =============================================================

The two bank columns stand 21.6 um apart, and the west one must lie in the
east third of the core, or the stage stops. The rows around every macro are
cut with a halo of 2.16 um, and a placement blockage 10.8 um wide covers the
channel in front of every pin edge. The rows under the blockage are kept.
The placement stages make the blockage hard while they place or legalize
logic, which keeps the channel free for the pins' routes and for the hold
buffers that the SRAM inputs will need, and soft otherwise, so that the taps
in those rows check as legal and later buffers can use the rows.

Tap cells are placed every 25 um, as the platform does.

Pins are placed by their names:

=====================================================  ================================
Ports                                                  Edge
=====================================================  ================================
``clk``, with ``rst_n`` beside it                      south, at the southwest corner
``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``  south
``s_axis_a_*``                                         west, upper half
``s_axis_b_*``                                         west, lower half
``m_axis_*``                                           east
``apb_*``, ``pclk``, ``presetn``                       north
=====================================================  ================================

A port that matches none of these stops the stage.

Power grid
----------

=======  ======  ==========  ========  ========================================
Layer    Dir     Width (um)  Pitch     Use
=======  ======  ==========  ========  ========================================
M1, M2   across  0.018       0.54      rails on the rows
M5       up      0.12        5.4       straps; 2.16 over the SRAMs
M6       across  0.288       5.4       straps
M7       up      0.544       21.6      joins M6 to M8, under the M9 straps
M8       across  1.6         21.6      block supply pins
M9       up      1.6         21.6      block supply pins
=======  ======  ==========  ========  ========================================

The SRAMs' supplies are M4 stripes, which the denser M5 straps over each macro
cross. Vias from M6 upward use a cut pitch of 0.078 um and those from M8 to
M9 one of 0.114 um, since the default arrays break the deck's cut spacing. The
stage stops if any supply pin is left open or ``check_power_grid`` fails for
VDD or VSS.

Each SRAM column must have an M9 strap of each rail over its supply pins.
The stage groups the SRAMs by the x extent of their ``VDD`` pins and adds,
for each rail that the regular pitch misses, one M9 strap with an M7 strap
under it, as near the column's middle as the regular straps allow. With the
frozen floorplan this adds VDD at x = 25.16 um over the deskew SRAMs, and VSS
at 187.88 um and VDD at 191.08 um over the east traceback banks. ``pdngen``
drops a strap added within 2.0 um of another group's without a message, so
the stage keeps 2.4 um and stops unless the straps built are those planned.
In a trial on run 19's database the worst drop fell from 3.93% to 1.94%
(runs/20, runs/22).

Scan
----

``scan_replace`` fails on ASAP7, so every ``DFFHQN`` and ``DFFLQN`` flop is
rebuilt as its ``SDFH`` or ``SDFL`` twin in the database, with ``SE`` on
``scan_en``. The twins keep QN equal to the inverse of D while ``scan_en`` is
low, so no polarity changes. The first two stages of both reset synchronizers
stay plain flops. A flop without a twin stops the stage.

The chains are stitched once global placement has placed the flops. The
``clk`` flops are shared evenly among chains 0 to 6, and chain 7 holds the
``pclk`` flops. The flops of a clock are cut into vertical stripes, one a
chain, and each stripe is walked as a serpentine. A synchronizer's second stage always follows its first, so no
chain ends on a first stage. Each chain runs from ``scan_in[i]`` through each
flop's QN to the next SI, and its last flop drives ``scan_out[i]`` through
the buffer that the RTL's tie-off left there. The chains invert at every flop.
``build/sdeq/reports/scan_chains.txt`` lists them.

Placement
---------

Global placement is timing driven. Its target density is the cells' share of
the free rows, the channels excluded, plus 0.10. The timing-driven passes
keep the buffers that their repair puts in, about 19,000 ``place*`` buffers,
mostly one on a short trellis net of two to four loads, which drew 8.3 mW of
run 32's 48.2 mW (runs/33). Without them the block had about 16,000 cells
fewer but routed 98 ps worse, and the ECO's SLVT swaps did not win that back
(runs/34). Ports are then buffered and
``repair_design`` fixes slew, capacitance and fanout. SLVT cells are kept out
until detailed placement, where ``repair_timing`` may use them on critical
paths. The stage stops if their share of the cells exceeds 35%.

Clock tree
----------

The SRAMs' clock pins are taken off ``clk`` while the tree is built, because
the tree builder would give them a macro tree of their own, clocked well ahead
of the registers. A clock gate with more than 40 registers is first copied:
its registers are cut into clusters by place, and each further cluster gets a
copy of the gate at its centre, on the same clock, enable and scan enable.
The largest gate, the trellis survivors' with 371 registers, otherwise got a
subtree four buffers deep, over 100 ps later than the others.

The tree is then built from the ``clk`` pin at the southwest corner with SLVT
buffers. Its root nets, the trunk from the pin to the centre, take the
builder's non-default rule of double spacing. The trunk is built of buffers
up to ``BUFx16f``, and every leaf of a ``BUFx4f``, with at most 20 registers
within 30 um. Such a cluster loads it with about 20 fF (0.46 fF a clock pin,
0.17 fF/um on M5), against its limit of 184 fF, and a ``BUFx4f`` takes a
quarter of a ``BUFx16f``'s internal energy and input capacitance. The builder
puts its root buffer at every level of each gated net's tree, so every
buffer behind a clock gate is then given the leaf buffer; in run 32 these
were 633 ``BUFx16f``. The builder's dummy loads, which balanced its own
estimate, are left out, since the group delays below balance the timed
arrivals. The builder's own latency
balancing puts chains of delay buffers in front of whole subtrees, sized from
its estimate of each gated subtree, which left 300 ps of skew on this block.
Those chains are removed, and every register and SRAM clock pin is put in the
group of the cell that roots it: a clock gate, an SRAM clock buffer, or, for
an ungated register, its leaf buffer. Each group's mean arrival is timed, and
delay buffers go in front of every group that is more than 12 ps earlier than
the median clock gate group: as many as the shortfall takes at 20 ps a buffer
in the first pass, one more in each later pass. The target is fixed in the
first pass, since a target that follows the latest group rose with each pass
(377 to 394 ps in an earlier trial). Each SRAM gets a clock buffer of its own, fed
from the nearest net of the tree above the clock gates, so that it is clocked
with the registers and is balanced like them.

The constraints are then read again with propagated clocks, so that the port
budgets, which are taken at the mean arrival of the registers' clock, follow
the tree. Setup is repaired from the worst endpoint, and hold at both corners
with a margin of 10 ps.

Routing and GDS
---------------

Global routing keeps back a quarter of each layer from M2 to M7, as the
platform does, and routes by resistance as well as congestion, which moves
long wires onto M6 and M7 and took 28 ps off the worst routed slack. The stage
repairs slew, setup and hold again on the routed
estimate before routing the changed nets once more. Both repairs are bounded
there (400 setup and 800 hold iterations), as setup repair is after the tree
(1,200), because its last iterations gained about half a picosecond a minute.
Both setup loops run with clock reconvergence pessimism removal turned off,
which took most of each iteration's time, and turn it on again at once. They
then see each path up to about 20 ps worse but make the same moves, and on
run 19's tree the 1,200 iterations took 215 s in place of 45 minutes
(runs/24).
The detailed router runs on M2 to M7 and stops after 30 iterations, so that a
route that does not converge still leaves a database whose markers can be
read. In run 16 it reached no violation in seven iterations, in 2 h 34 min at
8 threads with a peak of 31 GB.

The ECO stage works on the routed database with the parasitics that OpenRCX
extracts from its wires. ``eco.tcl`` gives every LVT or RVT cell on a setup
path with less than 3 ps of slack (``ECO_SETUP_MARGIN``) its SLVT twin, round
by round (up to 30), reading the SPEF again
after each round, because a swap drops the parasitics of the nets on the
cell's pins and the session would otherwise time them as ideal wires. The
driver of each net over the slew limit takes its SLVT twin too. The three
flavours of an ASAP7 cell have the same size and pin shapes, which the
script checks before each swap, so no cell moves and no wire changes. Swapping
stops at 33% SLVT, below the specification's 35%. Extraction drops the router's patches
from the session's copy of the database, so ``eco.tcl`` writes only the list
of swaps (``9_1_eco.swaps``), and ``eco_apply.tcl`` makes them on
``9_route.odb`` in a session that never extracts (``9_1_eco.odb``).

Before the hold steps, the same session takes SLVT back where it is not
needed. Every SLVT data cell whose output has at least 60 ps of setup slack
takes its LVT twin, then every one with 30 ps, then 15 ps
(``ECO_RECOVER_SLACKS``). After each pass, the pass's swaps on a path that is
then within the 3 ps setup margin, or on a net of such a path as a side load
whose input capacitance changed, are undone and keep SLVT. Clock tree cells,
clock gates and the drivers of nets over the slew limit are left alone. A
slower data cell only adds hold slack, and the hold steps that follow see the
result. A smaller size would change the cell's footprint, and so the routing,
which this stage never touches. The first pass takes the cells with the most
slack, so that a long path whose cells all have some slack does not lose it
all in one pass. On run 32's routed database the step took 13,050 cells back
to LVT, and SLVT fell from 17.3% to 6.5% of the cells; the worst setup slack
ended at 2.26 ps, inside the 3 ps margin though positive, for a cause not
found (runs/34).

Two hold steps follow. The first takes back a setup round's SLVT swap on any
hold path with less than 1 ps of slack (``ECO_HOLD_MARGIN``), where the
cell's outputs keep 25 ps of setup slack (``ECO_HOLD_SETUP_GUARD``). The
second gives one cell of each hold path with less than 3 ps
(``ECO_HOLD_FIX_MARGIN``) its slower twin, the driver with the most setup
slack above the same 25 ps. Both time setup after each round and undo the
round whole if it leaves a path within the 3 ps setup margin that was not
there before. The guard on a cell's outputs does not see a register's own
setup check at its D input: in run 35 the first step took back four swaps
on two scan paths between level-2 registers of the trellis that the setup
rounds had made SLVT, and setup fell from +3.0 to -1.66 ps (runs/35). The
stage stops if setup or hold is negative at its end, so that a failing
database never reaches sign-off.

The final stage fills the rows with filler cells of all three flavours, since
the filler placer fills each flavour's gaps with its own (decap cells are
left out, since the router has not seen them), writes the database, the
netlist without physical cells and the DEF, and only then extracts
parasitics with the platform's OpenRCX rules, because extraction drops the
router's patches. It then times both corners on the SPEF that it wrote.
The GDS is streamed by KLayout from the DEF with the
platform's technology file, whose LEF paths are written relative to the DEF's
folder. KLayout joins a wire's end segment to the rest of the wire when the
segment is shorter than half the width, and the joined end then loses the
metal that the database has; ``def_split_ends.py`` first writes every end
segment that carries an explicit extension as a wire of its own, and the
step fails if KLayout still reports a joined path. The SRAM models have no layout, so their cells stay empty in the GDS.

Functional ECO of release 1.2
-----------------------------

Release 1.2 adds the ``CLIP`` count and the reset repairs at the ports and
in both crossings to release 1.1 by a functional ECO on its final database.
The RTL, bench, model and case changes are one patch,
``eco/clip_count.patch``, written by ``eco/scripts/write_patch.sh``
(``make eco-patch-write ECO_TREE=DIR``) from an edited copy of the patched
sources, and release 1.1's files stay as they are, so
``make gds`` still builds release 1.1. ``make signoff`` builds release 1.1,
then the ECO on it, and signs off ``signoff/sdeq_eco.toml`` on the ECO's
database. The ECO's files go to ``build/sdeq_eco``:

==================  ==============================  ==========================  ========================================
Target              Script                          Output                      Work
==================  ==============================  ==========================  ========================================
eco-sources         ``patch -p1``                   ``src/``                    copy of the sources, patched
eco-synth           ``synth.tcl``                   ``1_synth.v``               the patched RTL, release settings
eco-plan            ``derive.py``                   ``2_plan.txt``              registers matched, cones to copy
eco-patch           ``patch.tcl``                   ``3_patch.odb``             cones, placement, clocks, scan, GRT
eco-route           ``reroute.tcl``                 ``4_route.odb``             every net routed again on its guides
(eco-timing)        ``twins.tcl``                   ``4_twins.odb``             RVT twins of named cells
eco-timing          ``eco.tcl``, ``slew.tcl``       ``5_eco.odb``               the release's timing ECO, slew drivers
eco-final           ``final.tcl``, ``links.tcl``    ``final.odb``, ``.v``,      fill, views, extraction, scan links
                                                    ``.def``, ``.spef``
eco-gds             KLayout                         ``final.gds``               stream, as for the release
==================  ==============================  ==========================  ========================================

The stages are content-stamped like the release's, in ``build/sdeq_eco/stamps``.

No tool computes the patch, so ``eco/scripts/derive.py`` derives it from the
two synthesized netlists. Both are synthesized with the same script and
settings, and every cell keeps its unit's path as a prefix. Registers, clock
gates and SRAMs are matched by name. A register that the patched netlist has
and the release's has not is new. For each input of a matched one, the
script compares a structural key of its fan-in cone, down to registers,
ports, macros and ties. Where the keys differ, because synthesis has
restructured a changed unit, the cones are simulated on 65,536 random
patterns (exhaustively up to 16 leaves), and z3 proves the rest equal. Only an
input whose function differs is changed, so a restructured but equal cone
stays as it is. Output ports are compared the same way. The comparisons run
in parallel (``--jobs``, 8). A register that the release has and the patched
netlist has not goes. In the plan, a net of the patched netlist whose structural key
equals that of a net of the release reuses that net, if its driver is still
in the final database (``build/sdeq/final.v``). A net whose cone reaches
only ties is a constant and gets a tie cell of its own instead: the
release's synthesized netlist buffers the RTL's scan_out tie-offs, and scan
stitching later drives those buffers from the chain ends, so a buffer with
the same name and structure in the final database is no longer constant
(runs/39 to runs/42 read three bits of ``TAP_EN`` from the end of chain 7
that way). ``make eco-derive-test`` runs the script on small netlists with
that case, and with a cone that another unit's release logic computes, which
must be copied.

Synthesis restructures logic that the patch leaves alone, so structural keys
alone would copy it whole. Before the plan is written, each net that it would
copy is simulated with 256 random patterns in both netlists, a leaf having
the same values in either, and a net of the release with the same values is
proved equal by z3 (cones of up to 1,500 cells, 60 s each) and reused
instead. Only a net of the same unit stands in, since a net of another unit
sits elsewhere on the die (a reset inverter of branch A took branch B's
coefficient resets in runs/44). The feedforward leak and rounding copied
19,424 cells by structure and 6,463 with this (8,825 nets reused, runs/44).
The patched RTL keeps the coefficient update without the leak as a net of
its own (``(* keep *)``), so that synthesis leaves the release's adder,
saturation and reset logic whole, the plan reuses it, and only the leak's
select is new (runs/45). Every other cell of a new
or changed cone is copied, named ``eco_`` with its unit's prefix. The plan's
size and each reused net are in ``build/sdeq_eco/reports/derive.txt``.

``eco/scripts/patch.tcl`` applies the plan to release 1.1's ``final.odb``:

#. remove the fill and start incremental global routing on the released
   guides;
#. create the cells of the plan, new registers as their scan twins, and
   connect their inputs;
#. move each changed input to its new cone, on every copy that the tree
   made of a changed clock gate (``NAME_cloneN``) too, drive each changed
   output port from its new cone through the release's output buffer, and
   remove the cells that then drive nothing, back through their fan-in
   (combinational cells only). A register that goes loses its next-state
   cone first, and then, driving only its scan link, is removed with the
   link closed around it. Copied logic reads an input port behind the
   release's input buffer;
#. place each new cell that drives an input of a release register at that
   register, each new register whose next state is a net of the release at
   that net's driver, and every other new cell at the centre of its
   connections (a net of n other pins weighing 1/n), eight times over, then
   legalize with every other cell locked, so that no cell of the release
   moves. The legalizer may search the whole core, since a large plan does
   not fit beside its connections (702 cells found no site within 500 sites
   and 100 rows in runs/44);
#. put the new loads of each release net that still has release loads and
   less than ``ECO_SPLIT_SLACK`` (100 ps) of setup slack behind one buffer
   (``ECO_SPLIT_BUFFER``) at its driver, and legalize the buffers. The copied
   cones read carry and reset nets inside the release's update logic, and
   their wires slowed the release's paths by up to 180 ps (runs/45);
#. buffer the nets that are now over the slew, capacitance or fanout limits
   with ``repair_design``, take back its resizes of release cells, whose
   larger masters would overlap their locked neighbours, and legalize the
   buffers. A net of the release reused by the plan hangs its new loads on
   the root of the release's buffer tree (runs/44);
#. size, swap and buffer the new cells for setup with ``repair_timing`` on
   placement parasitics (``ECO_REPAIR_MARGIN``, 20 ps of margin), with every
   release cell, and every net that only release cells use, marked
   don't-touch, and legalize again. The copied cells come at synthesis
   sizes. Load splitting is left out, because it stopped with RSZ-3006 on a
   new net into a held cell. Threshold swaps alone then follow on every
   cell, release cells included, since a twin keeps its cell's outline and
   place. A swap to a master of another width is taken back (nine in
   runs/46, whose first try stopped on one), and any other change to a cell
   stops the step. The timing ECO later
   takes back the SLVT cells that have slack to spare;
#. connect each new register's clock pin to the nearest leaf of its clock
   that already clocks registers of its unit, or of its clock gate's net,
   each register on a leaf counting as one micrometre of distance. A unit
   whose registers are all gated (the feedforward update counts and leak
   flags) is chained on the nearest leaf of the port's tree of any unit;
   once stitched, the group moves behind a clock buffer of its own
   (``ECO_CLOCK_BUFFER``) at its centre, fed from the level above the nearest
   branch of ``clk`` that feeds a clock gate of its unit. On a leaf of the
   register unit, branch B's count slewed at 82.2 ps at TT against 60 ps
   (runs/45). The new clock gate hangs on the level above the nearest branch
   of ``clk`` that feeds a clock gate of the output unit, and stands with the
   clock buffer (``ECO_CLOCK_BUFFER``) that drives the count's 16 registers,
   at their centre. Beside that branch's sink, 27 um from its registers, the
   gate drove the wire to its buffer at 160 ps of slew and clocked the count
   at 381.8 ps at SS (runs/45); on a leaf of registers, the gate's own delay
   came on top of the leaf's and the count's scan links failed hold by 79 ps
   (runs/39). Each such branch of the ECO's own is then balanced as the tree
   builder balances its branches: delay cells (``ECO_DELAY_CELL``) go in
   front of its first cell until its registers' mean late arrival at SS, on
   placement parasitics, comes within ``ECO_BALANCE_TOLERANCE`` (10 ps) of
   the mean over the release registers of its clock, at most
   ``ECO_BALANCE_MAX`` (8) a branch;
#. stitch each new register into a chain of its clock, in front of the
   nearest scan register on the same leaf. The count's registers, on a leaf
   of their own, are chained together in front of the nearest scan register
   of the output unit, with a delay cell (``ECO_DELAY_CELL``) on each of the
   two links between leaves, since the timing ECO only swaps masters and
   cannot slow a bare wire. Each group of new registers takes its scan enable
   from one buffer of its own (``ECO_ENABLE_BUFFER``) on the enable net of the
   register in front of which it goes. The new clock gate's test enable comes
   from the nearest clock gate of the output unit. Each register that
   ``ECO_HOLD_LINKS`` names gets a delay cell in front of its scan input: the
   new gate's load on the averaging gate's branch took the release link into
   ``u_output.error_average[1]`` to -0.93 ps of hold in runs/38, which no
   master swap mended within the setup margin. The gate has since moved a
   level above that branch, and the delay cell stays;
#. destroy the wires of every touched net and end incremental global
   routing.

``eco/scripts/reroute.tcl`` then routes the whole block again: it takes the
wires off every signal and clock net, fails on a net with pins and no guide,
and runs the release's detailed route (at most 30 iterations) on the
guides, which the patch's incremental global route has brought up to date
for the touched nets. It fails on a router marker or an unrouted net. The
number of nets is in ``reports/reroute.txt``.

Two partial routes were used or tried first, and their scripts
(``hold.py``, ``route.tcl``, ``splice.py``, ``repair_open.tcl``,
``repair_route.tcl``, ``route_check.tcl``) stay in ``eco/scripts``, outside
the build; they run at commit 450fc20 through that commit's
``eco/eco.mk``. Routed in the patched database around the released wires
(runs/37 and runs/38), the router stopped in its second optimization pass
with DRT-1231 (no access point) on ``u_rsse.candidate[73]/D``, a pin that the
patch had not touched: its released wire meets the pin's M2 shape 0.11 um
from the access point that pin access gives it now, and a worker whose box
held the wire's end but not the access point could not rip the net up.
Routed in a scratch design in which every released wire was a special wire
(runs/38 to runs/42), the router ended with no marker of its own, but it
does not hold its new wires to the corner-spacing and end-of-line rules
against special wires, and sign-off found 447 markers in runs/42; repair
rounds did not converge (463 markers to 320 in one round). A full route
was tried in runs/38 and changed nearly every wire, including that of a
release scan link whose hold then failed; here the timing ECO's hold steps
and ``links.tcl`` follow it.

Before the timing ECO, ``eco/scripts/twins.tcl`` gives each cell that
``ECO_HOLD_TWINS`` or ``ECO_SKEW_TWINS`` names its RVT twin, which keeps the
outline and the wires. ``ECO_HOLD_TWINS`` names launch registers of new scan
links that fail hold. In run 45 the link from ``u_ffe_b.g_pipe[7].data[6]``
into the new ``u_ffe_b.update_count[2]``, whose leaf in the register unit
comes through five clock delay cells, read -1.55 ps of hold at FF; the
timing ECO tried that twin only together with five others and undid them
all for their setup cost (-1.41 ps), and alone it gave +6.31 ps. A delay
cell on the link, routed on the routed database, left 829 markers after
three router iterations and was given up. Since run 46 the count has a
clock branch of its own, the chain has no such link, and the list is empty.

``ECO_SKEW_TWINS`` names clock buffers whose registers need a later clock
for setup. In run 46 the timing ECO ended at -2.2 ps on
``u_ffe_a.coef_q_all[28]`` and ``[29]`` (from ``u_control.cfg_mu_ff``
through the leak's select), with every cell of the path already SLVT. The
last clock buffer of their tap's gate, as RVT, gave them +3.37 ps or more on
the extracted route, and left 137 ps of setup on the paths from its 12
registers and 13.28 ps of hold at FF on the paths into them.

``ECO_CLOCK_LOAD_TWINS`` names registers whose clock net needs the RVT clock
pin's smaller capacitance (0.477 fF against 0.492 fF as LVT, at TT). In run
46's first sign-off the count's clock buffer (a BUFx4f driving its 16
registers, 27.6 fF) reached ``u_output.clip[10]/CLK`` at 60.234 ps of slew at
TT against at most 60 ps. With the 16 registers as RVT a probe on the same
extraction read 59.68 ps; the clock gate as SLVT instead read 60.21 ps. A
larger clock buffer would need the patch step again.

The release's timing ECO follows with its margins (3 ps of setup, the 1 ps and 3 ps hold
steps and the 25 ps guard). Its power recovery and slower twins on hold
paths come after its slew step and can take a net over the slew limit again
(five clock-gate enables in ``u_rsse`` at 0.3239 ns in runs/42), so
``eco/scripts/slew.tcl`` extracts the swapped database, gives the driver of
each net still over the limit its SLVT twin, and fails if a net stays over,
or if setup or hold then fails; ``eco_apply.tcl`` makes those swaps too.
``flow/scripts/eco.tcl`` itself is release 1.1's and stays as it is. The final stage fills the rows, writes the
netlist, DEF and SPEF under ``build/sdeq_eco``, and ``links.tcl`` reports
the worst hold path at FF into the scan input of every register on a new
link (``reports/scan_link_hold.txt``); it fails on a negative one.

The ``[frozen]`` table of ``signoff/sdeq_eco.toml`` starts at release 1.1's
``final.odb`` and keeps ports, pins, pin order, outline, placement, logic and
the clock tree. Its exceptions are written by ``eco/scripts/frozen_except.py``
from the stage's reports: the new registers and clock gate, the registers
whose logic, clock enable or scan input changed, and the cells removed. The
patch step fails if the committed list differs from its own reports, and
``make eco-frozen-list`` rewrites it. The configuration's goals bound the
cells added (1,000), removed (800) and moved (0) and the nets rerouted
(3,000), set from the plan's size before the stage first ran.

Checks
------

``make check_floorplan`` holds the placed database to the floorplan and scan
targets: the die and core equal to ``DIE_AREA`` and ``CORE_AREA`` to the
database unit, the utilization at the floorplan (54% within a point), the 3:2
outline, the macros' places, orientation and channels, every pin's edge, the
routing layers, the supply pins on M8 and M9, and the eight chains traced
from ``scan_in`` to ``scan_out``. It prints each check and fails on any miss.

``make faults`` plants one fault at a time in a copy under ``build/sdeq/faults``
and runs the stage or check that must stop on it: an output without a delay, a
constraint that names nothing, two overlapping macros, an open supply pin, and
a placed database with a bank turned east and an output pin on the west edge,
a die setting that differs from the database, a core off the row grid, and a
swap in the ECO stage between two masters of different sizes.

``make ci`` runs what CI runs: sign-off's lock, design, bench, coverage and
mutant checks, the flow through placement, the fault runs, sign-off's early
checks on the placed database, and the floorplan check. The simulation steps
run beside the flow, and the three checks of the placed database beside each
other, each with its log in ``build/ci-logs``.
