sdeq interface
==============

This page lists what you see at the ports and registers of ``sdeq``. The
processing itself, the timing of configuration changes in symbols and the
behaviour of each reset are in :doc:`spec`.

Ports
-----

=====================  ====  =====  ======  ========================================================
Port                   Dir   Width  Clock   Description
=====================  ====  =====  ======  ========================================================
``clk``                in    1              core clock, 900 MHz
``rst_n``              in    1      async   core reset, active low
``s_axis_a_tdata``     in    32     clk     branch A beat, format in :doc:`spec` (Sample format)
``s_axis_a_tvalid``    in    1      clk     branch A beat valid
``s_axis_a_tready``    out   1      clk     high when the core accepts beats (no backpressure)
``s_axis_b_tdata``     in    32     clk     branch B beat
``s_axis_b_tvalid``    in    1      clk     branch B beat valid
``s_axis_b_tready``    out   1      clk     equal to ``s_axis_a_tready``
``m_axis_tdata``       out   32     clk     output beat, format in :doc:`spec` (Output)
``m_axis_tvalid``      out   1      clk     output beat valid, one cycle per beat
``pclk``               in    1              APB clock, 200 MHz, asynchronous to ``clk``
``presetn``            in    1      async   APB reset, active low
``apb_paddr``          in    12     pclk    byte address; bits 1:0 are ignored
``apb_psel``           in    1      pclk
``apb_penable``        in    1      pclk
``apb_pwrite``         in    1      pclk
``apb_pwdata``         in    32     pclk
``apb_prdata``         out   32     pclk    from a flip-flop
``apb_pready``         out   1      pclk    from a flip-flop
``apb_pslverr``        out   1      pclk    from a flip-flop
``test_mode``          in    1      static  0 in operation; 1 bypasses the reset synchronizers
``scan_en``            in    1      shift   0 in operation; 1 shifts every chain
``scan_in``            in    8      shift   chain inputs: chains 0 to 6 on ``clk``, chain 7 on ``pclk``
``scan_out``           out   8      shift   chain outputs
=====================  ====  =====  ======  ========================================================

Ports in a reset
~~~~~~~~~~~~~~~~

Edges are counted from the fall of the reset pin: edge 1 is the first edge of
the port's clock after it. A fall that comes within the setup time of an edge
can be counted from the next one. In ``test_mode`` each port stops at edge 1.

=====================  ===========  =============  =====================================================
Port                   Reset        Last transfer  After it
=====================  ===========  =============  =====================================================
``s_axis_*_tready``    ``rst_n``    edge 2         Low from edge 3 on, until the configuration requested
                                                   at the end of the reset has landed. The beats taken at
                                                   edges 1 and 2 are dropped by the reset. The core still
                                                   counts and processes them, so a read served with the
                                                   value from before the reset can include them.
``m_axis_tvalid``      ``rst_n``    edge 3         A beat formed before the reset can still leave at
                                                   edges 1 to 3. From edge 4 on ``m_axis_tvalid`` and
                                                   ``m_axis_tdata`` are low until the first beat after
                                                   the reset.
``apb_pready``         ``presetn``  edge 2         A transfer that completes at edge 1 or 2 is then
                                                   undone by the reset. Low from edge 3 on, until 4
                                                   ``pclk`` cycles after ``presetn`` rises.
=====================  ===========  =============  =====================================================

AXI4-Stream inputs
~~~~~~~~~~~~~~~~~~

A beat is taken in each cycle in which ``tvalid`` and ``tready`` are both high.
``tready`` is low while the core is in reset and until the configuration that
the core requests when its reset ends has landed, and high otherwise. While
``tready`` is high the core never stalls a source.

``tready`` rises at most 18 ``pclk`` cycles (90 ns) after the later of
``rst_n`` rising and ``presetn`` rising, and typically 5 to 9 cycles after it.
The bound is the worst case of the reset handshake (:doc:`spec`, Resets). A
second core reset that comes while the first is being reported makes the down
flag cross to the APB side three times and the echo back twice before the
request crosses. Each of these six crossings takes at most one ``clk`` period
of route and three cycles of the receiving clock (16.1 ns towards ``pclk``,
4.4 ns towards ``clk``), and the registers between them add six ``clk`` and
four ``pclk`` cycles, 88.3 ns in all.
Which beats form a symbol, and what happens when the enabled branches disagree,
is in :doc:`spec` (Acceptance).

AXI4-Stream output
~~~~~~~~~~~~~~~~~~

The output has no ``tready``: the demapper must take every beat. One beat
leaves for every accepted symbol from symbol 521 on, and ``m_axis_tvalid`` is
high for exactly one cycle with it. ``m_axis_tdata`` holds its value between
beats. Both are low during a core reset, from the edge given in Ports in a
reset.

APB
---

The slave follows APB3. Transfers to the registers of the APB side complete in
the first access cycle (no wait states). A read of a core register inserts wait
states until the value has crossed from the core, which takes 3 or 4 wait
states at the nominal clock ratio. Every write completes without wait
states.

``apb_pslverr`` is raised, with ``apb_prdata`` zero, for:

* any access to an address that is not in the map below;
* a write to a read-only register (the write has no effect);
* a read of a core register that meets a core reset, as the table below
  gives.

The slave takes a core read at the first ``pclk`` edge of its setup phase. A
read of a core register near a core reset is served or refused by when the
slave takes it, counted in ``pclk`` edges from the edge of ``rst_n``:

=====================================================  ==============================================
Read taken                                             Outcome
=====================================================  ==============================================
4 or more edges before ``rst_n`` falls                 Served, with the value from before the reset
from edge 3 before to edge 1 after ``rst_n`` falls     Served with the value from before the reset,
                                                       or ``apb_pslverr``
from edge 2 after ``rst_n`` falls until it rises       ``apb_pslverr``
edges 1 to 3 after ``rst_n`` rises                     ``apb_pslverr``
edges 4 and 5 after ``rst_n`` rises                    ``apb_pslverr``, or served with a value from
                                                       after the reset
edge 6 after ``rst_n`` rises and later                 Served, with a value from after the reset
=====================================================  ==============================================

The rows after ``rst_n`` rises hold for a core reset of at least 30 ns, which
has been reported to the APB side by the time it ends. After a shorter one, or
a second one that comes while the first is reported, the APB side can see the
core down until edge 15 after the last rise of ``rst_n``, and a read taken
until then can also end with ``apb_pslverr``. A read is never served with a
value that the reset has cleared, and a read served after the reset waits
until the core has completed its reset handshake.

``apb_pready`` falls at the second ``pclk`` edge after ``presetn`` falls, one
edge before the APB side's registers take the reset, and stays low until that
reset has ended (4 ``pclk`` cycles after ``presetn`` rises). A transfer that
the slave takes at the first edge completes at the second and is then undone
by the reset: a write leaves the register at its default. Any transfer that
has not completed by the second edge, a core read that is waiting for its
value included, waits through the reset and is then taken from its start and
completes normally.

Register map
------------

Fields not listed read as zero and ignore writes. *core* in the access column
marks a read-only value that is fetched from the core at each read.

=======  ==============  ======  ============  ============================================================
Offset   Name            Access  Reset         Fields
=======  ==============  ======  ============  ============================================================
0x000    ``CTRL``        RW      0x0000000F    0 ``EN_A``, 1 ``EN_B``, 2 ``ADAPT_FF``, 3 ``ADAPT_FB``
0x004    ``STEP``        RW      0x00000606    3:0 ``MU_FF``, 11:8 ``MU_FB`` (step 2^-mu, see :doc:`spec`)
0x008    ``DESKEW``      RW      0x00000000    5:0 ``DELAY_A``, 13:8 ``DELAY_B`` (symbols, 0 to 63)
0x00C    ``TAP_EN``      RW      see below     6:0 ``FF_EN`` (bit j enables feedforward tap j in both
                                               branches), 14:8 ``FB_EN`` (bit 8 enables feedback tap 1)
0x010    ``LOCK``        RW      0x04000200    14:0 ``LOCK_ON`` (512), 30:16 ``LOCK_OFF`` (1024)
0x014    ``COEF_SEL``    RW      0x00000000    2:0 ``TAP``, 4:3 ``GROUP``; selects the coefficient
                                               that ``COEF`` returns
0x018    ``PARAM``       RO      constant      3:0 ``FF_TAPS``, 7:4 reference tap (2, 4, 4 and 6 with 4
                                               to 7 taps, see :doc:`spec`, Feedforward filter)
0x01C    ``CLEAR``       WO      reads 0       0 ``MISMATCH``: writing 1 clears the status bit;
                                               1 ``CLIP``: writing 1 clears the count
0x020    ``STATUS``      core    0x00000000    0 ``MISMATCH`` (sticky), 1 ``LOCK``, 2 ``READY``
0x024    ``APPLIED``     core    0x00000000    31:0 index of the first symbol under the configuration
                                               in force
0x028    ``SYMBOLS``     core    0x00000000    31:0 symbols accepted since the core reset, modulo 2^32
0x02C    ``COEF``        core    see below     11:0 real part, 27:16 imaginary part of the selected
                                               coefficient (12-bit two's complement, 10 fraction bits)
0x030    ``ERROR_AVG``   core    0x00007FE0    14:0 the lock average ``V``
0x034    ``CLIP``        core    0x00000000    15:0 output beats with I or Q at full scale (-512 or
                                               511) since the last clear or core reset, stopping at
                                               0xFFFF (:doc:`spec`, Full-scale count)
=======  ==============  ======  ============  ============================================================

``TAP_EN`` resets with one ``FF_EN`` bit set for each of the ``FF_TAPS`` taps and
all seven ``FB_EN`` bits set (0x00007F0F with 4 taps). ``FF_EN`` bits at and
above ``FF_TAPS`` read as zero and ignore writes. Keep the reference tap's ``FF_EN`` bit (``PARAM`` bits
7:4) set. A tap whose bit is cleared is set to zero, and the reference tap
restarts from zero when the bit is set again. The leak then moves it back
toward 1.0 by one LSB in 64 updates, and a core reset returns it to 1.0 at
once, so clearing that bit removes the decided symbol from the output for a
long time (design review DR-20).

While ``ADAPT_FF`` is set, every feedforward tap leaks toward its starting
value by one LSB in 64 updates at the default step (:doc:`spec`, Adaptation).

``STATUS.READY`` is 1 while ``tready`` is high, that is, once the
configuration that the core requests at the end of its reset has landed.

``COEF_SEL.GROUP`` is 0 for branch A's feedforward taps, 1 for branch B's and 2
for the feedback taps (``TAP`` 0 to 6 for feedback taps 1 to 7). A group of 3,
or a tap that does not exist, reads as zero.

``CTRL``, ``STEP``, ``DESKEW``, ``TAP_EN`` and ``LOCK`` form the configuration.
``COEF_SEL`` stays on the APB side and travels with each ``COEF`` read.
``CLEAR`` travels to the core in a configuration transfer and acts when that
transfer lands, some time after the write has completed. Offsets from 0x038 up
are not mapped.

Where requests meet
-------------------

=====================================================  =====================================================================
Case                                                   Outcome
=====================================================  =====================================================================
APB write to the configuration while a transfer is     The register changes at once. The transfer in flight carries the
in flight                                              contents it started with, and one more transfer then carries the
                                                       latest contents. Values written faster than transfers complete
                                                       may never reach the core, but the last one always does.
Configuration landing against a symbol                 The configuration applies from the next symbol accepted after the
                                                       cycle in which it landed; that symbol's index goes to ``APPLIED``.
Two configuration transfers and one symbol gap         Only the last one to land before the symbol counts.
APB read of a core register against a step             The core samples the value in one cycle, so both halves of
                                                       ``COEF`` and every bit of a register come from the same step.
Core read against a configuration transfer             The two handshakes are independent; their order is free.
``COEF_SEL`` write followed by a ``COEF`` read         The read returns the coefficient selected by the completed write.
``CLEAR`` against a new mismatch in the same cycle     The new mismatch wins; ``MISMATCH`` stays set.
``CLEAR`` bit 1 against a full-scale beat              A beat at full scale in the cycle in which the clear acts is counted
                                                       after it, so ``CLIP`` restarts at 1; any other beat leaves it at 0.
``CLIP`` read against a full-scale beat                A beat counted in the cycle in which the read samples is not in the
                                                       value read; it is in the next read.
``CLIP`` read against ``CLEAR`` bit 1 in one cycle     The read returns the count from before the clear. Requests from the
                                                       APB port never meet this way (:doc:`spec`, Full-scale count).
``CLEAR`` bit 1 followed by a ``CLIP`` read            The read sees the clear, unless a configuration transfer was in
                                                       flight when ``CLEAR`` was written; then their order is free.
Core reset against ``CLIP``                            The count is cleared. A read near the reset is served or refused as
                                                       the table under APB gives. A ``CLEAR`` written during the reset or
                                                       in the first ``pclk`` cycle after it lands before ``tready`` rises.
APB reset against ``CLIP``                             The count is kept. A read or a ``CLEAR`` in the first cycle after
                                                       the reset is served normally once the reset has ended. A clear in
                                                       flight when the reset comes lands; one still waiting on the APB
                                                       side is lost.
Core reset against a configuration transfer            The transfer lands nothing. The core requests the configuration
                                                       again when its reset ends, and that answer is the only landing
                                                       before ``tready`` rises.
Core reset against a core read                         The read is served with the value from before the reset or ends
                                                       with ``apb_pslverr`` (table under APB).
APB reset against a transfer in flight                 The transfer lands with the contents it started with, and the APB
                                                       reset itself lands nothing. The default configuration is sent when
                                                       the APB reset ends. A core read in flight is dropped with the APB
                                                       transfer.
SRAM read against write                                Never on one address in one cycle (:doc:`spec`, Deskew and
                                                       Traceback).
=====================================================  =====================================================================
