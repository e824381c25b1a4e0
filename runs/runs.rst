Runs
====

One row for each run of the flow that reached a stage. Slack is setup at SS
with 5% derate and 33 ps uncertainty, from OpenROAD's estimate at that stage
(ideal clocks before the tree, propagated after it). The records beside this file say
what each run decided.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit and settings
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - 02
     - 1cd441f, 5 taps, flat, speed script
     - synthesis
     - not timed
     -
     -
     -
     -
     - 85,279
     - 11,800
   * - 04
     - e4b3784, 5 taps, units kept, area script
     - global placement
     - -477.9
     - -219.1
     - not run
     - not run
     - not run
     - 93,031 (synthesis)
     - 12,172 (synthesis)
   * - 04
     - 332b215, 4 taps, units kept, area script
     - detailed placement, repair stopped
     - -242.2
     - -159.1
     - not run
     - not run
     - not run
     - 83,501 (synthesis)
     - 11,090 (synthesis)
   * - 05
     - adc9708, 4 taps, tap 2 at level 1
     - global placement
     - -347.1
     - not recorded
     - not run
     - not run
     - not run
     - 100,729 (synthesis)
     - 14,587 (placed)
   * - 07
     - 85d349c, CI from a clean clone, then ``make place``
     - detailed placement
     - -71.1
     - -24.1
     - not run
     - not run
     - not run
     - 117,286 (placed)
     - 14,632 (placed)
   * - 09
     - f611c2f, clock tree with bounded repair
     - clock tree
     - -77.4
     - -31.8
     - +7.8
     - not run
     - not run
     - 120,446 (placed)
     - 15,053 (placed)
   * - 11
     - 7adb74e, global route with bounded repair
     - global route
     - -127.2
     - -67.7
     - +9.3
     - 0
     - not run
     - 120,719 (placed)
     - 15,077 (placed)
   * - 14
     - c087a14, global route by resistance
     - global route
     - -82.6
     - -43.6
     - +5.5
     - 0
     - not run
     - 120,621 (placed)
     - 15,070 (placed)
   * - 15
     - 152257b, SLVT ECO trial on run 14's database, placement estimates
     - ECO (trial)
     - -40.3
     - -0.67
     - +3.7
     - 0
     - not run
     - 120,611 (placed)
     - 15,070 (placed)
   * - 16
     - 152257b and the fill fix, detailed route, ECO, GDS, whole sign-off
     - sign-off (FAIL: routing, drc, lvs, electrical, ir)
     - -29.8 (signed off, SS)
     - -0.49
     - +1.6
     - 0
     - 0 router markers; deck failed (patches lost)
     - 120,621
     - 13,383 (cells)
   * - 17
     - 877f6a5, ECO on the routed database with patches kept
     - sign-off (FAIL: ir; open: slack)
     - -29.8 (signed off, SS)
     - -0.49
     - +1.6
     - 0
     - clean (56 of 280 windows)
     - 120,621
     - 13,383 (cells)
   * - 18
     - 877f6a5, ECO trial with 12 rounds on run 16's routed database
     - ECO (trial, no database)
     - -13.2
     - -0.047
     - +1.7
     - 0
     - not run
     - 120,621
     - 13,383 (cells)
   * - 20
     - IR trial on run 17's final database, one more strap pair copied over the east SRAMs
     - static drop and global route (trial, no database)
     - -110.5 (global route, before repair)
     - not recorded
     - not run
     - 0
     - not run
     - 120,621
     - 13,383 (cells)
   * - 21
     - ECO trials on run 16's routed database: 20 rounds; 3 ps setup margin; 3 ps setup and 1 ps hold margin
     - ECO (trial, no database)
     - +0.04; +3.09; +3.09
     - 0
     - +1.7; +0.3; +1.7
     - 0
     - not run
     - 120,611
     - 13,383 (cells)
   * - 19
     - 5bb7cd9, make signoff from an empty build folder, 8 threads
     - GDS and the whole sign-off
     - +0.04
     - 0
     - +1.6
     - 0
     - clean (56 of 280 windows)
     - 120,621
     - 13,383 (cells)
   * - 22
     - IR trial on run 19's final database, straps placed from the SRAMs' supply pins copied in
     - static drop (trial, no database)
     - not timed
     -
     -
     -
     -
     - 120,621
     - 13,383 (cells)
   * - 24
     - timed reruns of placement, tree and global route on run 19's databases; setup loops without pessimism removal
     - clock tree repair and global route (trial, no database)
     - -74.4 (tree); -84.8 (global route, no ``pin_access``)
     -
     -
     - 0
     - not run
     - 120,446
     - not read
   * - 25
     - power split of run 19's final netlist by unit, RSSE register group, kind of cell and inserted cell; ten worst paths traced
     - analysis (no run)
     - +0.04
     -
     -
     -
     -
     - 120,621
     - 13,383 (cells)
   * - 26
     - a6ed677 with copies of the RSSE's level-1 registers, separate clone, 4 threads
     - detailed placement
     - -36.9
     - -6.9
     - not run
     - not run
     - not run
     - 117,916
     - 14,725
   * - 23
     - a6ed677 with d0384cb's power grid, grafted on run 19's clock tree database; make from global route, 8 threads
     - GDS and the whole sign-off: SIGNOFF PASS
     - +3.02
     - 0
     - +1.6
     - 0
     - clean (56 of 280 windows)
     - 120,617
     - 13,382 (cells)
   * - 27
     - .ci/run at 9b4af27, 53bd709 and 39412cf, 4 threads, steps side by side
     - global placement
     - -347.1 (9b4af27); -257.3 (53bd709, 39412cf)
     -
     - not run
     - not run
     - not run
     - 100,723 (synthesis)
     - not read
   * - 28
     - a6ed677 placed in a separate clone, 4 threads: no kept placement repair; RSSE copies; feedback coefficients gated on a zero step
     - detailed placement (power estimates)
     - -122.5; -36.9; -52.9
     - -64.3; -6.9; -11.9
     - not run
     - not run
     - not run
     - 101,805; 117,916; 117,098
     - 13,374; 14,725; 14,570
   * - 29
     - f536d25 in a fresh clone from an empty build folder, 8 threads; ECO onward again at 52361a5 on a copy of that build (hold fix)
     - GDS and the whole sign-off: SIGNOFF PASS (recorded, and with the release bars)
     - +3.14
     - 0
     - +3.06 (flow); +3.37 (sign-off, FF)
     - 0
     - clean (56 of 280 windows)
     - 121,205
     - 62.53% utilization
   * - 30
     - a93b6b6 (release 1.0) in a fresh clone from an empty build folder, 8 threads, another machine
     - GDS and the whole sign-off: SIGNOFF PASS (recorded, and with the release bars); equal to run 29
     - +3.14
     - 0
     - +3.06 (flow); +3.37 (sign-off, FF)
     - 0
     - clean (56 of 280 windows)
     - 121,205
     - 13,475.5 (cells)
   * - 31
     - ce4559b stages, 909b3ce views and sign-off; as run 30
     - GDS and the whole sign-off: SIGNOFF PASS (recorded, and with the release bars); layout equal to run 30, new abstract and early views
     - +3.14
     - 0
     - +3.06 (flow); +3.37 (sign-off, FF)
     - 0
     - clean (56 of 280 windows)
     - 121,205
     - 13,475.5 (cells)
   * - 32
     - 2198161 (release 1.0.1) in a fresh clone from an empty build folder, 8 threads, another machine
     - GDS and the whole sign-off: SIGNOFF PASS (recorded, and with the release bars); layout equal to run 30, abstract with openings a router can use
     - +3.14
     - 0
     - +3.06 (flow); +3.37 (sign-off, FF)
     - 0
     - clean (56 of 280 windows)
     - 121,205
     - 13,475.5 (cells)
   * - 34
     - 832fac3 with trial changes, each in a separate build from run 32's databases, 4 threads (C routed at 8): A tree leaves, B gated trees resized, C A with no kept placement repair
     - A global route; B tree (before repair); C ECO
     - A -59.31; B -139.18; C -122.21 (global route), -138.77 (routed), -53.0 (ECO)
     - A -20.6; C -57.0 (global route), -52.5 (routed)
     - A +10.03; C +10.01 (global route)
     - C 0
     - C 16,202, 1,730, 1,047, 24, 5, 5, 0 by iteration
     - A 120,577; B 118,694; C 104,983
     - A 13,413.0; B 13,140.8; C 12,138.0
   * - 35
     - f1e538e (first release run of 1.1) in a fresh clone placed where the sign-off command finds the lock to compare with, from an empty build folder, 8 threads
     - GDS and the whole sign-off: SIGNOFF FAIL on setup (-1.661 ps at SS) in both runs, after the ECO's hold take-back
     - -1.66
     - -0.003
     - +4.20 (flow); +4.905 (sign-off, FF)
     - 0
     - clean (15,944 to 0)
     - 120,790
     - 13,268.3 (cells)
   * - 36
     - bb3578f (release 1.1) in a fresh clone placed where the sign-off command finds the lock to compare with, from an empty build folder, 8 threads
     - GDS and the whole sign-off: SIGNOFF PASS (recorded, and with the release bars)
     - +3.02
     - 0
     - +0.13 (flow); +1.195 (sign-off, FF)
     - 0
     - clean (15,944 to 0)
     - 120,790
     - 13,268.3 (cells)
   * - 37
     - 989893f to 8b06dc5, release 1.1 rebuilt in an empty build folder, then the ECO of release 1.2 on it, 8 threads
     - release 1.1 to GDS with run 36's content sums; ECO patch, full detailed route, timing ECO stopped on hold
     - +2.9 (ECO, flow)
     -
     - -0.85 (ECO, flow; stopped)
     - 0
     - 0 markers (16,322 to 0)
     - 121,013 (ECO, before fill)
     - 14,978 (with SRAMs)
   * - 38
     - 1c3b045 to bfb1d78, development checkout on run 37's build of release 1.1, 8 threads
     - ECO route of the touched nets alone with the released wires held (0 markers, 1,899 nets); first timing ECO stopped on hold; patch 2 routed, its timing ECO cut off
     - +3.23 (first ECO, flow)
     -
     - -0.93 (first ECO, flow; stopped)
     - 0
     - 0 markers
     -
     -
   * - 39
     - bfb1d78, then c15d8b3 from the ECO patch step, in a fresh clone placed where the sign-off command finds the lock to compare with, from an empty build folder, 8 threads
     - release 1.1 with run 36's content sums; ECO to GDS; sign-off of sdeq_eco: SIGNOFF FAIL (gatesim, equiv, rtl, frozen, routing, drc, electrical)
     - +3.00 (ECO, flow); +3.0 (sign-off, SS)
     -
     - +0.13 (ECO, flow); +1.191 (sign-off, FF)
     - 0
     - 0 scratch-route markers; 247 checker markers in sign-off
     - 121,024
     - 13,291.0 (cells)
   * - 40
     - b22c35e, ECO patch with the reset repairs, the release's synthesis settings
     - ECO synthesis (function checks only, runs/40)
     - not timed
     -
     -
     -
     -
     - 101,567
     - 12,840.2
   * - 41
     - e311ce9, then a4605ca (patched RTL), ECO synthesis at 4, 5, 6 and 7 taps, development checkout
     - synthesis; the 4-tap netlist byte for byte the one before either change
     - not timed
     -
     -
     -
     -
     - 101,619; 113,130; 118,783; 119,236 (e311ce9); 101,619; 110,473; 119,347; 119,290 (a4605ca)
     - 12,841.2; 14,122.5; 14,819.4; 15,128.7 (e311ce9); 12,841.2; 13,839.4; 14,853.5; 15,142.1 (a4605ca, synthesis)
   * - 42
     - f8cea29 to the record's commit, development checkout, from an empty build folder, 8 threads; the ECO started again from the changed step after each stop
     - release 1.1 with run 36's content sums; ECO of the count with the reset repairs to GDS; repair rounds did not converge; sign-off of sdeq_eco in runs/42
     - +3.02 (ECO, flow)
     -
     - +0.12 (ECO, flow)
     - 0
     - 0 scratch-route markers; 473 checker markers on the ECO's nets in the checked windows
     - 121,006
     - 13,288.69 (cells)
   * - 43
     - b527618 to 8d8ab15, development checkout, on run 42's build of release 1.1, 8 threads; the ECO from the plan
     - ECO to GDS with every net routed again; sign-off of sdeq_eco: SIGNOFF PASS (recorded, not a release run)
     - +2.88 (ECO, flow); +2.882 (sign-off, SS)
     - 0
     - +0.46 (ECO, flow); +1.486 (sign-off, FF)
     - 0
     - 0 router markers; 0 routing and drc violations in sign-off
     - 121,007
     - 13,288.74 (cells)
   * - 44
     - ab97ebf to de627f6, development checkout, on run 43's build of release 1.1, 8 threads; the feedforward leak and rounding
     - first patch routed (0 violations), timing ECO stopped; later patches to global route only
     - -1,210.8 (first patch, routed, before the ECO); -637.2 (present patch, global route)
     - -1,056.5 (first patch, routed)
     - -4.9 (first patch, routed)
     - not reported
     - 0 router markers (first patch)
     - 126,931 instances after the present patch step (124,061 before it)
     - not measured
   * - 45
     - 46b14a8 to 9092e94, development checkout, on run 43's build of release 1.1, 8 threads; the leak and rounding laid out
     - ECO to GDS with every net routed again; sign-off of sdeq_eco: SIGNOFF FAIL (clocks: clock slew)
     - -31.5 (patch, global route); +2.70 (ECO, flow); +2.697 (sign-off, SS)
     - 0
     - +0.52 (ECO, flow); +1.554 (sign-off, FF)
     - 0
     - 0 router markers; 0 routing and drc violations in sign-off
     - 124,422
     - 13,637.36 (cells)
   * - 46
     - a0cb8b0 to the record's commit, development checkout, on run 43's build of release 1.1 and run 45's plan, 8 threads; clock branches of the ECO's own
     - ECO to GDS with every net routed again; sign-off of sdeq_eco: SIGNOFF PASS (recorded, not a release run), after a first sign-off that failed frozen and clocks
     - -32.65 (patch, global route); +3.03 (ECO, flow); +3.032 (sign-off, SS)
     - 0
     - +0.32 (ECO, flow); +1.183 (sign-off, FF)
     - 0
     - 0 router markers; 0 routing and drc violations in sign-off
     - 124,431
     - 13,637.53 (cells)
