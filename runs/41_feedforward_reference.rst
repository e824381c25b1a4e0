Run 40: the feedforward reference tap at 5 to 7 taps
====================================================

The patched model and RTL of release 1.2 at commit ``e311ce9`` and
``6c2358c``, with the patched model's figures taken before (reference on tap
2) and after the change. The layout was not run: the block's 4 taps give the
same netlist as before. Unless stated, the channel carries noise-free 64-QAM
without echoes on both branches, every register is at its default
(``STEP`` 0x606), and a decision is wrong when it differs from the symbol
sent.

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
FIR is truncated down, and Q adds two truncated products per tap where I
subtracts them. The Q part of the equalized sample therefore lies about half
an LSB low for every product with a non-zero coefficient, and the Q margin
shrinks as taps are added (27,479 beats after the first 2,000, inner levels):

=======  =========  ======================  ======================  ==============
FF_TAPS  Reference  I error, mean and s.d.  Q error, mean and s.d.  Wrong I / Q
=======  =========  ======================  ======================  ==============
4        2          +0.04, 2.76             -3.85, 2.75             0 / 0
5        4          +0.06, 3.02             -4.81, 3.03             2 / 2
7        2          +0.05, 3.64             -6.75, 3.67             5 / 144
7        6          +0.07, 3.58             -6.75, 3.63             1 / 141
=======  =========  ======================  ======================  ==============

A trial model that rounded each product (``floor((c*d + 512)/1024)``) and
moved the reference decided all 60,000 symbols right at 5, 6 and 7 taps, and
with the reference on tap 2 made 1 error at 7 taps. The rounding changes the
4-tap FIR, so it is not made.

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

Model figures
-------------

Wrong decisions of the patched model over 60,000 symbols (59,476 to 59,478
decisions), seed 5 as in its noise-free test:

=======================  ======================  ======================
Case                     Reference on tap 2      Reference as specified
=======================  ======================  ======================
4 taps, noise-free       1 (1 in 59,478)         the same
5 taps, noise-free       9 (1 in 6,609)          10 (1 in 5,948)
6 taps, noise-free       77 (1 in 772)           78 (1 in 763)
7 taps, noise-free       311 (1 in 191)          295 (1 in 202)
4 taps, 1.5 LSB noise    33 (1 in 1,802)         the same
5 taps, 1.5 LSB noise    59 (1 in 1,008)         23 (1 in 2,586)
6 taps, 1.5 LSB noise    151 (1 in 394)          118 (1 in 504)
7 taps, 1.5 LSB noise    400 (1 in 149)          320 (1 in 186)
=======================  ======================  ======================

Over 250,000 symbols at 7 taps, with the last 50,000 shown apart and feedback
tap 1 at the end:

=================  ==================================  ==================================
Noise              Reference on tap 2                  Reference as specified
=================  ==================================  ==================================
none               1 in 142, last 1 in 93, 342 - 30j   1 in 213, last 1 in 214, 6 + 11j
1.5 LSB            1 in 78, last 1 in 55, 340 + 31j    1 in 159, last 1 in 135, -34 + 12j
=================  ==================================  ==================================

The model's tests of the patched copy (``make -f model/model.mk model-test``
in ``build/sdeq_eco/src``) ran 12 tests in 152 s, and 11 passed. The test of
shared symbols printed::

    FF_TAPS 4, reference tap 2: none
    FF_TAPS 5, reference tap 4: none
    FF_TAPS 6, reference tap 4: none
    FF_TAPS 7, reference tap 6: none

and against a core with the reference on tap 2 it failed at 5, 6 and 7 taps
(``FF 4 with FB 1``, and ``FF 6 with FB 2`` at 7). The noise-free test failed
at every size, 1, 10, 78 and 295 wrong, and with the reference on tap 2 1, 9,
77 and 311. The acquisition test on the 30 dB channels passed at every size
(0.05%, 0.05%, 0.30% and 0.95% wrong in the last 2,000 beats).

Synthesis
---------

``make eco-synth`` on the patched RTL (flow synthesis script, release
settings):

=======  ======================================  ========  ===============
FF_TAPS  Netlist                                 Cells     Area (um2)
=======  ======================================  ========  ===============
4        before the change, 152 s                101,619   12,841.2
4        after the change, 152 s                 101,619   12,841.2
5        after the change, 164 s                 113,130   14,122.5
6        after the change, 159 s                 118,783   14,819.4
7        after the change, 159 s                 119,236   15,128.7
=======  ======================================  ========  ===============

The two 4-tap netlists are byte for byte the same, and so is the one of
``055dd36``, whose patch changes a comment only::

    08db1d450f56bd3cb47b11d0e6d23bd8b57c5948fb88812538c17f27a98db59d  before4.v
    08db1d450f56bd3cb47b11d0e6d23bd8b57c5948fb88812538c17f27a98db59d  after4.v

At 7 taps slang warns that ``(7'd1 << FF_TAPS) - 7'd1`` in ``sdeq_control``
and ``sdeq_regs`` shifts by the operand's width. The result wraps to 0x7F, the
mask of 7 taps, and the runs below read ``TAP_EN`` as the model does.

Bench
-----

``signoff run signoff/sdeq_eco.toml --only design,bench --out
build/signoff-ffe`` at 4 taps::

    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        16 of 16 items passed, 22 s

``--only design,bench,coverage`` gave lines 99.40% and branches 99.27%, as
before the change. The mutant check was not run again.

``make eco-taps-sim`` at 5, 6 and 7 taps passed 11 of 12 runs at each size,
every output beat equal to the model's. The ``apb`` run failed on ``PARAM``::

    sdeq_tb: ERROR at 141.800 ns: command 7, read 0x018: prdata 00000027, expected 00000067

The APB slave holds bits 7:4 at 2, and that file is not part of this change.
With ``sdeq_ffe`` of the previous patch in the same copy, all 12 runs at 7
taps failed on their first beats.

Open
----

* The noise-free test fails at every size on the truncation bias of Q. At 4
  taps the bias costs 1 decision in 59,478; at 7 taps 1 in 202.
* ``PARAM`` bits 7:4 read 2 at 5 to 7 taps.
* The change moves the reference that the plan put at the centre. It has not
  had the review that the requirements ask for an architectural change.
* The ECO was not laid out or signed off again. Its netlist at 4 taps is
  unchanged, so run 39's database and verdict stand for it.
* The model's tests of the patched copy and ``make eco-taps-sim`` are not in
  CI.
