Run 13: global route trials on the clock tree database
======================================================

Run 11 read 80 ps worse at global route than after the tree, with most wire
on M2 to M4. Three global routes of ``7_cts.odb`` from run 09 were timed
on the routed estimate, each in its own session with 4 threads, with the
flow's settings (M2 to M7 kept back by 0.25) and without ``pin_access``, so
they compare with each other and not with run 11:

======================================  ===========  ==========
Global route                            Setup WNS    Setup TNS
======================================  ===========  ==========
as in the flow                          -141.3 ps    -86.4 ns
``-resistance_aware``                   -113.5 ps    -57.6 ns
M2 0.6, M3 0.5, M4 0.4 kept back        -345.1 ps    -124.6 ns
======================================  ===========  ==========

The resistance-aware route took 28 ps and a third of the total negative
slack off, so the flow's global route now uses it. Pushing wires off the
lower layers by capacity alone made timing much worse, and was dropped.
Overflow was not read in these trials, and the flow's next global route
will show whether the resistance-aware route keeps it at zero.
