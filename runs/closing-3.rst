closing-3: the whole block with the trunk passes
================================================

A fresh clone of commit ``bd71f73`` with ``build/`` empty ran ``make signoff`` at 12 threads. Against closing-2 it
carries the trunk passes after the ECO's last round (``flow/eco/trunk``, ``runs/trunk-1.rst``), and its ECO runs
the capture pads of ``1c8ca9c`` in every round. trunk-1 then showed that ``bd71f73``'s trunk stage leaves the held
nets' via copies, which sign-off's routing check fails, and that the own checks would read the ECO's extraction
from before the passes. Both were fixed at ``26c1f07``. When the clone's ECO rounds had ended and its trunk
stage had started, the run was stopped, the clone checked out ``26c1f07``, ran ``make eco-trunk``, recorded the
ECO stage's stamp and ran ``make signoff`` on the kept stages.

The layout is therefore the clean checkout's up to the ECO's last round and ``26c1f07``'s in the trunk stage.
Between the two commits no input of synthesis to the final report changed. The ECO's command sequence is the
same, but ``eco.tcl`` differs in text, since ``26c1f07`` moved its extraction procedures into
``flow/eco/extraction.tcl``. So the run is not one clean checkout end to end, and release 1.0 was not made from
it.

Sign-off passes every check but ``record``: setup slack is +0.050 ns at the slow corner and hold +0.089 ns at
the fast one, and antenna, IR drop, routing, electrical, DRC (main deck) and LVS pass. ``record`` failed only on
the excepted endpoints, 17,294 against closing-2's 17,288. A run with ``--record`` into
``build/signoff_record`` (1,057 s at 8 cores) renewed ``runs/signoff.csv`` and gives SIGNOFF PASS with 29 checks
passed. Its equivalence check left 14 of 28,647 compare points on 20,000 random cycles, where the first run
proved every one. After it, ``signoff run --release`` into ``build/signoff_release`` (1,017 s at 12 cores) gives
SIGNOFF PASS with 30 checks passed. Release 1.0 is still not made from it, because the layout is not one clean
checkout and global routing still overflows. Every project check passes, and compliance rule a is 0 for the first time in a built
layout.

.. table:: Stage times at 12 threads (``build/flow/stage_times.txt``)

   ===========  =========  ===============================================================
   Stage        Wall time  Notes
   ===========  =========  ===============================================================
   synthesis    66 s
   floorplan    41 s
   placement    702 s      with scan stitching and placed timing
   clock tree   232 s      trunk, tree, repair
   route        1645 s     global route with repair, detailed route
   final        326 s      fill, report, GDS
   ECO          4,949 s    three rounds, 16:23 to 17:45 (UTC), until the stop
   trunk        1,989 s    ``make eco-trunk`` at ``26c1f07``: passes 1,281 s, antennas, fill,
                           extraction, report and GDS
   sign-off     959 s      the whole run, 12 cores
   ===========  =========  ===============================================================

ECO and trunk passes
--------------------

.. code-block:: text

   [INFO FLW-0990] round 1, routed, slow corner: setup WNS -0.377 TNS -7.704, hold WNS -0.091 TNS -0.091
   [INFO FLW-0990] round 1, after repair, slow corner: setup WNS 0.111 TNS 0.000, hold WNS 0.261 TNS 0.000
   [INFO FLW-0990] round 2, routed, slow corner: setup WNS -0.197 TNS -0.377, hold WNS 0.120 TNS 0.000
   [INFO FLW-0976] 14 clock pads added ahead of capture leaves
   [INFO FLW-0990] round 2, after repair, slow corner: setup WNS -0.023 TNS -0.023, hold WNS 0.305 TNS 0.000
   [INFO FLW-0990] round 3, routed, slow corner: setup WNS 0.042 TNS 0.000, hold WNS 0.286 TNS 0.000
   [INFO FLW-0990] after the ECO, slow corner: setup WNS 0.046 TNS 0.000, hold WNS 0.291 TNS 0.000
   [INFO FLW-1019] trunk pass took 548 s
   [INFO FLW-1021] signal pass took 246 s
   [INFO FLW-1011] 6 trunk nets to route again, 23 regions
   [INFO FLW-1013] trunk pass took 247 s
   [INFO FLW-1026] front via copies taken off: 6178 on 3089 nets, 616 held nets kept
   [INFO FLW-1024] 2 nets over the antenna ratio after the trunk passes
   [INFO FLW-1026] front via copies taken off: 616 on 616 nets, 0 held nets kept
   [INFO FLW-0990] after the trunk passes, slow corner: setup WNS 0.050 TNS 0.000, hold WNS 0.294 TNS 0.000
   [INFO FLW-0990] after the trunk passes, fast corner: setup WNS 3.020 TNS 0.000, hold WNS 0.089 TNS 0.000

Round 1 trimmed 9 trunk pads and added 4 capture pads, round 2 removed 34 buffers in rebuffered chains and
added 14 capture pads on the perfusion unit's leaves, and round 3 found nothing to pad. The first trunk pass
left 432 markers, whose 205 signal nets the second pass routed again to 0, with 7 rule a runs on 6 nets left.
The third pass cleared them with 610 trunk nets and 3,089 signal nets held. Two nets then broke the antenna
ratio, and the finishing session's repair put 9 diodes on them. Global routing before the ECO still ended its
first pass with 128 tracks of overflow (105 on Metal5), as in closing-2.

Figures
-------

.. table:: Sign-off and the project's checks (closing-2 for comparison)

   ========================================  ======================  ======================
   Figure                                    closing-2               closing-3
   ========================================  ======================  ======================
   setup slack, func slow / typ / fast (ns)  +0.116 / +2.287 /       +0.050 / +2.291 /
                                             +3.179                  +3.179
   setup slack, shift slow (ns)              +3.292                  +3.431
   hold slack, func slow / typ / fast (ns)   +0.287 / +0.179 /       +0.294 / +0.168 /
                                             +0.069                  +0.089
   power at the workload (mW)                130.96                  131.08
   static IR drop, worst rail                0.09% (1.08 mV)         0.09% (1.09 mV)
   router violations, DRC markers            0, 0                    0, 0
   logic cells (all cells)                   86,873 (95,162)         86,873 (95,162)
   clock insertion slow / typ / fast (ns)    2.812 / 1.899 / 1.391   2.827 / 1.891 / 1.387
   clock skew slow / typ / fast (ns)         0.540 / 0.420 / 0.356   0.512 / 0.388 / 0.342
   current density, worst ratio at the       0.751 (Via1)            0.743 (Via1 VSS),
   workload                                                          Metal1 0.212,
                                                                     TopVia1 0.196
   rule a: exceptions, trunk nets            524, 606                0, 616
   rule b: exceptions, padded cells          0, 10,099               0, 10,099
   rule c: shapes, reserved tracks           0, 1,023                0, 1,023
   global route, first pass                  128 tracks over         128 tracks over
   ========================================  ======================  ======================

Scan shift (9 chains, 8,541 flops, each at its place), the four-state reset simulation, utilization (0.506,
bands 0.649), clock skew, current density and compliance pass, and every bad input of ``make own-checks-bad``
fails as it must. Sign-off's ``clock_skew`` figure is 0.512 ns.

Not clean, not checked
----------------------

- The trunk stage ran at a later commit than the rest (above).
- The trunk passes follow the ECO's last timing repair, so nothing repairs what the new trunk wires cost. The
  flow's estimate moved from +0.046 to +0.050 ns.
- Global routing overflow is unchanged. Staggered rail stacks remove it at global routing (stagger-1, stagger-2)
  but are not in the flow.
