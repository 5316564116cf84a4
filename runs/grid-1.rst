grid-1: TopMetal1 straps at 25.2 um, a trial for the Metal1 current density
=============================================================================

The own current-density check fails on Metal1 rails next to a rail stack (signoff-2, signoff-3). The trial
built the block with the TopMetal1 straps at a third of their pitch (25.2 um for 75.6), so three times the
stacks from the rails (36,900 against 12,526). It ran in ``build/flow_grid`` beside eco-3 at 3 threads, from a
run-time copy of ``flow/power/grid.tcl`` given as ``PDN_TCL``; the committed grid is unchanged.

.. table::

   =============================================  ======================  ======================
   Figure                                         Straps at 75.6 um       Straps at 25.2 um
   =============================================  ======================  ======================
   placed slack, slow corner                      -0.062 ns               +0.042 ns
   Metal1 current ratio, placed (VDD / VSS)       0.69 / 1.12             0.38 / 0.57
   global route overflow                          153                     730 (592 on Metal5)
   Metal2 / Metal4 capacity in the global route   321,125 / 786,022       272,860 / 696,900
   detailed route                                 0 violations, 7 iters   0 violations, 7 iters
                                                  (15 min, 12 threads)    (44 min, 3 threads)
   flow's final report, worst slack               -1.90 ns                -3.31 ns
   Metal1 current ratio, routed (VDD / VSS)       1.90 / 1.87             1.19 / 1.19
   =============================================  ======================  ======================

Routed ratios are from ``scripts/current_density.py`` on each run's ``6_final.odb`` with the flow's own
extraction (283 and 284 mW in all); on eco-3's database the 75.6-um grid read the same 1.90, so the flow's
final database stands for the ECO's here. The detailed router went from 28,379 violations to 0 on the denser
grid, against 25,525 to 0 on the committed one.

The ratio fell by 1.6, not by the 3 of the pitch. At both pitches the worst Metal1 segment lies at y = 1444
um, beside a stack: 0.835 mA at (1388.3, 1444.0) with straps at 75.6 um, and 0.523 mA at (1457.8, 1444.0) at
25.2 um, where the worst Via1 stack carries 0.31 mA. Why one rail segment carries more than any stack's vias
was not found. The logic around it is small gates of ``u_estimator/u_cordic`` (xor2, nand2), with no clock
driver; at the timer's default activity the 115 cells within 40 um of the stack, on the two rows of that rail,
draw 0.69 mW (``report_power -instances`` on eco-3, slow corner), up to 0.11 mW a cell. The script takes that
default activity, 291 mW in all, where sign-off's power check, on the sustained workload's activity, reads
129.75 mW.

Before any ECO the denser grid read -3.31 ns against -1.90 in the flow's final report, so it costs slack that
an ECO would have to win back; no ECO ran on it.
