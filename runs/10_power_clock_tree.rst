Run 10: power on the clock tree netlist
=======================================

``make -f scripts/power/power.mk power-check`` on a netlist written from
``7_cts_tree.odb`` of run 09's first run (the tree and its balancing delays,
before timing repair), with no SPEF, so that switching power counts pin
capacitance only. It served to try the power check on a netlist with a clock
tree before the final one exists. Verilator built the simulation in 1,067 s
and the three bench runs passed on it::

    power-check: full load 40.680 mW of standard cells
    power-check: idle 1.598 mW, 3.9% of full load, limit 15%: ok
    power-check: partial 34.146 mW, 83.9% of full load, limit 60%: FAILED

===========================  =====================  =====================
Figure (TT)                  Run 06, synthesized    Run 10, clock tree
===========================  =====================  =====================
Full load, standard cells    29.00 mW               40.68 mW
Idle over full load          0.8%                   3.9%
Partial load over full load  83.0%                  83.9%
===========================  =====================  =====================

Scan, placement repair and the clock tree added 11.7 mW at full load (the
RSSE alone grew from 56,111 to 72,253 cells and from 15.3 to 21.1 mW), and
the idle share rose from 0.8% to 3.9% because the tree runs in idle too. The partial-load miss is unchanged: the units shared by both
branches draw 25.9 mW of the 40.7, and branch B draws 0.15 mW while it is
disabled, so no change inside branch B can reach 60%. The check failed as it
should on that figure. The final netlist, with extracted parasitics, is
still to be run.
