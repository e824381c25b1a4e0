Run 07: CI from a clean clone, and detailed placement
=====================================================

``bash .ci/run`` in a fresh clone of commit 85d349c, with an empty HOME and
CI set, on the development machine:

============================================  ========  ======
Step                                          Time (s)  Result
============================================  ========  ======
signoff lock, design, bench, coverage, mutants     228  pass
model tests                                         36  pass
flow through global placement                    2,839  pass
planted faults (5) stopped by the stage checks     199  pass
signoff ``--early`` on the placed database         196  pass
floorplan and scan check (48 checks)                26  pass
============================================  ========  ======

The run ended with ``6 passed, 0 failed``. In it, global placement took
2,299 s and gave the same worst slack as run 05 (-347.08 ps), so the flow
repeats at a fixed thread count. The lock step reads N/A there, because the
clone had no locked copy beside it; CI has one. The five planted faults were
caught by their own lines::

    unconstrained_endpoint  check_setup: the constraints leave paths untimed
    unmatched_constraint    sdc: get_ports m_axis_tlast matches nothing
    illegal_macro           macros: u_deskew_a.u_ram.u_macro overlaps u_deskew_b.u_ram.u_macro
    unconnected_supply      supply: 1 supply pins unconnected
    bad_floorplan           check: macros/u_trace.u_bank0.u_macro/pins_west: FAILED (MY)

The picture of this run's database after global placement and its
legalization (``make picture``) showed the deskew SRAMs in the west, the four
traceback banks in two columns in the east third, and every channel in front
of a macro's pins empty.

Detailed placement (``make place``) then started from the same database.

Its setup repair (``repair_timing -setup -repair_tns 0``, SLVT allowed)
took 1,447 s for the whole stage and ended at::

    final | 3 removed | 9050 resized | 310 inserted | 17 cloned | 402 swaps | +0.3% | WNS -71.055 | 659 endpoints
    Design area 14632 um^2 60% utilization.
    place: 8662 of 117286 cells SLVT (7.4%)

=====================  ===================  ===================
Figure                 Global placement     Detailed placement
=====================  ===================  ===================
WNS                    -347.1 ps            -71.1 ps
TNS                    not recorded         -24.1 ns
Failing endpoints      all ``u_rsse``       659 (a fresh session: 656
                                            in ``u_rsse``, 9 in ``u_ffe_b``)
SLVT                   0%                   7.4% of cells
=====================  ===================  ===================

A fresh session on the placed database read -75.9 ps, from a level-1
history flop (``u_rsse.g_level_one[1].g_tap[6].code[2]``) into a selected
level-1 sum (``u_rsse.g_level_two[2].start[2]``), and 13.5 ps of slack short
on nine coefficient updates of branch B. The floorplan and scan check passed
all 48 checks on this database too (``make check_floorplan
CHECK_DB=build/sdeq/6_placed.odb``). ``runs/layout.png`` is this database.

The target before the clock tree is -55 ps (5% of the period), so the block
misses it by about 16 ps, all in the RSSE's two look-ahead levels. Level 1
now carries the tap-2 term, so it is the next to shorten.
