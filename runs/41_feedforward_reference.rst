Run 41: the feedforward reference tap and the product rounding at 5 to 7 taps
=============================================================================

The patched model and RTL of release 1.2 in two steps. The first moved the
feedforward reference (``e311ce9``, with ``make eco-taps-sim`` from
``6c2358c``), and the patched model's figures were taken before and after it.
The second rounds the FIR products at 5 to 7 taps and has ``PARAM`` bits 7:4
follow the reference (``a4605ca``, with the ``clip`` case of ``cc6cfcd``).
Each table below names the step that made its figures. The layout was not
run, because the block's 4 taps give the same netlist as before. Unless
stated, the channel carries noise-free 64-QAM without echoes on both
branches, every register is at its default (``STEP`` 0x606), and a decision
is wrong when it differs from the symbol sent.

Cause
-----

With the reference on tap 2 at 5 to 7 taps, feedforward tap 4 holds the
symbol of feedback tap 1, and at 7 taps tap 6 holds that of feedback tap 2.
Such a pair adds and subtracts the same value, so the error cannot see a
change that moves both alike. Over 250,000 symbols at 7 taps the pair walked
steadily and took the error rate with it::

    FF_TAPS 7 ref 2 sigma 0.0 250000 symbols: 1762 of 249478 wrong (1 in 142); last 50000 beats: 539 (1 in 93); fb1 (342, -30) fb2 (285, -4); ff 3,-6 -1,15 1008,-30 29,17 337,-60 44,13 280,-40

Computed on 20,000 symbols of this channel (one branch's feedforward data
with the seven feedback decisions), the smallest eigenvalue of the taps'
correlation is 0 at 5 to 7 taps with the reference on tap 2, and 7.0e-4 of
the largest at 4 taps.

The walk is slow. Within 60,000 symbols almost all wrong decisions have a
second cause, which moving the reference does not touch. Each product of the
FIR was truncated down, and Q adds two truncated products per tap where I
subtracts them. The Q part of the equalized sample therefore lay about half
an LSB low for every product with a non-zero coefficient, and the Q margin
shrank as taps were added (27,479 beats after the first 2,000, inner levels,
before the rounding):

=======  =========  ======================  ======================  ==============
FF_TAPS  Reference  I error, mean and s.d.  Q error, mean and s.d.  Wrong I / Q
=======  =========  ======================  ======================  ==============
4        2          +0.04, 2.76             -3.85, 2.75             0 / 0
5        4          +0.06, 3.02             -4.81, 3.03             2 / 2
7        2          +0.05, 3.64             -6.75, 3.67             5 / 144
7        6          +0.07, 3.58             -6.75, 3.63             1 / 141
=======  =========  ======================  ======================  ==============

Fix
---

The reference is the last even tap: 2, 4, 4 and 6 for 4 to 7 taps
(specification, Feedforward filter). Every feedback tap then holds a symbol
older than any feedforward sample, and the smallest eigenvalue at 5 to 7 taps
becomes 7.0e-4 (5 taps) and 6.6e-4 (6 and 7 taps) of the largest, from the
mid-symbol taps, as at 4 taps. ``sdeq_ffe`` takes the index from
``FF_TAPS``, and the model follows. The pipeline, the traceback and the output
timing are unchanged, so the output beat of symbol ``n`` still leaves at the
end of step ``n + 521``. The decision that it carries is of the symbol sent
``R/2`` beats before it, one more beat at 5 and 6 taps and two more at 7.

At 5 to 7 taps each product is now rounded to the nearest integer,
``floor((c*d + 512)/1024)``. ``sdeq_ffe`` adds the half in a generate branch
taken when ``FF_TAPS`` is above 4, and the model adds it through
``product_half``. The 4-tap FIR keeps truncation, because the block was laid
out with it. The same step makes ``PARAM`` bits 7:4 read the reference
(``(FF_TAPS - 1) & ~1``, a single line of the APB slave's register read),
which gave 2 at every size before.

Rounding broke the ``clip`` case at 5 to 7 taps, and the case generator
stopped on it. Taps 0 to 2 at 2047 give ``f(d) = 2d`` when rounded, so one
word on both branches reaches even outputs only, and a growth sample of 3
takes the three taps past the level 16, where the error stops them near
1866. At those sizes the taps now grow on samples of 2 for 1,100 beats, and
each output is reached through the combiner's halved sum with different
words on the two branches. The 4-tap cases are byte for byte those before.

Model figures
-------------

Wrong decisions of the patched model over 60,000 symbols (59,476 to 59,478
decisions), seed 5 as in its noise-free test:

=======================  ===================  ========================  ======================
Case                     Reference on tap 2,  Reference as specified,   Reference as specified,
                         truncated            truncated (``e311ce9``)   rounded (``a4605ca``)
=======================  ===================  ========================  ======================
4 taps, noise-free       1 (1 in 59,478)      the same                  the same (truncated)
5 taps, noise-free       9 (1 in 6,609)       10 (1 in 5,948)           0
6 taps, noise-free       77 (1 in 772)        78 (1 in 763)             0
7 taps, noise-free       311 (1 in 191)       295 (1 in 202)            0
4 taps, 1.5 LSB noise    33 (1 in 1,802)      the same                  the same (truncated)
5 taps, 1.5 LSB noise    59 (1 in 1,008)      23 (1 in 2,586)           2 (1 in 29,738)
6 taps, 1.5 LSB noise    151 (1 in 394)       118 (1 in 504)            61 (1 in 975)
7 taps, 1.5 LSB noise    400 (1 in 149)       320 (1 in 186)            10 (1 in 5,948)
=======================  ===================  ========================  ======================

With the rounding, the Q bias is gone (``a4605ca``, the same 27,479 beats):

=======  ======================  ======================  ==============
FF_TAPS  I error, mean and s.d.  Q error, mean and s.d.  Wrong I / Q
=======  ======================  ======================  ==============
4        +0.04, 2.76             -3.85, 2.75             0 / 0
5        -0.02, 2.46             +0.03, 2.44             0 / 0
6        -0.06, 2.66             +0.05, 2.66             0 / 0
7        +0.05, 2.73             -0.00, 2.72             0 / 0
=======  ======================  ======================  ==============

The 4-tap wrong decision is at beat 38,317, well after acquisition, and is
on Q::

    38316 sample (56, -90) decided (48-80j) sent (48-80j)
    38317 sample (-16, -98) decided (-16-112j) sent (-16-80j)
    38318 sample (-113, -125) decided (-112-112j) sent (-112-112j)

With 1.5 LSB of noise after 60,000 symbols, feedback tap 1 stood at 185 at
4 taps and 230 at 6 taps, and the mid-symbol tap just older than the
reference (tap 3 and tap 5) at 312 and 387. At 5 and 7 taps, where no tap is
older than the reference, feedback tap 1 stood at -38 and -40. The run did
not follow these taps further.

Over 250,000 symbols at 7 taps with truncated products (``e311ce9``), with
the last 50,000 shown apart and feedback tap 1 at the end:

=================  ==================================  ==================================
Noise              Reference on tap 2                  Reference as specified
=================  ==================================  ==================================
none               1 in 142, last 1 in 93, 342 - 30j   1 in 213, last 1 in 214, 6 + 11j
1.5 LSB            1 in 78, last 1 in 55, 340 + 31j    1 in 159, last 1 in 135, -34 + 12j
=================  ==================================  ==================================

The model's tests of the patched copy (``make eco-model-test`` at
``cc6cfcd``, in the CI step below) ran 12 tests in 146 s, and 11 passed. The
noise-free test failed at 4 taps only::

    FF_TAPS 4: 1 of 59478 decisions differ from the symbols sent, first at beat 38317, feedback tap 1 (-19, 0), 15.5 s
    FF_TAPS 5: 0 of 59477 decisions differ from the symbols sent, first at beat None, feedback tap 1 (-12, 15), 18.6 s
    FF_TAPS 6: 0 of 59477 decisions differ from the symbols sent, first at beat None, feedback tap 1 (-9, 22), 16.9 s
    FF_TAPS 7: 0 of 59476 decisions differ from the symbols sent, first at beat None, feedback tap 1 (9, 7), 15.5 s

At ``e311ce9`` it had failed at every size, 1, 10, 78 and 295 wrong. The
test of shared symbols found no pair at 4 to 7 taps, and found ``FF 4 with FB
1`` and ``FF 6 with FB 2`` against a core with the reference on tap 2 at 7
taps. The acquisition test on the 30 dB channels passed at every size, with
0.05%, 0.00%, 0.00% and 0.00% wrong in the last 2,000 beats (0.05%, 0.05%,
0.30% and 0.95% before the rounding).

Synthesis
---------

``make eco-synth`` on the patched RTL (flow synthesis script, release
settings):

=======  ==============================================  ========  ===============
FF_TAPS  Netlist                                         Cells     Area (um2)
=======  ==============================================  ========  ===============
4        before the moved reference, 152 s               101,619   12,841.2
4        moved reference (``e311ce9``), 152 s            101,619   12,841.2
4        rounding and ``PARAM`` (``a4605ca``), 121 s     101,619   12,841.2
5        moved reference, truncated, 164 s               113,130   14,122.5
6        moved reference, truncated, 159 s               118,783   14,819.4
7        moved reference, truncated, 159 s               119,236   15,128.7
5        rounded (``a4605ca``), 133 s                    110,473   13,839.4
6        rounded (``a4605ca``), 143 s                    119,347   14,853.5
7        rounded (``a4605ca``), 136 s                    119,290   15,142.1
=======  ==============================================  ========  ===============

The three 4-tap netlists are byte for byte the same::

    08db1d450f56bd3cb47b11d0e6d23bd8b57c5948fb88812538c17f27a98db59d  before4.v
    08db1d450f56bd3cb47b11d0e6d23bd8b57c5948fb88812538c17f27a98db59d  after4.v
    08db1d450f56bd3cb47b11d0e6d23bd8b57c5948fb88812538c17f27a98db59d  round4.v

At 7 taps slang warns that ``(7'd1 << FF_TAPS) - 7'd1`` in ``sdeq_control``
and ``sdeq_regs`` shifts by the operand's width. The result wraps to 0x7F, the
mask of 7 taps, and the runs below read ``TAP_EN`` as the model does. The
netlists at 5 to 7 taps were not timed.

Bench
-----

``signoff run signoff/sdeq_eco.toml --only design,bench --out
build/signoff-ffe`` at 4 taps (``e311ce9``)::

    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        16 of 16 items passed, 22 s

``--only design,bench,coverage`` gave lines 99.40% and branches 99.27%, as
before the change, and the same at ``cc6cfcd`` (``--out
build/signoff-ffe-round``, design 14 of 14, bench 16 of 16, coverage 3 of 3).
The mutant check was not run again.

``make eco-taps-sim`` at 5, 6 and 7 taps:

=======  =====================================  ==============================
FF_TAPS  ``e311ce9``                            ``cc6cfcd``
=======  =====================================  ==============================
5        11 of 12 pass, ``apb`` fails           12 of 12 pass
6        11 of 12 pass, ``apb`` fails           12 of 12 pass
7        11 of 12 pass, ``apb`` fails           12 of 12 pass
=======  =====================================  ==============================

At ``e311ce9`` the ``apb`` run failed on ``PARAM``::

    sdeq_tb: ERROR at 141.800 ns: command 7, read 0x018: prdata 00000027, expected 00000067

and at ``a4605ca`` the case generator stopped on the ``clip`` case before the
bench was built. At ``cc6cfcd`` every beat equals the model's, and the
``apb`` run reads 0x45, 0x46 and 0x67 from ``PARAM``::

    taps_sim: clip passed: sdeq_tb: clip: 66832 of 66832 beats matched, 274 commands, 70682 clk cycles, 0 errors
    taps_sim: FF_TAPS 7, 0 of 12 runs failed

With ``sdeq_ffe`` of the patch before ``e311ce9`` in the same copy, all 12
runs at 7 taps failed on their first beats.

CI
--

CI's ``eco_bench`` step now runs ``make eco-model-test`` after the patched
bench. The step runs beside the flow through global placement, which took
1,020 s in the CI run beside run 32. The model's tests add 120 to 150 s to
the design and bench checks, which took 24 s in the runs below.

The step's command, taken from ``scripts/ci.sh``, was run in three scratch
copies of ``f31a030`` with the patch of ``cc6cfcd``. In two of them the
patch was written again from a temporary edit of the patched sources, never
committed:

=======================================================  ================================  ======
Copy                                                     Model tests                       Step
=======================================================  ================================  ======
as committed                                             11 of 12 pass, fails at 4 taps    exit 2
noise-free test limited to 5 to 7 taps                   12 of 12 pass                     exit 0
the same, and the model truncating at every size         11 of 12 pass, fails at 5 to 7    exit 2
=======================================================  ================================  ======

The design and bench checks passed in all three. In the third copy the
noise-free test failed at 5, 6 and 7 taps, with 10, 78 and 295 wrong, the
figures of ``e311ce9``.

Open
----

* The noise-free test fails at 4 taps on the truncation bias of Q, 1
  decision in 59,478, and with it CI's ``eco_bench`` step. Only a rounded
  4-tap FIR, and so a new layout or a larger ECO, removes it.
* At 5 to 7 taps the rounding adds the half to every product in stage 2,
  the multiplier stage. No size but 4 has been timed or laid out.
* The change moves the reference that the plan put at the centre. It has not
  had the review that the requirements ask for an architectural change.
* The ECO was not laid out or signed off again. Its netlist at 4 taps is
  unchanged, so run 39's database and verdict stand for it.
* ``make eco-taps-sim`` is not in CI.
