Run 24: where make signoff spends its time
===========================================

Run 19's ``make signoff`` took 22,414 s (6 h 14 min) at 8 threads: 20,160 s
in the stages and about 2,250 s in sign-off and the project's own checks.
Each long stage was run again on run 19's own input database with its
commands timed one by one (a wrapper that times each OpenROAD command, or a
time stamp on every log line), at 3 or 4 threads while other jobs shared the
machine, so the times below compare within a stage and not with run 19's.

Where the time goes
-------------------

============================  ==========  ================================================
Stage (run 19, 8 threads)     Time (s)    Most of it, from the timed reruns
============================  ==========  ================================================
global placement              1,518       the two timing-driven iterations' repair,
                                          which rebuffers every net (870 and 150 s of
                                          1,630 s at 4 threads); Nesterov itself 200 s
detailed placement            862         setup repair with ideal clocks, 5,100 steps
clock tree                    3,547       setup repair, 1,200 steps at 2.2 to 3 s each;
                                          the tree itself 80 s, the rest 12 minutes
global route                  2,890       ``pin_access`` 13 min, ``global_route`` 7 min,
                                          setup repair 400 steps at about 3 s each
detailed route                9,016       pin access 13 min, then iterations of 39, 52,
                                          25, 12 and 5 minutes
ECO                           1,560       19 rounds of about 80 s with an extraction
sign-off and own checks       2,250       the power check 1,958 s, sign-off's ``ir`` 1,437 s
============================  ==========  ================================================

The setup repair after the tree and after global route costs 15 times more
per step than the one after placement. The difference is clock reconvergence
pessimism removal (CRPR), which is only at work once the clocks are
propagated. On run 19's tree database, 60 steps of ``repair_timing -setup``
took 322 s with CRPR and 47 s without, and made the same moves (42 resized,
3 inserted, 15 pin swaps); without CRPR each path read about 19 ps worse
(-145.6 against -126.6 ps before repair).

Fix
---

The bounded setup loops of the clock tree stage and of global route now run
with CRPR off, and turn it on again at once, so every report, the hold
repair, the ECO and sign-off keep it. Neither loop reaches zero slack within
its bound, so the pessimistic view does not make either loop run longer or
fix more. On run 19's tree database:

==========================  ============  ============
1,200 setup steps           With CRPR     Without
==========================  ============  ============
time                        2,700 s (1)   215 s
cells resized at step 1200  884           883
buffers inserted            110           110
pin swaps                   221           220
worst slack after (CRPR)    -77.14 ps     -74.41 ps
==========================  ============  ============

(1) Run 19's stage at 8 threads took 59 minutes, of which the tree, the
reports and the hold repair took about 14 in the timed rerun; that rerun
went at 2.5 to 3 s a step at 4 threads.

The global route stage with the same change and without ``pin_access``, on
run 19's tree database (3 threads, other jobs running), took its 400 setup
steps in 143 s, against 1,272 s with CRPR at 4 threads, and ended at
-84.8 ps (run 19: -82.6 ps with ``pin_access``). The same trial with
``pin_access`` was stopped in its repair to free memory for run 23's
detailed route, so the two effects are not separated.

Also read, and not changed
--------------------------

* Global route runs ``pin_access``, and detailed routing does its own again.
  Without it, global route on run 19's tree database gave -113.5 ps before
  repair (run 19: -110.4 ps), with no overflow either way and 0.2% less wire.
  The 13 minutes stay for now, since the router's own outcome without it was
  not tried.
* The sign-off phase lasted as long as the project's own checks (2,204 s),
  which ran one after another beside the sign-off command (1,485 s). The
  power check (1,958 s, of which 1,297 s build the gate-level simulation) now
  runs beside the other four, so the phase should last about as long as the
  power check.
* The timing-driven placement's rebuffering also inserts most of the 19,577
  ``place*`` buffers, 8.9 mW of run 19's 49.1 mW (runs/25). Changing it
  changes placement, and is judged there.
* Repair without the buffering and cloning moves (``-skip_buffering
  -skip_gate_cloning``) took as long per step (612 against 588 s for 200
  steps), so those moves are not the cost.

Not run: a whole ``make signoff`` with the change. The saving expected from
the two loops is about 60 minutes of run 19's 6 h 14 min.
