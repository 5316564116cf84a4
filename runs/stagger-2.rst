stagger-2: the flow with staggered rail stacks, to global routing
=================================================================

stagger-1 drew staggered rail stacks on closing-2's clock-tree database and ended the first global route at 0
gcells over capacity. This run puts the same stacks in ``flow/power/rail_stacks.tcl`` of a scratch clone of
``26c1f07`` and builds the block from synthesis through the flow's global route stage, so that placement, the
clock tree and repair see the new grid. It ran at 3 threads beside a 12-thread build, so it is a trial and not a
build at the pinned thread count. The change is not committed.

The floorplan stage drew 6,396 stacks (3,198 a net), with 18 cuts on Via1 to Via3 and two rows of nine on Via4.
180 short rails whose own parity reaches no strap took a stack at the one strap they reach, and no rail was left
without a stack:

.. code-block:: text

   [INFO FLW-0933] rail stacks: 6396, longest Metal4 jog 0.84 um
   [INFO FLW-0943] rails fed at every strap they reach, their parity reaching none: 180, with 180 stacks; rails with no stack: 0
   [INFO FLW-0936] SRAM straps: 258 on Metal5, 17032 vias to the macros' pins, 2709 to TopMetal1
   [INFO FLW-0940] reserved Metal5 tracks: 1023 blockages at a pitch of 1.68 um

The first global route ends without overflow, and neither it nor the reroute after repair warns of congestion
(``GRT-0115``), where closing-2 warned after both:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          312108        128643           41.22%             0 /  0 /  0
   Metal3          567507        272868           48.08%             0 /  0 /  0
   Metal4          744074         99962           13.43%             0 /  0 /  0
   Metal5          714744        214939           30.07%             0 /  0 /  0
   Total          2338433        716412           30.64%             0 /  0 /  0

.. table:: The flow to global routing (slack at the flow's RC, slow corner)

   =======================================  ==================  ==================
   Figure                                   closing-2           stagger-2
   =======================================  ==================  ==================
   threads                                  12                  3
   first global route, tracks over          128 (105 Metal5)    0
   reroute after repair                     congestion warned   no warning
   WNS / TNS before repair (ns)             -1.43 / -73.43      -1.50 / -30.45
   WNS / TNS after repair (ns)              -0.44 / -8.67       -0.46 / -6.91
   place and clock tree stages (s)          554, 233            588, 250
   =======================================  ==================  ==================

The slacks are the flow's estimates on the global routes, not sign-off's. The detailed route, the ECO, IR drop,
current density at the workload and the kit's DRC on the whole grid were not run by this record; the grid's DRC
was run on five windows only (stagger-1). The stacks stay out of the flow until a build at the pinned thread
count measures them.
