stagger-1: staggered rail stacks, a global-route trial for review row T1
========================================================================

closing-2 ends its first global route with 128 tracks of overflow, 105 of them on Metal5. Row T1 of the Design
review (Review findings) traces this to the rail stacks. Every rail of each net has a stack under each TopMetal1
strap, and each stack's 1.00-um Metal5 pad fills a free track group, so a straight Metal5 wire across a strap
pair finds 15 free tracks in 36. On closing-2's clock-tree database the count across the 36 strap pairs, beside
the SRAMs, is 15.06 in 36. All 127 gcells in the router's congestion report at its 15th iteration lie on a strap
pair or within its stacks' pads.

The trial lands each strap's stacks on alternate rails of its net, and the neighbouring pairs take the other
rails. A rail is then fed every 151.2 um along its length instead of every 75.6 um, and the pads block 6 tracks
in 36 instead of 12 (20.94 free in 36 as drawn). The global route ends with no gcell over capacity.

Method
------

The trial ran outside the tree on closing-2's ``base/4_cts.odb``, so placement and the clock tree are closing-2's
and only the grid differs. A staggered copy of ``flow/power/rail_stacks.tcl`` removed every supply shape between
Metal1 and TopMetal1 and drew the new stacks. The SRAM straps were drawn again by ``flow/power/sram_straps.tcl``
with its two block vias renamed, since the database already holds the old ones. The 1,023 reserved-track
blockages were removed first and drawn again by ``flow/rules/reserved_tracks.tcl``, whose clearance check passed.
The trial's scripts are kept outside the tree.

A strap pair feeds the rails of one parity, counted by row from the core origin. A rail whose own parity reaches
no strap keeps a stack at every strap that it reaches. This applied to 180 short rails between macros or at the
core edge, each with one stack. Via1 to Via3 stay one row along the rail, now of 18 cuts (8.35 um, pads 8.45 um).
Via4 is two rows of nine, so the Metal5 pad keeps its 4.23 by 1.00 um. The Metal4 jog bar is 8.55 um wide and at
least 0.77 um tall at the landing.

.. table:: Grid on the clock-tree database (trial grid check, each net alike)

   =========================================  =======================  =======================
   Figure                                     closing-2                Staggered
   =========================================  =======================  =======================
   rails per net                              405                      405
   rail stacks per net                        6,218                    3,198
   stacks per rail                            1 to 37, median 13       1 to 19, median 6
   rails without a stack                      0                        0
   cuts per stack, Via1 to Via4               9                        18
   cuts per stack, TopVia1                    2                        2
   SRAM straps, pin vias, TopVia1 vias        258, 17,032, 2,709       258, 17,032, 2,709
   Metal5 blockages (drawn twice)             1,023 (0)                1,023 (0)
   VDD and VSS shapes overlapping             0                        0
   VDD and VSS shapes under minimum spacing   0                        0
   free Metal5 tracks across a pair           15.06 in 36              20.94 in 36
   =========================================  =======================  =======================

The check confirms that each stack has Via1 to Via3 on a rail and a TopVia1 within 0.84 um whose TopMetal1
overlaps a strap of the same net. It fails on a copy with one VDD rail's stacks removed and on a copy with a VSS
box over a VDD stack. On closing-2's grid 16 VSS stacks, and on the trial's 9, land their TopVia1 cut 0.21 um
beyond the end of a strap and reach it only through the via's own TopMetal1 enclosure. Most of them are on the
bottom rail.

Cut count
---------

The cut count follows the Power grid section of the Tarboro-CFP plan. One 0.19-um cut carries 0.4 mA/um2 x 0.0361
um2 = 0.0144 mA. Each stack now feeds twice the rail length, so the worst stack current is estimated at twice the
plan's figure.

.. table:: Rail-stack cuts for the doubled current (estimates, sustained workload)

   ==========================================================  ===================
   Figure                                                      Value
   ==========================================================  ===================
   worst stack current in the plan (eco-3), VSS / VDD          0.0861 / 0.0771 mA
   doubled for the staggered stacks, VSS / VDD                 0.172 / 0.154 mA
   cuts at the limit, 0.172 / 0.0144                           11.9
   cuts at two thirds of the limit, 11.9 x 1.5                 17.9, so 18
   Via1 to Via4 with 18 cuts (0.260 mA), VSS / VDD             0.66 / 0.59
   closing-2 measured with nine cuts, VSS / VDD                0.0967 / 0.0803 mA
   closing-2 doubled, against 18 cuts, VSS / VDD               0.74 / 0.62
   TopVia1, two 0.42-um cuts (0.494 mA), closing-2 doubled     0.39 / 0.33
   largest rail current, closing-2 doubled                     about 0.20 mA (0.46)
   ==========================================================  ===================

closing-2's measured currents (``make current-density`` on its routed block) are 12% above the plan's eco-3
figure. Doubled, they put 18 cuts at 0.74 of the limit, so the margin is 1.34 and not the 1.5 that the plan
keeps. Holding two thirds on closing-2's figure takes 21 cuts (0.193 x 1.5 / 0.0144 = 20.1). The rail figure
assumes that a rail's largest current scales with the stack pitch. The plan's bound for one stack feeding a whole
151.2-um stretch of the densest rail alone is 0.298 mA, 0.68 of the rail's 0.44 mA.

Global route
------------

Control and trial ran the flow's global route stage, ``flow/route/global_route.tcl`` through ORFS's ``run``
target as the Makefile's route target calls it, each in its own work folder with ``NUM_CORES=3``. The flow files
were closing-2's clone, which match the main branch's ``flow/config.mk``, ``flow/route``, ``flow/power`` and
``flow/rules``. The control's first congestion table is line for line closing-2's.

.. code-block:: text

   control (closing-2's database, 3 threads)
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          307068        129922           42.31%             0 /  2 / 11
   Metal3          565138        294634           52.13%             2 /  0 / 12
   Metal4          733396        110132           15.02%             0 /  0 /  0
   Metal5          693998        203647           29.34%             2 /  0 / 105
   Total          2299600        738335           32.11%             4 /  2 / 128
   [INFO GRT-0303] Global routing runtime = 00:02:53

   trial (staggered stacks, 3 threads)
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          312108        128637           41.22%             0 /  0 /  0
   Metal3          567507        273915           48.27%             0 /  0 /  0
   Metal4          744074         99422           13.36%             0 /  0 /  0
   Metal5          714744        215220           30.11%             0 /  0 /  0
   Total          2338433        717194           30.67%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:01:04

.. table:: First global route and the reroute after repair

   ============================  ==================  ==================
   Figure                        Control             Trial
   ============================  ==================  ==================
   overflow, Metal2              11                  0
   overflow, Metal3              12                  0
   overflow, Metal4              0                   0
   overflow, Metal5              105                 0
   overflow, total               128                 0
   extra iterations run          15 of 15            11 of 15
   wire length                   7,138,656 um        6,940,476 um
   vias                          798,303             773,379
   Metal5 capacity               693,998             714,744
   Metal2 capacity               307,068             312,108
   reroute after repair          133 gcells over     no congestion
   ============================  ==================  ==================

The trial's congestion reports list 204 gcells over at iteration 5 and 1 at iteration 10, where the control's
list 637 and 234. Metal5 carries 5.7% more demand and Metal3 7.0% less, which suggests that fewer wires leave
Metal5 at the pairs. The longer rows did not cost Metal2 capacity, since they stand at half as many places. After
repair the control's incremental reroute warned ``GRT-0115`` and rewrote its congestion report with 133 gcells
(142 tracks) over, while the trial's gave no warning.

Kit DRC on the staggered rows
-----------------------------

The VDD and VSS shapes that touch five windows of the trial database were written to GDS on the kit's layer map
and checked with the kit's ``run_drc.py``, as in cdens-2. The run took the tables metal1, metaln, via1, vian,
topvia1 and topmetal1, without FEOL, density and off-grid rules, in one process of three threads. Its 48 rules
are M1 to M5 (a, b, e, f, g, i), V1 to V4 (a, b, c), TV1 (a to d) and TM1 (a, b). The bad input draws the grid
again on closing-2's clock-tree database with the Via1 to Via4 cuts at a 0.36-um pitch, 0.17 um apart. Its stack
places, Metal4 bars and Metal5 pads are those of the trial, and the SRAM straps' vias keep the kit's pitch. A
fallback stack is one on a rail whose own parity reaches no strap.

.. table:: Kit DRC on the grid's shapes around the staggered stacks

   =====================  ==========================================  ==========  =============================
   Window (um)            Content                                     Trial grid  Cuts at a 0.36-um pitch
   =====================  ==========================================  ==========  =============================
   1822-1857 x 1130-1230  channel between two SRAMs, 27 stacks on     0           459 each of V1.b, V2.b, V3.b,
                          every rail of both nets, 13 of them                     675 V4.b
                          fallback stacks
   2685-2720 x 5-45       east core edge at the bottom rail, 9        0           153 each of V1.b, V2.b, V3.b,
                          stacks, 5 fallback, a VSS TopVia1 beyond                225 V4.b
                          its strap's end
   2685-2720 x 1085-1145  east core edge where the straps beside an   0           136 each of V1.b, V2.b, V3.b,
                          SRAM begin, 8 stacks, 3 fallback                        200 V4.b
   1371-1406 x 1570-1610  SRAM edge, 3 stacks, 10 SRAM Via4 and 4     0           51 each of V1.b, V2.b, V3.b,
                          TopVia1 vias, the nearest 5.04 um from a                75 V4.b
                          stack
   400-435 x 600-640      open logic (a cdens-2 window), 5 stacks on  0           85 each of V1.b, V2.b, V3.b,
                          alternate rails                                         125 V4.b
   =====================  ==========================================  ==========  =============================

.. code-block:: text

   trial grid, channel window, items in the results database
   48 rules, 0 violations
   cuts at a 0.36-um pitch, channel window
   48 rules, 2052 violations V1.b:459 V2.b:459 V3.b:459 V4.b:675
   ERROR   | Violated rules are : {'V3.b', 'V2.b', 'V4.b', 'V1.b'}

No rule gives a marker on the trial grid. The bad input gives exactly 17 V1.b to V3.b markers for each 18-cut row
and 25 V4.b markers for each two-row Via4 (16 along the rows and 9 across), so the deck sees every cut of every
stack in the windows. The VSS TopVia1 at y = 10.50 um lies wholly below its strap's end and passes TV1.d through
its own TopMetal1 enclosure. Cells, signal wires and the macros' pins were not in the GDS. The window scripts and
the bad input's copy of the stack script are kept outside the tree with the trial's.

Not checked
-----------

No IR drop was run, and neither was sign-off's current density or the project's ``make current-density``. The
stack and rail currents above are estimates from the plan and from closing-2, and only a routed build can measure
them. No detailed route, fill or final report was run, so the routed violations and antennas are not known.
Timing was not checked. The flow script's slack on the global routes before and after repair (-0.60 and -0.47 ns,
against -1.43 and -0.44 ns for the control) is an estimate at the flow's RC and is not sign-off. The kit's DRC
saw the grid's shapes in five windows only, without cells, signal wires or the macros' pins, so the other stacks
and the full chip were not checked. Its via tables check only cut width, cut space and metal enclosure. The trial
changes no file of the flow. Putting it in ``flow/power/rail_stacks.tcl`` needs a full build, and that build must
settle the cut count (18 or 21) from its own measured currents.
