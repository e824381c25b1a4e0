Run 05: tap-2 feedback at level 1
=================================

Commit adc9708 (the tap-2 product formed at level 1, one carry-save level
left in level 2 before z), 4 taps, the flow of commit 85d349c with the
global-placement script of commit e4b3784's run (no legalization at its
end).

Alone at SS with the bounded repair of run 03:

=========================  ==============  ==============
Figure                     Tap 2 at        Tap 2 at
                           level 2         level 1
=========================  ==============  ==============
Cells synthesized          38,096          56,078
Level 2 before repair      -928.4 ps       -494.3 ps
Worst group after repair   +0.7 ps         +63.5 ps
SLVT after repair          20.6%           6.4%
=========================  ==============  ==============

In the block:

======================  ============================================
Figure                  Value
======================  ============================================
Synthesized cells       100,729 (12,750 um2)
Floorplan               core 190.674 x 127.170 um, die 197.154 x
                        131.490 um, utilization 53.99%
Global placement        cells fill 60.1% of the free rows, density
                        0.701, 62.7% utilization after repair_design
WNS after global place  -347.1 ps (run 04 at 4 taps: -454.3 ps)
======================  ============================================

The run stopped with a Tcl error after this figure: the global-placement
script was edited while OpenROAD was still reading it, and OpenROAD reads a
script as it runs, so the edited lines arrived half way (``Ambiguous command
name "check"``). The database was deleted by make. The same commit's
placement was made again by the CI run of the repository (run 06).

The block now holds more cells than the planned size (about 50,000) and
reaches the ceiling of the specification's limits (100,000). DR-12 keeps
the ceiling as the bar; the count is recorded here and in the runs table.
