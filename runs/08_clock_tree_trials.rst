Run 08: clock tree trials on the placed database
================================================

These trials started from ``6_placed.odb`` of run 07 and were run by hand in
OpenROAD, with the SS views, placement parasitics and the clock wires at M5's
resistance. Their logs were lost when the machine was replaced, so the
figures below are those written down during the runs, and no tool line is
quoted. They decided the clock tree stage that ``make cts`` now runs.

The stock tree
--------------

``clock_tree_synthesis`` with the platform's LVT buffers and the SRAM clock
pins held off the net gave:

==========================  ==========
Figure                      Stock tree
==========================  ==========
Register insertion, SS      190 to 492 ps
Skew, SS                    301 ps
Setup WNS before repair     -195 ps
Hold WNS before repair      -102 ps
==========================  ==========

Two causes stood out in the tree. The builder balances the ungated registers
against the clock gates' subtrees by estimate and put chains of up to 13
``BUFx12f`` in front of ungated subtrees. The gate of the trellis survivors
drives 371 registers and got a subtree four levels deep, the latest group of
all. ``-balance_levels``, and sink clustering at a size of 30 and a diameter
of 60 um, changed neither figure. SLVT buffers alone took the latest arrival
to 432 ps.

Gate copies, SLVT and timed delays
----------------------------------

Copying every clock gate of more than 40 registers by place (60 copies, the
survivor gate's registers on 12 gates), building with SLVT buffers, and
removing the builder's delay chains gave, before any balancing:

===================  ===============  =======================
Group                No trunk rule    Trunk with the builder's
                                      non-default rule
===================  ===============  =======================
Gated registers      304 to 342 ps    340 to 381 ps
SRAM clock pins      335 to 356 ps    not recorded
Ungated registers    201 to 269 ps    not recorded
Setup WNS            -129 ps          not recorded
Hold WNS             -89 ps           not recorded
===================  ===============  =======================

The trunk from the ``clk`` pin to the root buffer at the centre cost about
85 ps of the insertion. In run 09 it held two ``BUFx6f`` that the builder's
clock net repair (``-repair_clock_nets``) put on it; the placed database has
no buffer on the port's net. The double-spaced trunk rule added about
40 ps to the gated groups, which puts the 350 ps insertion limit out of reach
with this trunk.

A first balancing pass delayed every group toward the latest one, in steps of
16 ps. Each delay raised the latest group too, so the target crept from 377
to 394 ps in three passes, and the run was stopped. The stage now fixes its
target in the first pass, at the median clock gate group, and delays only
groups more than 12 ps early (``CLOCK_DELAY_STEP`` and
``CLOCK_GROUP_TOLERANCE`` in the flow's settings).

Not tried: a trunk of own, stronger buffers placed by hand, which the
builder cannot rebalance.
