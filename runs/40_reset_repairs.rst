Run 40: reset repairs at the ports and in the crossings
=======================================================

Function only, in the worktree of the repair: ``make eco-sources``, ``make
eco-synth`` and ``signoff run signoff/sdeq_eco.toml`` with ``--only
design,bench``, ``--only coverage,mutants``, ``--only mutants --seed 2`` and
``--only gatesim``, and ``model/test_model.py`` in the patched copy. The RTL
is ``b22c35e`` and the bench ``1e2bcb8``. Nothing was laid out.

Causes
------

The port handshake registers (``pready`` in ``sdeq_apb``, ``ready`` in
``sdeq_control``) took the synchronized reset at the first edge at which it
was asserted, so each port fell one edge after the logic behind it was in
reset. A beat was handed over at ``clk`` edge 3 of a core reset, and an APB
write taken at ``pclk`` edge 2 of an APB reset completed and was then undone.

Each crossing cleared its half of a toggle handshake, and the data held for
it, on the edge at which it told the other side of its reset, and the two
travelled through separate synchronizers. An APB reset cleared the
configuration request and the held word together, and with ``apb_down`` a
cycle behind the request the core landed the zero word (``EN_A`` and
``EN_B`` 0, every beat lost). A core reset cleared the status value and its
acknowledge, so a read whose acknowledge reached the APB side before
``core_down`` was served with 0. Two close core resets let the echo of the
first link the core after the second, and the falling request and the
answer landed as two more transfers after ``tready`` rose.

Fixes
-----

* ``tready`` and ``apb_pready`` are cleared from the third stage of their
  reset synchronizer (``port_reset``), one edge ahead of the domain, and both
  stay driven straight from their flip-flop. The ``tready`` ports have about
  56 ps of margin at SS (577.3 ps clock-to-output in run 36 against 633 ps),
  which a gate behind the domain's reset net would not leave.
* The core reports its reset with a four-phase handshake (``down_q``,
  ``drain_q``, ``core_down_q`` and a registered echo ``echo_q``), and a reset
  during the drain waits for it. The core acknowledges every configuration
  request and lands it only while linked and with the APB side up.
* The held word and clear bits load only at a start. An APB reset clears the
  request a ``pclk`` cycle after ``apb_down_q`` rises, and a start waits a
  cycle after ``apb_down_q`` and the echo fall.
* A core reset changes neither the status value nor its acknowledge. The APB
  side keeps its request through a core reset and starts a read only when
  the last one has its acknowledge (``read_idle``).

The changed registers, from a generic synthesis of each module with the
sync resets mapped to gates:

=====================  ===============================  =====================================
Module                 Registers                        Gates
=====================  ===============================  =====================================
``sdeq_cfg_cdc``       90 to 91: ``echo_q`` added,      200 to 138 cells: the reset gates of
                       ``seen_q`` and ``link_q``        the 70 held registers removed, the
                       replaced by ``down_q`` and       handshake logic added
                       ``drain_q``
``sdeq_status_cdc``    47, unchanged                    471 to 437: the reset gates of
                                                        ``value_q`` (32) removed
``sdeq_apb``           35, unchanged                    387 to 390
``sdeq_control``       unchanged                        one term on ``ready``
``sdeq_reset_sync``    unchanged                        one inverter (``port_reset``)
=====================  ===============================  =====================================

With the release's settings the patched RTL synthesized in 145 s to 101,567
cells and 12,840.2 um2, against 101,619 cells and 12,841.2 um2 for the patch
before the repairs. By instance name, ``u_cfg_cdc`` went from 293 cells (87
flip-flops) to 228 (88), ``u_apb`` from 418 to 420, ``u_control`` from 778 to
781, each reset synchronizer from 14 to 18, and ``u_status_cdc`` from 392 to
391.

Before and after
----------------

The new bench sections failed on the patched RTL as it stood before the
repairs (its ``sdeq_sync`` swapped for the one with the route model, which
changes nothing at zero delay). The ``core_reset`` run, with ``core_down`` a
cycle late, stopped with::

    sdeq_tb: ERROR at 999.900 ns: tready 1 at clk edge 2 of a core reset
    sdeq_tb: ERROR at 2035.352 ns: tready 1 at clk edge 2 of a core reset
    sdeq_tb: ERROR at 3466.320 ns: tready 1 at clk edge 2 of a core reset
    sdeq_tb: ERROR at 3486.800 ns: command 1942, read 0x020: pslverr 0, expected 1

and the ``apb_reset`` run, with ``apb_down`` 600 ps late, with::

    sdeq_tb: ERROR at 3975.158 ns: beat 2038 expected 05f1b3ed, received 05f1a3e9
    sdeq_tb: apb_reset: 2038 of 3359 beats matched, 2798 commands, 3581 clk cycles, 4 errors

Run section by section without the port checks and with no error limit:

=====================================  ==============================  ==============================
Section                                Before                          After
=====================================  ==============================  ==============================
write from ``pclk`` edge 1 of an APB   ``STEP`` reads 0x00000606       0x00000A05
reset
beats through a core reset             a beat taken at ``clk`` edge 3  2 beats, the last at edge 2
9 APB resets in traffic, ``apb_down``  zero word in 4 of 9; 195 of     379 of 379 beats
600 ps late                            379 beats arrived
16 ``SYMBOLS`` reads, zero delay       9 read 0 without ``pslverr``    5 ``pslverr``, 11 served 20
16 ``SYMBOLS`` reads, ``core_down``    16 read 0 without ``pslverr``   4 ``pslverr``, 12 served 20
late
16 reset pairs, ``core_down`` late     ``APPLIED`` not 0 in 13         ``APPLIED`` 0 in 16
=====================================  ==============================  ==============================

The checks of the repaired patch:

=============================================  =============================================
Check                                          Result
=============================================  =============================================
``--only design,bench``                        PASS, 12 runs, 1.6 s of simulation, 114,096
                                               ``clk`` cycles (104,841 before)
``--only coverage,mutants``                    lines 99.4%, branches 99.3%; 28 of 30 and 20
                                               of 20 (the two RAM mutants survive)
``--only mutants --seed 2``                    28 of 30 and 18 of 20
``model/test_model.py``                        9 tests pass
``--only gatesim``                             the synthesized netlist passes all 48 runs
                                               (12 runs from three random starts and all
                                               ones); the final netlist has no database
                                               yet, so the check fails
every case under 20 route settings             231 of 240 runs pass; ``clip`` fails under
                                               six settings and ``test_mode`` under three,
                                               all with a late request route
random reset probe, 90 runs of 300 resets      no error; ``tready`` at most 78.7 ns after
                                               the later pin rose
=============================================  =============================================

The second draw first left ``u_cfg_cdc.down_q`` stuck at 0 in its hold term.
The configuration writes taken as a short core reset begins (``1e2bcb8``)
kill it: four of eight read ``APPLIED`` as 0x11.

What failed or was not checked
------------------------------

* The ECO stage, the gate-level runs on the ECO's final netlist and the
  sign-off of ``signoff/sdeq_eco.toml`` were not run on this patch.
* With a request route a cycle late, the ``clip`` run's live transfers act a
  cycle later than its case expects, and in the ``test_mode`` run a core
  reset that falls one cycle after the last beat drops its output. Both cases
  fix their timing at zero delay.
* The second draw's ``read_start`` mutant (``handle & ~pwrite &
  core_register`` stuck at 1) survives every run, and its cause was not
  analyzed.
* The random reset probe and the per-section runs are not kept in
  ``tests/``.
* The reset synchronizer's third stage now drives two registers beside the
  fourth. Its timing is a ``clk``-domain path like any other and was not
  looked at before layout.
