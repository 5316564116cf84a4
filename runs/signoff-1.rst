signoff-1: whole sign-off run on route-1
========================================

``signoff run signoff/tarboro_cfp.toml -j 6`` on route-1's ``6_final.odb`` and ``6_final.gds`` (moved to
``build/flow``), before any ECO. Every check ran except two parts of the DRC deck, which were still running
after five hours at the landing, so the run has no verdict line.

.. table::

   ============  =========================================================================================
   Outcome       Checks
   ============  =========================================================================================
   pass          lock, design, bench, size, coverage, structure, crossings, equiv, rtl, placement, grid,
                 parasitics, corners, clocks, constrained, exceptions, sdc, power, routing, macros, ir,
                 lvs, gatesim, mutants (items under a pending row aside, whose rows are now removed)
   fail          slack, electrical, antenna (figures in ``signoff/pending``)
   not finished  drc: back, front, wells and extra0, extra1, extra2, extra3, extra5 ended with no item
                 (extra0 after 4.5 h); extra4, the latch-up rules LU.c and LU.c1 in one thread, had not
                 ended after 5.8 h, when the session stopped
   ============  =========================================================================================

.. code-block:: text

   drc/extra0.log  Number of DRC errors for maximum rule set: 0 ... completed in 16220.87 seconds
   ir/VDD.log  Worstcase IR drop: 2.01e-03 V   Percentage drop  : 0.17 %
   ir/VSS.log  Worstcase IR drop: 2.32e-03 V   Percentage drop  : 0.19 %
   lvs         note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   corners     note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   slack       fail setup/func/slow_1p08V_125C: -2.904 ns ... 105 of 18059 endpoints miss, by 26.26 ns in all
   electrical  fail slew/func/typ_1p20V_25C: 2 pins over; worst g_lane[0].u_lane/u_sums_ram/u_macro/A_DIN[55] 0.6349 ns (at most 0.476)

Sign-off's IR drop, fed at the block's 41 TopMetal1 pin shapes of each rail, is 0.17% on VDD and 0.19% on VSS.
The 4.1% of route-1 was the flow's own analysis with another feed. The note of ``corners`` gave the cause of
the 1-ns gap between the flow's timing and sign-off's, which eco-1 follows up.
