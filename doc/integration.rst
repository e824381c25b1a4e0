Integration notes
=================

``sdeq`` is delivered as a hard macro for the receive path of the modem. You
place one per polarization. This page lists what you need to connect it and
time it at the chip level. Ports and registers are in :doc:`interface`, and
the behaviour is in :doc:`spec`.

Clocks and resets
-----------------

==========  =========  ============  ==================================================
Pin         Edge       Clock         Notes
==========  =========  ============  ==================================================
``clk``     southwest  900 MHz       from the ADC clock divider; the tree starts at
                                     the centre of the block, fed by a trunk from the pin
``pclk``    north      200 MHz       asynchronous to ``clk``; any phase
``rst_n``   south      async         at least 4 ``clk`` cycles low
``presetn`` north      async         at least 4 ``pclk`` cycles low
==========  =========  ============  ==================================================

Both resets may be asserted and released at any time, independently. The block
synchronizes them itself. Every crossing between ``clk`` and ``pclk`` inside the
block is bounded to one ``clk`` period with ``set_max_delay
-ignore_clock_latency`` and has no hold check.

Port timing
-----------

The block's constraints assume the following at its pins, counted from the
mean clock arrival at its own port registers:

================  ===============  ===============  ==================  =========
Ports             Input delay      Output delay     Driver              Load
================  ===============  ===============  ==================  =========
``s_axis_*``      0 to 445 ps      0 to 445 ps      BUFx2_ASAP7_75t_R   5 fF
``m_axis_*``                       0 to 555 ps      BUFx2_ASAP7_75t_R   10 fF
``apb_*``         0 to 2.25 ns     0 to 2.25 ns     BUFx2_ASAP7_75t_R   5 fF
all, scan shift   0 to 4 ns        0 to 4 ns        BUFx2_ASAP7_75t_R   5 fF
================  ===============  ===============  ==================  =========

Every sample input goes straight into a flip-flop at the west edge, and every
``m_axis`` output comes straight from a flip-flop at the east edge, so you can
budget the wires between the ADC interface, the block and the demapper
against these figures.

Power and ground
----------------

The supply pins are the ``VDD`` and ``VSS`` straps on M8 and M9. Signals
route on M2 to M7 only, so you can run your own routing over the block on M8
and M9 between the straps. The M9 straps stand every 21.6 um, VSS from
x = 7.56 um and VDD from x = 10.76 um. Three more stand over the SRAMs'
supply pins: VDD at x = 25.16 um over the deskew SRAMs, and VSS at 187.88 um
and VDD at 191.08 um over the east traceback banks. The block's budget
for static IR drop is 3% of the supply per rail, with 3 mW assumed for each
SRAM macro. If your grid adds its own drop above the block, the two add.

Test
----

The block has full scan with 8 chains: chains 0 to 6 on ``clk`` and chain 7 on
``pclk``. In shift mode, hold ``test_mode`` and ``scan_en`` at 1 and run both
clocks at 100 MHz. ``test_mode`` also bypasses the reset synchronizers, so the
reset pins act directly. In operation, tie ``test_mode`` and ``scan_en`` to 0.

Bring-up
--------

After both resets, the block runs on the register defaults: both branches
enabled, adaptation on, step exponents 6, no deskew delay. Write the
configuration while no samples flow, and wait 64 ``clk`` cycles before the
first sample so that it applies from that sample on. Output beats start 521
accepted symbols after the first one. ``STATUS.LOCK`` rises once the error
average falls below ``LOCK.LOCK_ON``.
