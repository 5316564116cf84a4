eco-3: the layout rebuilt on a new machine, and three ECO rounds
=================================================================

The build cache was empty, so ``make final NUM_CORES=12`` rebuilt the block from the committed files (49 min),
and ``make eco-run`` (``flow/eco`` at 12 threads) took it through the ECO.

Rebuild
-------

The stages before the ECO repeat the earlier runs although they ran at other thread counts then:

.. table::

   ===========================  ========================================  =========================================
   Figure                       This rebuild                              Earlier run
   ===========================  ========================================  =========================================
   placed slack, slow corner    -0.062 ns, TNS -0.269 ns                  the same (place-5)
   global route overflow        153 (139 on Metal5)                       the same (route-1)
   detailed route               25,525, 4,166, 3,867, 50, 1, 1, 0 (15     the same sequence (route-1, 31 min at 14
                                min)                                      threads)
   antenna round                334 diodes, 5 nets left                   the same (route-1)
   flow's final report          worst slack -1.90 ns                      the same (route-1)
   ===========================  ========================================  =========================================

Changes to the ECO
------------------

.. table::

   =========================================  ==========================================================
   Change                                     Why
   =========================================  ==========================================================
   slew and capacitance margins of 50% in     30% left an SRAM address slew and an SRAM read-data load
   every round                                over their limits (signoff-2)
   clock fanout split again after pad         a removed pad hands its loads to the driver above it
   removal                                    (signoff-2's leaf at fanout 9); 2 clones this time
   the technology LEF's cut resistances in    the platform sets them at a tenth (eco-1)
   the estimates
   antenna diodes beside padded cells         the antenna repair places them against their gates
   legalized with a site of padding, nets     without the padding (signoff-2's compliance rule b, 14)
   routed again
   setup margins of 0.15, 0.2 and 0.2 ns      the last of eco-2's four rounds needed 0.15 ns to meet
   rebuffer chains of four or more bypassed   see round 2 below
   ahead of each later round's estimate
   =========================================  ==========================================================

Rounds 1 and 2
--------------

Two rounds were planned. Slow corner unless named, on the kit's extraction at sign-off's RC scale:

.. code-block:: text

   [INFO FLW-0990] round 1, routed, slow corner: setup WNS -2.904 TNS -26.285, hold WNS -0.186 TNS -1.414
   [INFO FLW-0979] 2 clock buffers added beside drivers over the limit after pad removal
   [INFO FLW-0990] round 1, after repair, slow corner: setup WNS -0.350 TNS -1.812, hold WNS 0.051 TNS 0.000
   [INFO FLW-0991] round 1, after repair: 15 slew and 1 capacitance violations
   [INFO DRT-0199]   Number of violations = 26940.   (then 4887, 4603, 78, 8, 4, 4, 0)
   [INFO FLW-0990] round 2, routed, slow corner: setup WNS -0.667 TNS -1.608, hold WNS -0.047 TNS -0.047
   [INFO FLW-0991] round 2, routed: 6 slew and 3 capacitance violations
   [INFO FLW-0990] round 2, after repair, slow corner: setup WNS 0.083 TNS 0.000, hold WNS 0.076 TNS 0.000
   [INFO FLW-0991] round 2, after repair: 0 slew and 0 capacitance violations
   [INFO ANT-0002] Found 93 net violations.         (then 2, 1, 0)
   [INFO FLW-0978] 34 antenna diodes beside padded cells, 34 moved and their nets routed again
   [INFO FLW-0990] after the ECO, slow corner: setup WNS -0.566 TNS -0.566, hold WNS 0.050 TNS 0.000
   [INFO FLW-0990] after the ECO, fast corner: setup WNS 3.155 TNS 0.000, hold WNS -0.029 TNS -0.034
   [INFO FLW-0991] after the ECO: 0 slew and 0 capacitance violations

With the 50% margins no slew or capacitance miss was left, against 1 and 1 in eco-2, and the antenna rounds
ended at 0 nets. Compliance rule b read 0 exceptions among 10,160 padded cells on this database
(``scripts/compliance.py``). Setup failed at one endpoint, ``g_lane[1].u_lane/new_imag[8]``: its path from
``imag_carry[1]`` ran through 46 ``rebuffer`` cells in series inside ``u_add``, each 0.12 to 0.16 ns, built
by repair_timing in round 1 and only resized in round 2. The fast-corner hold miss was an SRAM data input
behind a ``buf_8`` that the 50% margins had put on a long wire.

Round 3
-------

Round 3 bypasses rebuffer chains of four or more in the database (the tail's loads and any diodes go to the
head's input net) and removes their cells, ahead of the first estimate, as the pads are removed.
``remove_buffers`` had stopped there on ``GRT-0703`` under the incremental global route.

.. code-block:: text

   [INFO FLW-0977] rebuffer chain of 24 from g_lane\[1\].u_lane/u_add/rebuffer36837 bypassed
   [INFO FLW-0977] rebuffer chain of 46 from g_lane\[1\].u_lane/u_add/rebuffer36810 bypassed
   [INFO FLW-0990] round 3, before repair, slow corner: setup WNS 0.087 TNS 0.000, hold WNS 0.052 TNS 0.000
   [INFO FLW-0990] round 3, after repair, slow corner: setup WNS 0.176 TNS 0.000, hold WNS 0.052 TNS 0.000
   [INFO FLW-0990] round 3, after repair, fast corner: setup WNS 3.150 TNS 0.000, hold WNS 0.051 TNS 0.000
   [INFO FLW-0980] 103393 signal nets unrouted for a route afresh
   [INFO DRT-0199]   Number of violations = 28200.   (then 4956, 4673, 70, 7, 1, 1, 0)
   [INFO ANT-0002] Found 109 net violations.        (236 diodes, then 4 nets and 4 diodes, then 0)
   [INFO FLW-0978] 34 antenna diodes beside padded cells, 34 moved and their nets routed again
   [INFO ANT-0002] Found 0 net violations.
   [INFO FLW-0990] after the ECO, slow corner: setup WNS 0.120 TNS 0.000, hold WNS 0.057 TNS 0.000
   [INFO FLW-0990] after the ECO, fast corner: setup WNS 3.142 TNS 0.000, hold WNS 0.043 TNS 0.000
   [INFO FLW-0991] after the ECO: 0 slew and 0 capacitance violations

Round 3 added 288 cells, removed 71 and resized 14 (``6_eco_cells_round3.txt``). The session took 34 minutes
with the final report and GDS; the whole ECO, 100 minutes.

The committed flow bypasses chains from round 2 on, so a rebuild from scratch (``make eco``) removes the chains
a round earlier than this run did and will not repeat its figures.
