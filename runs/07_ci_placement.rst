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

``runs/layout.png`` is this run's database after global placement and its
legalization (``make picture``): the deskew SRAMs in the west, the four
traceback banks in two columns in the east third, every channel in front of
a macro's pins empty.

Detailed placement (``make place``) then started from the same database.
