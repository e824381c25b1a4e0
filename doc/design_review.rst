Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later from the same two
documents. Each row gives the failing case that was shown, its severity, the
fix now in :doc:`spec` (or the reason for none), and the test or run that
covers it. Rows DR-1 to DR-12 are from the first review and SR-1 to SR-3 from
the second. Rows DR-13 to DR-16 are from the review of the release 1.2 change
(the ``CLIP`` count, a functional ECO), which had the requirements, the plan
and the released design's documents and sources. Row DR-17 is a failure found
in simulation at 5 to 7 feedforward taps, whose fix moves the reference tap
and rounds the FIR products at those sizes. Rows DR-18 to DR-20 are from the
review of that move, which had the requirements and the plan only. Its cases
were worked with a scratch model of the specification's arithmetic, with a
slicer in place of the trellis. The fixes of DR-18 and DR-19, the leak and the
rounding at 4 taps, are a later change to the adaptation, reviewed in the same
way in rows DR-21 onward.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The look-ahead step formed a tentative decision and then a second
       feedback sum, slice and metric in one cycle: about 1.9 ns at SS against
       1.111 ns, and the history could take a decision from a newer
       coefficient version than its metric.
     - high
     - Two look-ahead levels. Taps 3 to 7 are subtracted per survivor one step
       ahead, and the 64 tentative decisions are registered with the 64 branch
       metrics that they were formed from.
     - RSSE synthesized and timed alone at SS (worst paths in ``runs/``); the
       full block's placed timing; every output beat bit-exact against the
       model.
   * - DR-2
     - With A = B, the partial-load ratio (A + S) / (2A + S) is at most 60% only
       if S is at most A/2; an RSSE near a third of the cells gives 63 to 67%.
     - high
     - A lean RSSE (shared multiples, shared per-dimension errors, no spare
       registers), and a table of cells, flops and power per unit at the first
       synthesis with the workload's activity, before layout.
     - Per-unit power table in ``runs/``; the power-ratio script on the final
       netlist with the bench's full, idle and partial runs.
   * - DR-3
     - Branch B disabled with a tap at 0.75: a core reset gives B's gated
       registers no clock edge, so the tap keeps 0.75 and model and design
       differ when B is enabled again. The same holds for a reset in an idle
       gap and for an APB reset while the bus is quiet.
     - high
     - Every clock gate of a domain is held open while its synchronized reset
       is asserted; the minimum reset length is 4 cycles of each clock.
     - Bench runs ``core_reset`` (reset in an idle gap with branch B disabled)
       and ``apb_reset`` (reset while quiet); gate-level runs from random
       starts.
   * - DR-4
     - With one read and one write per symbol, one delay setting reads the
       address written in the same cycle, and after a core reset the first
       reads return words from before it.
     - high
     - Delay 0 comes from a bypass register, delays 1 to 63 read earlier words,
       and a fill count makes unwritten words read as zero.
     - Bench run ``deskew`` (delays 0 and 63, and right after a core reset),
       with an SRAM model that returns X on a same-cycle read.
   * - DR-5
     - A disabled tap isolated by its clock gate alone keeps multiplying a held
       coefficient, so its product stays in every output.
     - high
     - A disabled tap is set to zero at its register input and then gated.
     - Bench run ``taps`` (feedforward and feedback taps disabled with non-zero
       coefficients in mid-stream).
   * - DR-6
     - A reference tap on the mid-symbol sample starts on a closed eye (about
       77% wrong slices per axis), so decision-directed adaptation never
       starts.
     - high
     - The earlier sample of a beat is the symbol instant, and the reference tap
       is the even tap nearest the centre (tap 2 for 4 to 7 taps).
     - Model test of acquisition at every ``FF_TAPS`` from 4 to 7; the bench's
       ``workload`` run.
   * - DR-7
     - The paper's feedback update adds the step times error times decision
       although the feedback is subtracted, so a tap moves away from a single
       echo until it saturates.
     - high
     - The feedback update subtracts that term.
     - Model test with a single echo on feedback tap 2 converging to it; bench
       runs on channels with post-cursor echoes.
   * - DR-8
     - A core reset alone clears the core's half of the configuration handshake,
       so the core can run on reset values while the registers say otherwise;
       sampling held data at reset exit can tear a field.
     - medium
     - The core requests the configuration when its reset ends, and ``tready``
       stays low until it lands. The core reports the reset in a four-phase
       handshake and lands nothing until it completes. A core reset changes
       no line that the APB side reads as a request or an acknowledge, and an
       APB reset clears the configuration request only after the core has
       seen the reset. A core read in flight ends with ``apb_pslverr`` or with
       the value from before the reset (:doc:`spec`, Resets).
     - Bench run ``core_reset`` (non-default configuration, a read in flight, an
       access in the first cycle after the reset, reads placed against the
       reset, pairs of close resets).
   * - DR-9
     - The compare sees metric plus branch metric, whose spread can reach twice
       the largest branch metric, so 12-bit modulo compare can keep the worse
       path.
     - medium
     - Branch metrics saturate at 1023, so compared candidates differ by at
       most 2046.
     - Proof in :doc:`spec`; the model asserts the spread in every step of
       every case; bench run ``limits`` (severe channel at start-up, noise
       bursts).
   * - DR-10
     - A configuration write reaches the core 2 or 3 edges after its toggle,
       so the first symbol with it moves between runs.
     - medium
     - A configuration applies from the next accepted symbol after it lands,
       whose index ``APPLIED`` records; tests change the configuration only in
       gaps longer than a transfer.
     - Bench run ``taps`` (changes in gaps, ``APPLIED`` read back).
   * - DR-11
     - ``set_max_delay -datapath_only`` is not an OpenSTA option, so the SDC
       fails to read.
     - medium
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold`` on
       the same paths.
     - ``signoff run --early`` in CI (sdc, constrained, exceptions).
   * - DR-12
     - The cell ceiling of 100,000 lets synthesis hold 150,000 cells, and the
       limits carry no goal on clock insertion or skew.
     - medium
     - Not adopted. The ceiling is twice the estimate because synthesis
       settings alone move the count by half; the design is held near 50,000
       cells by the sizing rule. Insertion and skew are measured over every
       register and SRAM clock pin by the project's own script, because the
       sign-off command's clock figures leave out macro clock pins.
     - Cell count in the runs table at every synthesis; the clock script in
       ``make signoff``.
   * - SR-1
     - Branch B is disabled while its FIR output register holds +40: the closed
       gate keeps +40 in the combiner for every later symbol, and symbols still
       in the FIR lose B's half on the wrong scale.
     - high
     - Branch enables travel with each symbol. A branch's stages load only for
       symbols that carry its enable, and the combiner uses a branch's sum
       only for such symbols, so its gates close after its last symbol.
     - Bench run ``taps`` (branch B disabled and enabled again in mid-traffic).
   * - SR-2
     - The partial-load formula assumes a disabled branch uses nothing; with 10%
       of B left (leakage, ungated clock), 60% needs S at most A/4.
     - high
     - The budget in :doc:`spec` (Power) counts B's remainder kB: S must be at
       most A/2 - (5/2)kB. The split is measured at the first synthesis.
     - Per-unit power table in ``runs/``; the power-ratio script on the final
       netlist.
   * - SR-3
     - A reset pin that falls near a clock edge clears the synchronizer at
       once, so the internal reset reaches some flops before the edge and some
       after it (a false output beat, a short gated-clock pulse).
     - medium
     - Each reset synchronizer is followed by two ordinary flops, so the
       internal reset is asserted and released on a clock edge; they are
       counted in the minimum reset length.
     - Sign-off crossings check (the raw reset reaches only synchronizer
       chains); bench reset runs.
   * - DR-13
     - Saturation is applied in the trellis to the candidates, so the output
       unit receives only the limited 10-bit value: a beat whose rounded I is
       511 and one whose I was 700 both arrive as 0x1FF, and a count of
       clipped beats formed there miscounts. A clip flag carried from the
       trellis would add registers on the survivor loop's selects, which close
       with 3 ps of setup margin.
     - high
     - ``CLIP`` counts beats whose I or Q is at full scale (-512 or 511),
       formed in the output unit from the beat. No flag passes through the
       trellis or the traceback.
     - Bench run ``clip`` (beats at 511, -512 and just inside, on I, on Q and
       on both, and clipped beyond full scale, checked against the model).
   * - DR-14
     - The beat register's clock gate opens only for an output beat or a
       reset. A clear that lands in a gap in ``tvalid`` would find it closed,
       and a later read would still return the old count. Widening that gate's
       enable would reload the beat between beats and change
       ``m_axis_tdata`` there.
     - high
     - The count has its own clock gate, enabled by a counted beat, a landing
       clear or the core reset. The beat register's gate is unchanged.
     - Bench run ``clip`` (a clear in a gap and clears landing on beats, each
       followed by a read); the output beats of every release 1.1 run
       unchanged.
   * - DR-15
     - A new flip-flop joined to its scan chain by a bare wire from a
       neighbour on a leaf whose clock arrives later fails hold at FF, and the
       release's timing ECO only swaps masters, so it cannot repair it.
     - high
     - Each new flip-flop is stitched between flip-flops on the same leaf, or
       the ECO stage puts a delay cell on the new link.
     - The ECO stage's hold report at FF on every new scan link, the scan
       shift simulation at the new chain lengths, and the sign-off slack
       check in shift.
   * - DR-16
     - Word 13 lay outside the APB decode (words up to 12), so a read of 0x034
       would end with ``apb_pslverr`` and zero data.
     - low
     - The APB decode and its read response include word 13. Offsets from
       0x038 up stay unmapped.
     - Bench run ``clip`` (every ``CLIP`` read, and a read of 0x038 ending
       with ``apb_pslverr``); the ``apb`` run's read of 0x034.
   * - DR-17
     - With the reference on tap 2 at 5 to 7 taps, feedforward tap 4 holds the
       symbol of feedback tap 1, and at 7 taps tap 6 that of feedback tap 2.
       The error cannot see a change that moves such a pair alike, so the pair
       walks. On a noise-free channel at 7 taps, feedback tap 1 reached 342
       and feedforward tap 4 337 in 250,000 symbols, and 1 decision in 93 of
       the last 50,000 was wrong. With the reference moved, the truncated
       FIR products still left Q about half an LSB low per non-zero product,
       and 10, 78 and 295 of about 59,477 noise-free decisions were wrong at
       5, 6 and 7 taps.
     - high
     - The reference is the last even tap (2, 4, 4 and 6 for 4 to 7 taps), so
       every feedback tap holds a symbol older than any feedforward sample.
       The pipeline, the traceback and the output timing do not change, and
       a symbol is decided ``R/2`` beats after it is sent. At 5 to 7 taps
       each FIR product is rounded to nearest, which removes the Q bias, and
       ``PARAM`` bits 7:4 give the reference. The block's 4 taps keep tap 2.
       The 4-tap products are rounded too since DR-19.
     - Model test of shared symbols (none at 4 to 7 taps, and both pairs
       found with the reference on tap 2); the model test of a noise-free
       channel (no wrong decision at 4 to 7 taps); ``make eco-taps-sim`` at
       5 to 7 taps.
   * - DR-18
     - At 4 and 6 taps, the tap after the reference (tap R+1) holds the sample
       half a symbol before the decided instant, which carries the tail of
       the symbol on feedback tap 1. At 6 taps on a channel whose half-symbol
       response is [1, 0.5] (an echo half a symbol after the main ray), tap 5
       holds exactly half of feedback tap 1's value, so moving both branches'
       tap 5 by 2 and feedback tap 1 by 1 changes no output. With STEP 0x0606
       on a noise-free channel, branch A's tap 5 reached -2041 of the -2048
       rail in 1.52 million symbols and feedback tap 1 -1014. At 4 taps tap 3
       walked the same way (-2016 in 1.6 million symbols), with 4 wrong
       decisions by 320,000 symbols and 101 by 1.52 million. At 5 and 7 taps
       feedback tap 1 stayed within 16.
     - medium
     - Every feedforward tap leaks one LSB toward its starting value in 64
       updates at the default step (DR-21 and DR-22 set the rest). Moving the
       reference or holding tap R+1 at zero is not enough. On a pulse of 0.3
       half a symbol either side with an echo of
       0.3 half a symbol late, the project's model walked at every size
       without the leak: at 4 taps with the reference moved to the oldest tap
       (tap 2 at -455 - 1,498j after 1.2 million symbols), and at 5 to 7 taps
       with rounded products (the 7-tap reference at 578 + 212j) (runs/44).
     - Model test of that channel at 4 to 7 taps over 300,000 symbols (no
       part beyond 128 from its start, at most 5 wrong decisions), which
       fails on the model without the leak at every size; the ``taps`` run
       of the bench (60,000 symbols of the channel, bit-exact against the
       model).
   * - DR-19
     - The block's 4 taps keep truncated FIR products, and the model gives 1
       wrong decision in 59,478 on a noise-free channel at the default STEP,
       with Q about 3.9 LSB low, a quarter of the 16-LSB decision margin.
     - medium
     - Every product is rounded to nearest at 4 taps too, as at 5 to 7 taps.
     - The model test of a noise-free channel (no wrong decision at 4 taps).
       On DR-18's channel a probe with the leak and truncated products made
       13 to 24 wrong decisions in 580,000 symbols at 4 taps, and none with
       rounded ones (runs/44).
   * - DR-20
     - At 5 to 7 taps a write of ``TAP_EN`` 0x00007F0F (the 4-tap reset value)
       clears the reference tap's ``FF_EN`` bit, so the reference is set to
       zero at the end of the step, and setting the bit again restores 0,
       not 1.0. With 5 taps on a channel without echo, 19,482 of about
       19,800 decisions were wrong. The same holds for tap 2 at 4 taps.
     - low
     - The interface tells you to keep the reference tap's bit set and says
       that a re-enabled reference restarts from zero and comes back toward
       1.0 only by the leak, or at once at a core reset. A bit that reads as
       1 and ignores writes, or a re-enabled reference that restarts at 1.0,
       would change the laid-out register file and is not made.
     - None.
   * - DR-21
     - With a fixed leak period of 64, ``MU_FF`` 9 to 15 leaves every
       feedforward increment at zero (``|v|`` is at most 256), so the leak
       alone acts. On one branch at 5 taps with an early ray (T/2 response
       0.075, 0.25, 0.375, 1, 0.3 at gain 0.85), trained at ``MU_FF`` 6 to
       tap 0 at 71, tap 2 at -299 and the reference at 1216, setting
       ``MU_FF`` 9 gave the first wrong decision 3,563 symbols later and 70%
       wrong after that. At ``MU_FF`` 8, where only ``|v|`` of 129 or more
       gives an increment, the same channel at gain 0.55 failed after 14,469
       symbols.
     - high
     - The leak period is 64 updates up to ``MU_FF`` 6, 128 at 7 and 256 at
       8, and there is no leak from 9, where the taps cannot move. With a
       period of 256 at ``MU_FF`` 8 the gain-0.55 case made no wrong decision
       in 4 million symbols.
     - The bench's ``taps`` run adapts at ``MU_FF`` 8 and its ``limits`` run
       at 15, bit-exact against the model. No case adapts at ``MU_FF`` 7, and
       no test plays a trained channel at ``MU_FF`` 7 to 15.
   * - DR-22
     - With both branches enabled and no leak on the reference taps, the two
       references and feedback tap 1 can move together unseen. Branch A with
       the 0.3 pulse and branch B with the same pulse plus an echo of 0.2 one
       symbol late at gain 0.9, noise-free at 4 taps: after 4 million
       symbols branch B's reference reached the rail (2008 + 2021j) and A's
       245 - 1803j. With 1 LSB of noise the error power was 1.6 dB above that
       with the references held equal, a loss of margin and of diversity
       gain. No decision failed in 20 million symbols.
     - medium
     - The reference taps leak too, their I part toward 1024 and their Q
       part toward 0. Both cases then held over 10 million symbols, and a
       single branch whose reference needs 1854 settled at 1859 against 1849.
     - Probe of the two-branch case with the project's model (runs/44).
   * - DR-23
     - The leak count's rule left open whether it advances while ``FF_EN``
       enables no tap. The two readings put every later leak 36 symbols
       apart after 100 symbols with ``FF_EN`` at 0, so a model and RTL that
       read it differently would not match.
     - low
     - The count advances for every symbol at stage 10 that carries the
       branch's enable while ``ADAPT_FF`` is set, whatever ``FF_EN`` holds.
     - The bench runs bit-exact against the model, whose count follows
       that rule; no case holds ``FF_EN`` at 0 with ``ADAPT_FF`` set.
   * - DR-24
     - The specification formed the rounded product as its truncated value
       plus its half bit, added at stage 3, which reads as adding every half
       bit. The ``cQ*dQ`` product of ``pI`` is subtracted, so its half bit
       must be too (``cQ`` 8, ``dQ`` 64 gives -1 by the formula and 0 the
       other way).
     - low
     - The specification gives the formula alone. The RTL adds each half bit
       with its product's sign, so the ``cQ*dQ`` half bit is subtracted.
     - The bench, bit-exact against the model, whose products follow the
       formula.
