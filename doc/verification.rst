Verification
============

The reference model (``model/``) computes every output beat of ``sdeq`` from
:doc:`spec`, and it also generates the stimulus: channel-distorted 64-QAM on
both branches with differential delay and noise. The self-checking testbench
(``tb/sdeq_tb.v``) plays each case through the RTL or a netlist and compares
every output beat, every APB response and the beat count with the model's.

Cases
-----

Each case is a pair of files in ``tests/cases/``, written by
``model/gen_cases.py``. Regenerate them after a change to the model or to
``FF_TAPS`` with ``make cases``.

``NAME.stim`` holds one command per line, as four 32-bit hexadecimal words
joined by underscores, ``op_arg_x_y``, which ``$readmemh`` reads as one 128-bit
word (``op`` in the top bits). Lines starting with ``//`` are comments.

====  ===============  ==================================================================
op    Command          Meaning
====  ===============  ==================================================================
0     ``END``          end of the case; ``arg`` is the total number of output beats
1     ``BEAT``         present ``x`` on branch A and ``y`` on branch B, with ``tvalid`` from
                       ``arg`` bit 0 (A) and bit 1 (B), for one cycle in which ``tready`` is
                       high (the beat is held while ``tready`` is low)
2     ``IDLE``         ``arg`` ``clk`` cycles with both ``tvalid`` low
3     ``APB_WRITE``    write ``y`` to address ``x``; ``arg`` bit 0 is the expected ``pslverr``
4     ``APB_READ``     read address ``x``; ``arg`` bit 0 is the expected ``pslverr``, and
                       ``prdata`` must equal ``y`` when ``arg`` bit 1 is set
5     ``CORE_RESET``   hold ``rst_n`` low for ``arg[15:0]`` ``clk`` cycles; with ``arg`` bit
                       16 set, start a read of core register ``x`` in the same cycle, and with
                       bit 17 set, start it halfway through the reset; either read must end
                       with ``pslverr``
6     ``APB_RESET``    hold ``presetn`` low for ``arg`` ``pclk`` cycles
7     ``CHECK_COUNT``  after 8 idle ``clk`` cycles, exactly ``arg`` output beats must have
                       arrived since the start of the case (across resets)
8     ``WAIT_READY``   wait until ``tready`` is high
9     ``MEASURE``      ``arg`` 1 starts and 0 ends a throughput window; at its end the
                       bench prints ``FIGURE symbols_per_cycle`` with accepted symbols
                       over ``clk`` cycles in the window
====  ===============  ==================================================================

The next command starts in the cycle after the previous one ends, so a command
after a reset is an access in the first cycle after the reset ends.

``NAME.exp`` holds the expected ``m_axis_tdata`` of every output beat in order,
one 32-bit hexadecimal word a line.

Runs
----

=====================  =====================================================================
Run                    What it covers
=====================  =====================================================================
``workload``           4,000 symbols at one a cycle on both branches with ISI, differential
                       delay and noise; prints ``FIGURE symbols_per_cycle``; gives the
                       activity for power
``idle``               traffic, a long gap with APB quiet, traffic again
``partial``            branch B disabled before traffic, full symbol rate
``deskew``             delays 0 and 63, and a core reset with delay 63 followed at once by
                       traffic (no stale word may reach the filter)
``core_reset``         a core reset in an idle gap with branch B disabled and a non-default
                       configuration, a core reset in mid-traffic, a read in flight when a
                       core reset comes and one issued during it, and an access in the first
                       cycle after each reset
``apb_reset``          an APB reset while APB is quiet and one in mid-traffic, the default
                       configuration taking effect, and an access in the first cycle after
``apb``                every register: reset values, writes, readback, read-only and
                       unmapped addresses, ``COEF`` of every group
``taps``               tap enables and step sizes changed in gaps, ``APPLIED`` read back,
                       branch B disabled and enabled again in mid-traffic
``limits``             full-scale and clipped inputs, rounding of the combiner and of the
                       updates, coefficient saturation, a severe channel at start-up and
                       noise bursts (large errors)
``mismatch``           beats on which the enabled branches disagree, ``MISMATCH`` and ``CLEAR``
=====================  =====================================================================

Model tests
-----------

``make model-test`` runs the model's own tests: acquisition from the initial
coefficients at every ``FF_TAPS`` from 4 to 7, a single echo on feedback tap 2
that the tap converges to, and the candidate spread of the add-compare-select,
which the model asserts stays at most 2046 in every step of every case.

Scan and reset checks
---------------------

Two checks run on the gate-level netlist after layout, from ``make signoff``
or alone (``make scan-shift``, ``make reset-sim``; notes in the scan checks'
own document, Scan and reset checks). ``scan-shift`` traces each of the eight
chains from ``scan_in[i]`` to ``scan_out[i]``, checks that every scan flop is
on one chain of the right clock, that no chain ends on a synchronizer's first
stage, and then shifts a random pattern through all chains in Icarus
Verilog, comparing every output bit with the input delayed by the traced
length. ``reset-sim`` releases both resets from an all-X start with the inputs
idle and fails if any control output (``m_axis_tvalid``, both ``tready``,
``apb_pready``, ``apb_pslverr``) is X or Z 20 ``pclk`` cycles later.
``make scan-shift-fault`` and ``make reset-sim-fault`` plant a swapped scan
input and a never-reset control flop; each check failed on its fault.

Known weaknesses
----------------

The mutant check passes, and these mutants of its draw survived every run.
Each needs a better test. The reasons below come from reading the RTL, not
from a run.

==============================================  ===========================================
Mutant                                          Why it survives
==============================================  ===========================================
``sdeq_status_cdc``: ``waiting_q`` inverted     the cases never start a core read while the
after a read starts                             previous one is still crossing
``sdeq_rsse``: sign bit of one candidate        not analysed yet; probably no case selects
sample inverted                                 that candidate while its z is outside the
                                                10-bit range
``sdeq_reset_sync``: bypass of the core reset   the bench holds ``test_mode`` at 0; it is a
stuck                                           scan-mode path, for the scan shift simulation
``sdeq_ram_64x64``, ``sdeq_ram_128x64``: one    a write with the same data to the same
write enable stuck at 1                         address, or with an empty mask, changes no
                                                stored bit
==============================================  ===========================================

The scan and reset checks have these weaknesses, found by reading them:

* The cell models are X-optimistic: a flop loads on a rise from 0 to X, and
  an ``if`` on an X condition takes its ``else`` branch, so a register can
  look initialized in ``reset-sim`` where silicon would not guarantee it.
* The shift runs on a scan view that drops the functional logic and ties each
  clock gate's enable low, so a functional path that disturbs shift other than
  through a clock or ``SE`` pin is not seen (``SCAN_VIEW=full`` shifts the
  whole netlist, at about 40 times the run time).
* Neither check captures or has delays. Shift hold is left to static timing,
  and capture and test coverage are checked by nothing yet.
* The planted reset fault is one flop that is never reset; a fault that leaves
  an output known but wrong after reset is not tried.

The layout steps after routing have these weaknesses, found in runs 16 and
17 or by reading the scripts:

* Nothing in the flow itself stops a stage that extracts parasitics and then
  writes its database, which loses the router's patches; in run 16 only the
  sign-off command's routing and drc checks caught it. The ECO now writes no
  database from its extracting session, and the final stage writes before it
  extracts.
* The check after streaming reads KLayout's log for joined wire ends; a
  change of that warning's wording would pass unseen. It failed as it should
  on run 16's log.
* The sign-off command's drc ran on 56 of the 280 windows of the die in
  run 17; the other windows were not checked.
* The ECO's footprint check is seen to fail on one planted swap (two sizes of
  buffer); a difference in pin shapes alone is not planted.
