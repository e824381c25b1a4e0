Run 01: LMS step rounding
=========================

Model only, ``model/sdeq_model.py`` at the first specification (commit 4377df0), 5 taps,
mild channels at 30 dB, 4,000 symbols.

The first text of the specification rounded each adaptation increment half
up. With the default ``STEP`` (``MU_FB`` 6) the model lost its decisions within
about 2,000 symbols on every channel tried, even a distortion-free one at
40 dB::

    FF_TAPS 5 STEP 0x0606: decision errors 1874 of the last 2000 beats (93.7%), lock lost
    reference tap 0.59, feedback tap 1 -0.19-0.47j after 3,000 symbols

Cause. A feedback value ``16*(+-LI +-LQ)`` is a multiple of 32, so at ``mu`` 6
half of the feedback increments are exact halves, and all of them went up.
Feedforward tap 4 sees the same symbol as feedback tap 1, so a drift that
moves both together does not change the output, and the error never pulls
it back.

Fix. Increments round to nearest with ties toward zero (specification,
Adaptation). ``sdeq_ffe`` and ``sdeq_fb_lms`` follow it.

=====================  ==============================  ==============================
Setting                Half up                         Ties toward zero
=====================  ==============================  ==============================
4 taps, default STEP   not run                         0.05% errors, lock held
5 taps, default STEP   93.7% errors, lock lost         0.00% errors, lock held
6 taps, default STEP   not run                         0.35% errors, lock held
7 taps, default STEP   not run                         0.55% errors, lock held
=====================  ==============================  ==============================

The right-hand column is ``make model-test`` (test ``test_acquisition``).
