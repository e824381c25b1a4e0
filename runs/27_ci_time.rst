Run 27: CI's time
=================

CI aims at 20 minutes and took 44 to 59 (runs/07 and the CI runs of the last
landings). Run one after another, its steps took, in a local run of
``.ci/run`` at 4 threads on a clean clone with an empty HOME:

===================================================  ==========
Step                                                 Time (s)
===================================================  ==========
sign-off lock, design, bench, coverage and mutants   194
model tests                                          39
flow through global placement                        1,900
faults                                               160
sign-off early checks                                139
floorplan and scan check                             23
===================================================  ==========

The flow through global placement is four fifths of the total, and within
it the two timing-driven iterations of the global placer, whose repair
rebuffers every net, take about two thirds (runs/24).

Change
------

``scripts/ci.sh`` starts the flow and runs the sign-off function checks and
the model tests beside it; the faults, the early checks and the floorplan
check then run beside each other on the placed database, each with its own
log under ``build/ci-logs``. ``scripts/faults.sh`` runs its eight cases side
by side. Every step of before stays, and a step that fails still stops CI
with its log's end printed. Local runs at 4 threads on a clean clone, with
run 23's detailed route and other jobs on the machine:

========================  ============  ============  ============
Step                      9b4af27       53bd709       39412cf
========================  ============  ============  ============
function checks (beside)  165 s         172 s         168 s
model tests (beside)      165 s         56 s          52 s
flow                      1,961 s       2,186 s       1,969 s
faults (beside)           324 s (1)     90 s          51 s
early checks (beside)     about 170 s   189 s         142 s
floorplan check (beside)  about 20 s    54 s, failed  24 s
whole run                 38 min        about 40 min  35 min
========================  ============  ============  ============

(1) The fault cases still ran one after another in this run.

The run at 53bd709 failed the floorplan check: with the RSSE copies of run
26, repair put up to 36 buffers in series on ``scan_en``, and the check's
trace stopped at 32. The trace now follows any number of buffers and reports
the deepest (39412cf).

What stays open: CI is bounded by the flow through global placement, about
33 minutes at 4 threads on a loaded machine. Reaching 20 minutes needs the
placer's timing-driven repair to cost less, which changes placement: a trial
that kept none of that repair's changes placed the netlist at -122.5 ps
against -71.1 ps, so it was not changed. The local runs shared the machine
with other jobs, so their times are upper bounds.
