sdeq specification
==================

``sdeq`` is the space-diversity adaptive equalizer of the E-band modem
receiver. It takes one symbol per core cycle from each of two antenna
branches, removes their differential delay, filters each branch with a
fractionally spaced complex FIR, adds the two, and decides 64-QAM symbols
with a four-state reduced-state trellis whose survivors carry their own
decision feedback. Every feedforward and feedback tap adapts each symbol by
sign-error LMS from one joint error. Decisions are traced back through four
SRAM banks and leave in order with the equalized sample.

The block is hardened flat on ASAP7 with a 900 MHz core clock (``clk``) and a
200 MHz APB clock (``pclk``) that is asynchronous to it. Ports and registers
are listed in :doc:`interface`. The LMS structure and the number formats that
the paper gives are those of *A Solution for Efficient Reduction of
Intersymbol Interference in Digital Microwave Radio* (Orlic and Lutovac),
section II. This document fixes everything that the paper leaves open, and it
is exact: the reference model in ``model/`` computes every output beat from it
bit for bit.

Notation
--------

All arithmetic is on integers. ``floor(v / 2^k)`` is an arithmetic right
shift. ``sat(v, w)`` clamps ``v`` to the ``w``-bit two's-complement range
``[-2^(w-1), 2^(w-1) - 1]``. ``clamp(v, lo, hi)`` clamps to ``[lo, hi]``. A
complex value has an I (real) and a Q (imaginary) part, each handled as its
own integer.

Steps
-----

The datapath moves only when a symbol is accepted. A *step* is a ``clk`` cycle
in which the pipeline advances. Symbols and steps are numbered from 0 after
each core reset: symbol ``n`` is the ``n``-th accepted symbol, and during step
``n`` the input stage holds symbol ``n``. Every stage of the pipeline works in
each step on the symbol that it holds, and a stage that holds symbol ``n``
during step ``n + k`` is said to be *stage k*. Registers change only at the end
of a step, so the output lags the input by a fixed number of accepted symbols,
not cycles. When nothing is accepted every stage holds and its clocks are
gated off.

Stages 0 to 10 hold symbols from step 0 onwards. During the first steps after
a reset the later stages hold the reset values of their registers, and every
register of the datapath resets to zero unless this document says otherwise.
These stages compute on those values like on any other. Only the effects that
this document qualifies by *a symbol at stage k* (coefficient updates,
traceback writes, the lock average, output beats) wait for a real symbol,
which reaches stage ``k`` at step ``k``.

Acceptance
----------

Each branch's ``tvalid`` and ``tdata`` are registered at the port in every
cycle (the handshake ``tvalid && tready``). The acceptance rule uses the branch
enables ``EN_A`` and ``EN_B`` of the configuration in force:

=================  ==================================================
Enables            A beat pair is accepted when
=================  ==================================================
both               both branches present a beat
A only             branch A presents a beat (branch B is ignored)
B only             branch B presents a beat (branch A is ignored)
none               never
=================  ==================================================

With both branches enabled, a cycle in which exactly one branch presents a beat
is dropped, and it sets the sticky status bit ``MISMATCH``. Both ``tready``
outputs are low while the core is in reset and until the configuration
requested at the end of the reset has landed, and high otherwise. They fall
one ``clk`` edge before the core's registers take the reset (see Resets), so
no beat is handed over in a cycle in which the logic behind the port is in
reset. There is no backpressure.

Sample format
-------------

A beat carries two T/2-spaced complex samples in offset binary:

=======  =====================================================
Bits     Field
=======  =====================================================
7:0      I of the earlier sample, which is the symbol instant
15:8     Q of the earlier sample
23:16    I of the later sample, midway to the next symbol
31:24    Q of the later sample
=======  =====================================================

The input stage converts each field to an 8-bit two's-complement value by
subtracting 128 (inverting bit 7).

Configuration and when it applies
---------------------------------

The configuration is the set of APB registers ``CTRL``, ``STEP``, ``DESKEW``,
``TAP_EN`` and ``LOCK`` (:doc:`interface`). It reaches the core as one transfer
across the clock domains. A transfer that lands in the core applies from the
next symbol accepted after it landed: if that symbol is ``n``, symbol ``n`` is
accepted under the new branch enables, and every stage works with the new
configuration in step ``n`` and later. In other words, each stage works in step
``t`` with the configuration of symbol ``t``, except for the branch enables,
which each symbol carries with it through the pipeline. The core records
``n`` in the register ``APPLIED`` when symbol ``n`` is accepted, and until then
``APPLIED`` reads the previous index.

When the branches are enabled or disabled in mid-traffic, each symbol is
processed with the enables under which it was accepted: a branch's stages
handle only the symbols that carry its enable, and the combiner uses a
branch's output only for such symbols. While a branch is disabled, its deskew
buffer, delay line, product and sum registers and coefficients keep their
contents, and the branch resumes from them when it is enabled again.

Tests that compare output with precomputed beats change the configuration
only during a gap in ``tvalid`` that is longer than a configuration transfer
(64 ``clk`` cycles are enough at the nominal clock ratio), so that the first
symbol under the new configuration is the first symbol after the gap.

Deskew
------

Each branch has a circular buffer of 64 words in one 64x64 SRAM, a 6-bit
write pointer ``w`` and a fill count ``f`` (0 to 64), both reset to zero. For
each symbol that carries the branch's enable, at stage 0, with ``D`` the
branch's ``DELAY`` field:

* the deskewed sample is the input sample if ``D`` is 0, the word at address
  ``(w - D) mod 64`` if ``D`` is 1 to 63 and ``f >= D``, and zero otherwise;
* the input sample is written at address ``w``;
* ``w`` is incremented modulo 64 and ``f`` is incremented up to 64.

The read and the write of one step never meet on one address, because delay 0
takes the sample from a bypass register matched to the read latency of the SRAM
and delays 1 to 63 read words that earlier steps wrote. The deskewed sample
enters the branch's delay line at stage 1. A word that has not been written
since the core reset reads as zero, so no stale word reaches the FIR.

Feedforward filter
------------------

Each branch has a T/2-spaced complex FIR of ``FF_TAPS`` taps (4 to 7; the
design uses 4). Write ``s(2r)`` for the earlier sample and ``s(2r + 1)`` for the
later sample of the branch's ``r``-th deskewed beat, counting only the symbols
that carry the branch's enable. For the symbol whose deskewed beat is ``r``,
the tap data are::

    d_j = s(2r - j)        j = 0 .. FF_TAPS - 1

so even taps hold symbol-instant samples. Tap 0 is the newest sample.

The reference tap ``R`` is the last even tap, which holds the oldest
symbol-instant sample of the line. It starts at 1.0, and every other tap starts
at 0. The other taps hold later samples, and with 4 and 6 taps also the sample
half a symbol older than the reference. No feedforward tap holds the
symbol instant of a feedback tap. The symbol decided for deskewed beat
``r`` is the one whose instant is ``s(2r - R)``, in beat ``r - R/2``:

==========  =================  =========================
FF_TAPS     Reference tap R    Decided symbol instant
==========  =================  =========================
4           2                  ``s(2r - 2)``, beat r - 1
5           4                  ``s(2r - 4)``, beat r - 2
6           4                  ``s(2r - 4)``, beat r - 2
7           6                  ``s(2r - 6)``, beat r - 3
==========  =================  =========================

Coefficients are 12-bit two's complement with 10 fraction bits (1.0 is 1024).
Each product is rounded to the nearest integer, ties up, before summing. The
paper truncates instead, but Q adds two products per tap, so truncation leaves
it about half an LSB low for every product with a non-zero coefficient, and
that bias costs decisions on a clean channel (design review DR-17 and DR-19).
For coefficient ``c`` and tap data ``d``, during stage 2::

    pI_j = floor((cI*dI + 512) / 1024) - floor((cQ*dQ + 512) / 1024)
    pQ_j = floor((cI*dQ + 512) / 1024) + floor((cQ*dI + 512) / 1024)

and during stage 3 the branch output is ``y = sum over j of p_j`` (13 bits
each part, which cannot overflow). The coefficients used for a symbol are
those in force during the step in which it is at stage 2.

Combiner
--------

At stage 4 the combiner forms one sample per symbol. With both enables
carried, ``y = floor((yA + yB + 1) / 2)`` for each part (the halved sum,
rounded half up), so that the decision scale is the same with one branch or
two and each reference tap at 1.0 starts on scale. With one enable carried,
``y`` is that branch's output.

Decisions and trellis
---------------------

**Constellation.** The 64-QAM levels on the sample scale are ``16*L`` with
``L`` in {-7, -5, -3, -1, 1, 3, 5, 7}. A decision is coded by a 3-bit
two's-complement index ``u`` per dimension, ``L = 2u + 1``, value ``32u + 16``.
The 6-bit decision code is ``{uQ, uI}`` (``uQ`` in bits 5:3).

**Halves and states.** A dimension's half ``h`` is 0 for the positive levels
and 1 for the negative ones, so ``h`` is the sign bit of ``u``. The quadrant of a
decision is ``2*hQ + hI``. The trellis has four states, and the state after a
decision is its quadrant. Every state can follow every state.

**Slicing within a half.** For a value ``v`` and a half ``h``::

    u = clamp(floor(v / 32), 0, 3)     if h = 0
    u = clamp(floor(v / 32), -4, -1)   if h = 1

**Feedback product.** For a feedback coefficient ``b`` and a decision with
levels ``LI`` and ``LQ``::

    t(x, L) = sign(L) * floor(x * |L| / 64)
    fI = t(bI, LI) - t(bQ, LQ)
    fQ = t(bI, LQ) + t(bQ, LI)

This is ``b * a`` on the sample scale (a coefficient LSB is 1/1024, a level is
16), with ``x * |L| / 64`` rounded down. The multiples ``floor(x * k / 64)``
for ``k`` in {1, 3, 5, 7} are formed once per step, for every feedback
coefficient, from the coefficients in force during that step, and registered.
Level 1 and level 2 read this register during their step, so they use the
coefficients of the step before. The tap-2 product of a symbol is formed at
level 1 and its tap-1 product at level 2, so ``b_2`` is read one step earlier
than ``b_1``.

**Survivors.** Each state ``s`` has a 12-bit path metric ``M_s`` (modulo 4096),
a 2-bit pointer ``P_s`` to its predecessor state, and a history ``H_s`` of its
last seven decisions (``H_s[0]`` the newest). All reset to zero.

**Level 1 (stage 5).** For each state ``r`` (the survivors after the trellis
step of symbol ``n - 3``) and each state ``q``, with feedback coefficients
``b_1`` to ``b_7`` and ``A[p][r][q]`` the tentative decisions registered by
level 2 in the step before (for symbol ``n - 2``)::

    T[r][q] = y(n) - sum over i = 3..7 of f(b_i, H_r[i - 3])
                   - f(b_2, A[P_r][r][q])

**Level 2 (stage 6).** For each state ``q`` (the survivors after symbol
``n - 2``) and each state ``s``, with ``T`` registered by level 1 and
``A[p][q][s]`` registered by level 2 in the step before (for symbols ``n``
and ``n - 1``)::

    z[q][s] = T[P_q][q] - f(b_1, A[P_q][q][s])

For each half ``h`` of each dimension, the decision within the half is sliced
from ``z`` and its error is ``e = 16*L - z`` (decision minus output, as in the
paper). For each next state ``x = 2*hQ + hI``::

    BM[q][s][x] = min(1023, |eI(hI)| + |eQ(hQ)|)
    A[q][s][x]  = {uQ(hQ), uI(hI)}
    S[q][s][x]  = {eQ(hQ) < 0, eI(hI) < 0}

and ``z[q][s]`` is kept as the candidate equalized sample. The branch metric,
the decision and the error sign of one entry always travel together, so a
survivor's history always holds the decision that its metric was formed
from, and no step holds two feedback evaluations in series. The
per-dimension errors are shared by the 64 metrics.

Every reader of the results of level 1 and level 2 selects them by the
pointers ``P`` that the add-compare-select produces in the same step. The
design therefore selects them at the end of that step with the new pointers,
and registers only the 4 values of ``T`` and the 16 branch metrics,
decisions, error signs and candidate samples that the next step can read.
The arithmetic and the results are those written above.

**Add-compare-select (stage 7).** For each next state ``x``, each state ``s``
offers the candidate ``c_s = (M_s + BM[P_s][s][x]) mod 4096``. Candidate ``a``
is less than ``b`` when ``(a - b) mod 4096 >= 2048``. The least candidate wins,
ties going to the lowest ``s``; call the winner ``w``. Then::

    M_x     = c_w
    P_x     = w
    H_x     = [A[P_w][w][x], H_w[0], ..., H_w[5]]
    G_x     = H_w[6]              (the decision that leaves the history)
    S'_x    = S[P_w][w][x]
    Z'_x    = z[P_w][w]
    B'_x    = BM[P_w][w][x]

The loop that closes in one cycle is the add of the registered branch
metric, the four-way compare, and the select of metric, pointer and history
together with the selection of the level-1 and level-2 results by the new
pointers. Everything else is computed ahead.

**Modulo metric.** Branch metrics saturate at 1023. Because every state can
follow every state, each new metric is at most the least old metric plus 1023
and at least the least old metric, so the spread of the metrics after a step
is at most 1023. The candidates compared in one step then lie within
``1023 + 1023 = 2046`` of each other, less than half of 4096, so the modulo
compare always picks the least. The metrics start equal (zero), so the bound
holds from the first step.

**Best state (stage 8).** The best state ``x*`` is the least of ``M_0`` to
``M_3`` by the same compare, ties going to the lowest. For symbol ``n`` the
block registers: the joint error sign ``S'_(x*)``, the equalized sample
``sat(Z'_(x*), 10)`` per part, the error magnitude ``B'_(x*)``, the best state
``x*``, each state's pointer ``P_x`` and decision ``H_x[0]``, and the feedback
regressor ``[H_(x*)[1], ..., H_(x*)[6], G_(x*)]``, which holds the decisions
``a(n - 1)`` to ``a(n - 7)`` along the best path.

Adaptation
----------

Every coefficient update is a delayed sign-error LMS step from the one joint
error of the best path. The error sign of symbol ``n`` is registered at stage
8, registered again beside each branch and beside the feedback taps at stage 9,
and used at stage 10. A sign bit of 0 means ``+1`` (error zero or positive),
1 means ``-1``. For an error sign ``(sI, sQ)`` and a complex value ``d``::

    vI = sI*dI + sQ*dQ
    vQ = sQ*dI - sI*dQ

which is ``csgn(e) * conj(d)``. With the step exponent ``mu`` (0 to 15) the
increment of each part is ``v`` if ``mu`` is 0 and otherwise ``v / 2^mu``
rounded to the nearest integer with ties toward zero::

    floor((v + 2^(mu-1) - 1 + neg) / 2^mu)      neg = 1 if v < 0, else 0

Ties go toward zero so that the rounding does not bias the increments. A
feedback value ``16*(+-LI +-LQ)`` is a multiple of 32, so at ``mu`` 6 half of
the feedback increments are exact halves.

No feedforward tap may hold the symbol of a feedback tap. Such a pair adds and
subtracts the same value, so the error cannot see a change that moves both
taps alike. The reference tap is placed so that every feedback tap holds a
symbol older than the sample on any feedforward tap (Feedforward filter).

A T/2-spaced line still has such directions whenever the channel's response
is short against it. The samples on the taps are then sums of fewer symbols
than there are feedforward taps and feedback taps, so some change of several
taps together leaves every output unchanged. A noise-free pulse of 0.3 half a
symbol either side of its peak, with or without an echo half a symbol after
the main ray, gives one at every tap count, and at 4 and 6 taps the tap after
the reference and feedback tap 1 take part in it. With both branches enabled,
the two reference taps and feedback tap 1 form another one. The sign-error
update has nothing to hold the taps back along such a direction. The rounding
of the products and of the increments pushes them along it instead, and they
walk until a coefficient reaches its rail and the decisions fail. To avoid
this, every feedforward tap leaks toward its starting value (design review
DR-18 and DR-22).

**Feedforward taps (stage 10).** For a symbol at stage 10 that carries the
branch's enable, with ``ADAPT_FF`` set, each enabled tap ``j`` adds the
increment formed from the tap data ``d_j`` with which that symbol was filtered
and step ``MU_FF``, saturating at 12 bits.

**Leak (stage 10).** Each branch counts, modulo 256 and from 0 after a core
reset, the symbols at stage 10 that carry its enable while ``ADAPT_FF`` is
set, whatever ``FF_EN`` holds. In each of these updates the branch also
decides whether its next update leaks: it does if the count after this
update, modulo ``P``, is ``P - 1``, with ``P`` given by ``MU_FF`` at this
update. The first update after a core reset does not leak. With ``MU_FF``
held, every ``P``-th update leaks:

=========  =====================
``MU_FF``  Leak period ``P``
=========  =====================
0 to 6     64
7          128
8          256
9 to 15    none
=========  =====================

In such an update each enabled tap moves one LSB toward its starting value in
each part (the reference's I part toward 1024, every other part toward 0, and
a part already there stays) instead of adding its increment, so the update
adder is the same as without the leak, and one increment in ``P`` is lost.
At the default step the leak is 1/64 LSB a symbol, about ten times the walk's
rate on the channels above and small against the increments of a tap that the
error drives. The period grows with ``MU_FF`` above 6 so that the leak stays
small against the smaller increments. From ``MU_FF`` 9 every feedforward
increment is zero (``|v|`` is at most 256), so the taps cannot walk and do not
leak (design review DR-21).

**Feedback taps (stage 10).** For a symbol at stage 10, with ``ADAPT_FB`` set,
each enabled tap ``i`` subtracts the increment formed from the decision value
``16*L`` of ``a(n - i)`` in the regressor and step ``MU_FB``, saturating at 12
bits. The paper's equation 3 adds this term, but the feedback sum is
subtracted from the filter output, so adding it would move the tap away from
the echo. The sign is corrected here.

**Disabled taps.** At the end of every step, a tap whose enable bit is 0 is set
to zero, so it contributes exactly zero to the filter or the feedback, and its
register is then clock-gated. The adapted value is not kept: a tap that is
enabled again starts from zero. The feedforward tap enables ``FF_EN`` apply to
both branches alike, and a branch that is disabled keeps its enabled taps'
values.

**Coefficient versions.** An update made for symbol ``n`` takes effect at the
end of step ``n + 10``. A symbol is filtered at stage 2, so the feedforward
coefficients that filter symbol ``n`` include the updates of symbols up to
``n - 9``. The feedback multiples read during step ``t`` include the updates
of symbols up to ``t - 12``.

Traceback
---------

Each symbol at stage 9 writes one 64-bit word, the word of symbol ``n``, into
bank ``floor(n / 128) mod 4`` at address ``n mod 128``:

==========  ================================================================
Bits        Field
==========  ================================================================
8s+1:8s     pointer ``P_s`` of state ``s`` (s = 0 to 3)
8s+7:8s+2   decision code ``H_s[0]`` of state ``s``
41:32       equalized sample I
51:42       equalized sample Q
57:52       decoded decision, written back later under the write mask
63:58       zero
==========  ================================================================

Phase ``P`` is the time in which the words of symbols ``128P`` to
``128P + 127`` are written. During phase ``P``:

* bank ``P`` takes the new words;
* a new traceback starts from the best state of symbol ``128P - 1`` and
  follows the pointers back through bank ``P - 1``, so that it has merged with
  the other survivors by the start of that bank;
* the traceback that started one phase earlier continues through bank
  ``P - 3``, from address 127 down to 0, and writes each decoded decision into
  that word's spare bits;
* bank ``P - 2`` rests;
* bank ``P`` (that is, ``P - 4``) is read forwards for the output, each address
  at least one cycle before the new word is written to it. The decision of
  address 0 comes from the traceback directly, because its write-back would
  meet the new word.

No bank sees two reads or two writes in one cycle. The decoded decision of
symbol ``n`` is therefore the decision of the state reached at symbol ``n`` by
following the pointers back from the best state of symbol
``K = 128 * (floor(n / 128) + 2) - 1``::

    x_K = best state of symbol K
    x_(k-1) = pointer of state x_k in the word of symbol k
    decoded decision of n = decision of state x_n in the word of symbol n

Output
------

The output beat of symbol ``n`` leaves at the end of step ``n + 521``, so the
output lags the input by 521 accepted symbols. The beat is loaded at the
second ``clk`` edge after the handshake of symbol ``n + 521``.
``m_axis_tvalid`` is high for one cycle per output beat, after each step from
step 521 on.

=======  =====================================================
Bits     Field
=======  =====================================================
9:0      equalized sample I of symbol ``n``
19:10    equalized sample Q of symbol ``n``
25:20    decoded decision code of symbol ``n``
26       lock flag
31:27    zero
=======  =====================================================

Lock flag
---------

The lock flag follows a running average ``V`` (15 bits) of the best path's
error magnitude ``B'`` against two thresholds with hysteresis. For each symbol
at stage 9::

    V = V - floor(V / 32) + B'
    if not lock and V < LOCK_ON:  lock = 1
    if lock and V > LOCK_OFF:     lock = 0

where the comparisons use the ``V`` just computed. The two tests run in order,
so the second sees a lock that the first has just set. ``V`` resets to 32736
(the largest value it can reach, ``32 * 1023``), and lock resets to 0. ``V``
settles near 32 times the mean error magnitude. The lock flag in the beat of
symbol ``n`` is its value at the end of step ``n + 520``, so it includes the
errors of symbols up to ``n + 511``.

Full-scale count
----------------

The status register ``CLIP`` counts the output beats whose equalized I or Q
is at full scale, that is -512 or 511 (``0x200`` or ``0x1FF`` in the beat). A
beat with both parts at full scale counts once. The count is formed in the
output unit from the beat itself, so a sample that the trellis saturated from
a larger value and one that was exactly 511 count alike. It is 16 bits wide
and stops at ``0xFFFF``. A beat is counted at the ``clk`` edge that loads it
into the output register, the same edge at which ``m_axis_tvalid`` rises with
it.

Writing 1 to ``CLEAR`` bit 1 clears the count. The request goes to the core in
the configuration transfer, beside bit 0 (``MISMATCH``), and acts at the end of
the cycle in which that transfer lands. A beat counted at the same edge is
kept, so the count restarts at 1 if that beat is at full scale and at 0
otherwise, in the same way as a new mismatch wins over a clear of
``MISMATCH``. A clear written while a transfer is in flight, or while the core
is in reset, waits on the APB side and goes with the next transfer. The two
bits of ``CLEAR`` act independently.

A read of ``CLIP`` samples the count at one ``clk`` edge and has no side
effect. A beat counted at that edge is not in the value read, and it is in the
next read. A clear that acts at that edge is not in the value either. Reads
and configuration transfers cross by independent handshakes, so from the APB
side:

* a ``CLIP`` read issued after a ``CLEAR`` write has completed sees the clear,
  unless a configuration transfer was in flight when ``CLEAR`` was written;
* in that case the clear goes with the next transfer, and the order of the
  clear and the read is free.

A read and a clear never meet at one edge when both come from the APB port.
A clear acts at the fourth ``clk`` edge after its request toggles and a read
samples at the third after its own, and two requests toggle on the same
``pclk`` edge or at least 5 ns apart.

A core reset clears the count. A clear written during a core reset, or in the
first ``pclk`` cycle after it, goes with the configuration that the core
requests when its reset ends, and lands before ``tready`` rises (see Resets).
An APB reset leaves the count as it is. A clear whose transfer is in flight
when the APB reset comes still lands, and one still waiting on the APB side is
lost.

Resets
------

``rst_n`` resets the core alone and ``presetn`` the APB side alone. Each is
synchronized by two flip-flops that clear at once and release on the clock,
followed by two ordinary flip-flops, so that every register sees the reset both
asserted and released on its own clock edge. The domain's reset is asserted
after the second clock edge following the fall of the pin, and the registers
take it at the third. The registers that drive ``tready`` and ``apb_pready``
take the reset from the third flip-flop instead, one edge earlier, so both
ports are already low in the first cycle in which the logic behind them is in
reset. While a domain's synchronized reset is asserted, every clock gate of
the domain is held open, so that the synchronous resets reach registers whose
enables are low (an idle gap, a disabled branch, a quiet APB). In
``test_mode`` the synchronizers are bypassed and each reset comes from its
pin.

Hold ``rst_n`` low for at least 4 ``clk`` cycles and ``presetn`` low for at
least 4 ``pclk`` cycles.

**Core reset.** The core drops its pipeline, returns every coefficient to its
initial value (the reference taps 1.0, all others 0), clears the trellis, the
traceback state, the deskew pointers, the lock average, ``MISMATCH``, the
symbol count and ``CLIP``, and holds ``m_axis_tvalid`` and both ``tready`` low.
It accepts no sample. The APB register file keeps its contents. When the reset
ends, the core requests the configuration, the APB side answers with a normal
configuration transfer, and ``tready`` rises once it has landed. The next
accepted symbol is symbol 0.

The core reports its reset to the APB side with a four-phase handshake: the
core raises its down flag, the APB side echoes it, the core lowers the flag
once its reset has ended, and the echo falls. Each level is held until the
other side has seen it, so a second reset that comes while the first is being
reported is reported in turn, and the APB side cannot miss a short one. Until
the echo has fallen the core acknowledges every configuration request without
landing it. A transfer that reaches the core after its reset has begun lands
nothing, whether it was in flight when the reset came or the APB side started
it before it saw the reset. The APB side answers
only once it has seen the flag fall and one more ``pclk`` cycle has passed.
That answer carries the configuration and any ``CLEAR`` written during the
reset or in the first ``pclk`` cycle after it, and it is the one landing
before ``tready`` rises.

A core reset changes no line that the APB side reads as a request or an
acknowledge, and the core keeps the last value it sampled for a read. A read
of a core register that the core sampled before its reset is served with that
value if its acknowledge reaches the APB side before the reset does. Every
other read that is waiting or issued while the APB side sees the core down
ends with ``apb_pslverr``, and a read taken after that waits until the
handshake has completed and is served with a value from after the reset (the
cycle counts are in :doc:`interface`, APB).

**APB reset.** The registers return to their defaults. ``apb_pready`` falls
one ``pclk`` edge before the registers take the reset, and it stays low until
the reset has ended, so a transfer that has not completed by then waits and is
then taken from its start. The core keeps running on the configuration it has,
and ``CLIP`` keeps its count. An APB reset lands nothing in the core. A
configuration transfer already in flight lands with the contents it started
with, and the APB side clears its request line only a cycle after it has told
the core of the reset, so the core takes the change as no request. When the
reset ends, the APB side waits a ``pclk`` cycle and then sends the default
configuration in one transfer, which applies from the next accepted symbol. A
core read in flight is dropped with the APB transfer.

The two crossings rely on their bound of one ``clk`` period (integration
notes, Clocks and resets): two signals that one side launches a ``pclk``
period apart reach the other side in that order, because 5 ns is more than
the bound plus the cycle by which two synchronizers can resolve apart.

Idle behaviour
--------------

With no valid samples nothing is accepted, every datapath stage holds, and its
clock gates are closed. Only the port registers, the acceptance logic and the
step strobe, the gate enables and the synchronizers are clocked. With APB
quiet, the register file's gates are closed too.

Clocks, floorplan and sizes
---------------------------

=====================  ============================  =======================
Item                   Value                         Derivation
=====================  ============================  =======================
``clk``                1,111 ps (900 MHz)            one symbol a cycle
``pclk``               5,000 ps (200 MHz)
Scan shift             10 ns on both clocks
Setup uncertainty      33 ps (3% of ``clk``)
Hold uncertainty       8 ps
Sample input delay     445 ps                        ADC interface adjacent
Output delay           555 ps                        demapper farther away
Clock insertion        at most 350 ps at SS
Clock skew             at most 80 ps at SS
Utilization            54% at the floorplan
Outline                197.154 x 131.490 um die      fixed at RTL freeze
=====================  ============================  =======================

The clock enters at the southwest corner. A trunk on M6 and M7 with a
non-default rule carries it to the centre of the core, where the tree starts,
so that the farthest register (the east edge, about 155 um from the pin) is
reached within the insertion budget. Data flows west to east: sample pins and
port registers on the west edge (A upper half, B lower half), the two deskew
SRAMs about 20 um in from the west edge, the two FIRs in the west half, the
combiner and the RSSE in the centre, the four traceback banks in two columns in
the east third, and the output logic and ``m_axis`` pins on the east edge. APB
is on the north edge, and test and scan pins on the south edge. Each macro
keeps a channel of at least 10 um in front of its pins for hold buffers.

The error sign is registered at stage 8 in the RSSE and again at stage 9
beside each branch, so that its path across the block has a whole cycle. The
sample ports go straight into flops at the west edge (445 ps of the 1,111 ps
period is spent outside), and every ``m_axis`` bit leaves a flop at the east
edge (555 ps outside).

Power
-----

Write A, B and S for the full-load standard-cell power of branch A, branch B
and the logic that both share. With branch B disabled, B keeps its leakage and
the clock power of its ungated parts, say ``kB``. The partial-load ratio is then
``(A + kB + S) / (A + B + S)``, which is at most 60% only if ``S <= A/2 -
(5/2)kB`` for ``A = B``. The idle target (15%) covers leakage, the clock trunk
above the gates and the always-on flops. The measured split and both ratios
are in the run records.

The function sets a floor under S that lies far above this bound. The
feedback filter and the reduced-state trellis decide every symbol at the full
symbol rate whichever branches are enabled, so S does not fall with branch B,
and the ratio is at least ``S / (A + B + S)`` however little branch B draws
when disabled. In the layout of run 23 (power by unit in run 25) A and B drew
about 8.2 and 8.5 mW and ``kB`` about 0.3 mW, so the 60% target needs S at
most about 3.6 mW. The trellis's level-1 branch metrics alone, which the
function needs for every state at every symbol, drew 12.7 mW there, and the
shared units 32.4 mW, which puts the ratio at 66% or more before any power of
branch A is counted. The partial-load target is therefore out of reach of this
architecture at this trellis size: it needs either branches that draw several
times more than the shared logic or a trellis with a fraction of its states.
