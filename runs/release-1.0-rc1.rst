release-1.0-rc1: the whole block from a clean checkout, staggered rail stacks
=============================================================================

A fresh clone of commit ``1535260`` with ``build/`` empty ran ``make signoff`` at 12 threads, from synthesis to
sign-off, the project's own checks and the views, with no stage rerun or stopped. Against closing-3 it carries
the staggered rail stacks of review row T1 and the strap-piece stacks of row G7 (Design review, Review findings).
The first global route ends with no overflow on any layer, where closing-2 and closing-3 left 128 tracks (105 on
Metal5). Sign-off failed only ``record``, on the wire length (2.2% shorter) and the excepted endpoints (17,288 against
17,294). The ``--record`` run (1,504 s at 6 cores, beside the plain run) renewed ``runs/signoff.csv`` and gives
SIGNOFF PASS with 29 checks passed. After it, ``signoff run --release`` (1,306 s at 8 cores)
gives SIGNOFF PASS with 30 checks passed. Equivalence proved every compare point in the plain and ``--record``
runs, and left 14 of 28,647 on 20,000 random cycles in the ``--release`` run. ``make signoff`` itself ended with
exit 2, on the current-density check and its bad inputs (below). The views built: GDS 150 MB, LEF 100 kB,
Liberty 218 kB for each mode and corner, SPEF 112 MB at each corner, netlists 24.4 and 56.2 MB; the abstract
leaves 1,023 of 1,023 reserved tracks free.

The first build of the staggered grid, from ``63e7c5e``, stopped in the final report. ``check_power_grid`` found
the east edge's south and north VDD strap pieces, which the macros cut off from the full straps, and their 16
short rails unconnected (``PSM-0069``, 1,000 unconnected fill cells listed). With stacks at every rail the rails
had tied these pieces to the grid. ``1535260`` puts a stack on a strap piece for every rail that reaches it (10
stacks) and checks both nets' connectivity right after the grid is drawn. That check fails for both nets on the
first build's floorplan and passes on the new one. The first build had reached the same global route, with no
overflow, and its detailed route had ended at 0 violations.

.. table:: Stage times at 12 threads (``build/flow/stage_times.txt``)

   ===========  =========  ===============================================================
   Stage        Wall time  Notes
   ===========  =========  ===============================================================
   synthesis    131 s      CI ran beside it at 3 threads for the first 20 minutes
   floorplan    70 s       grid, stacks, connectivity check
   placement    1,022 s    with scan stitching and placed timing, CI beside it
   clock tree   317 s      trunk, tree, repair
   route        2,319 s    global route with repair, detailed route
   final        431 s      fill, report, GDS
   ECO          8,595 s    three rounds, the trunk passes, antennas, fill, extraction, report
                           and GDS
   sign-off     1,108 s   the whole run, 12 cores, with the ``--record`` run beside it
   ===========  =========  ===============================================================

ECO and trunk passes
--------------------

.. code-block:: text

   [INFO FLW-0990] round 1, routed, slow corner: setup WNS -0.834 TNS -1.390, hold WNS 0.100 TNS 0.000
   [INFO FLW-0990] round 1, after repair, slow corner: setup WNS 0.128 TNS 0.000, hold WNS 0.228 TNS 0.000
   [INFO FLW-0990] round 2, routed, slow corner: setup WNS -0.063 TNS -0.252, hold WNS -0.039 TNS -0.039
   [INFO FLW-0990] round 2, after repair, slow corner: setup WNS 0.126 TNS 0.000, hold WNS 0.311 TNS 0.000
   [INFO FLW-0990] round 3, routed, slow corner: setup WNS 0.108 TNS 0.000, hold WNS 0.309 TNS 0.000
   [INFO FLW-0990] after the ECO, slow corner: setup WNS 0.065 TNS 0.000, hold WNS 0.244 TNS 0.000
   [INFO FLW-1011] 10 trunk nets to route again, 37 regions
   [INFO FLW-1026] front via copies taken off: 15566 on 7783 nets, 582 held nets kept
   [INFO FLW-1015] 2 markers, 1 signal nets in them unrouted
   [INFO FLW-0990] after the trunk passes, slow corner: setup WNS 0.063 TNS 0.000, hold WNS 0.240 TNS 0.000
   [INFO FLW-0990] after the trunk passes, fast corner: setup WNS 3.181 TNS 0.000, hold WNS 0.065 TNS 0.000
   [INFO FLW-1024] 0 nets over the antenna ratio after the trunk passes

The routed block before the ECO stood at -0.834 ns at the kit's extraction (closing-3: -0.377 ns), with a TNS of
only -1.390 ns. Round 1 added 5 capture pads and round 2 two. The first trunk pass left rule a at 10 exceptions
on 582 trunk nets, the pass for its markers' signal nets did not clear them, and the third pass, with the 10
nets routed again in 37 regions and 7,783 signal nets held, ended at 0. Its last signal pass left the router at 0
violations, and no net broke the antenna ratio.

.. image:: metal5_closing-2.png
   :width: 480
   :alt: Metal5 usage per gcell at closing-2's first global route, overflow in black on the strap pairs

.. image:: metal5_release-1.0-rc1.png
   :width: 480
   :alt: Metal5 usage per gcell at this run's first global route, no overflow

The pictures are ``make congestion-picture`` on closing-2's and this run's clock-tree databases (two threads).
closing-2's 105 Metal5 tracks of overflow lie in 96 gcells, all on strap pairs. On this run's database the
picture's own global route gives 0 gcells over on Metal5 (``Metal5: 379 x 238 gcells, 0 over capacity by 0
tracks in all``). The densest Metal5 lies in the bands between the macro rows and west of them, at or under
capacity.

Figures
-------

.. table:: Sign-off and the project's checks (closing-3 for comparison)

   ========================================  ======================  ======================
   Figure                                    closing-3               rc1
   ========================================  ======================  ======================
   setup slack, func slow / typ / fast (ns)  +0.050 / +2.291 /       +0.063 / +2.503 /
                                             +3.179                  +3.332
   setup slack, shift slow / typ / fast      +3.431 / +5.392 /       +3.732 / +5.531 /
   (ns)                                      +6.436                  +6.558
   hold slack, func slow / typ / fast (ns)   +0.294 / +0.168 /       +0.240 / +0.128 /
                                             +0.089                  +0.065
   power at the workload (mW)                131.08                  130.09
   static IR drop, VDD / VSS                 0.09% / 0.09%           0.175% / 0.112%
                                             (1.04 / 1.09 mV)        (2.10 / 1.34 mV)
   router violations, DRC markers            0, 0                    0, 0
   wire length (um)                          5.332e6                 5.215e6
   logic cells (all cells)                   86,873 (95,162)         86,873 (95,162)
   clock insertion slow / typ / fast (ns)    2.827 / 1.891 / 1.387   2.737 / 1.810 / 1.302
   clock skew slow / typ / fast (ns)         0.512 / 0.388 / 0.342   0.444 / 0.317 / 0.261
   ``apb_clk`` insertion slow / typ / fast   0.531 / 0.350 / 0.247   0.504 / 0.329 / 0.231
   (ns)
   current density, worst ratio at the       0.743 (Via1 VSS),       0.749 (Via1 VDD),
   workload                                  Metal1 0.212,           Metal1 0.326,
                                             TopVia1 0.196           TopVia1 0.394; check
                                                                     fails (below)
   rule a: exceptions, trunk nets            0, 616                  0, 582
   rule b: exceptions, padded cells          0, 10,099               0, 10,099
   rule c: shapes, reserved tracks           0, 1,023                0, 1,023
   global route, first pass                  128 tracks over         0
   ========================================  ======================  ======================

Scan shift (9 chains, 8,541 flops, each at its place), the four-state reset simulation, utilization (0.506,
bands 0.649), clock skew and compliance pass. ``make strip-bad`` fails as it must (``FAIL: the wire of apb_clk
differs``). The current-density check failed in the build: sign-off's IR solver splits each 18-cut rail via into
several links (19,218 Via3 links for 3,203 VDD vias), where the script took one link per via. The script now sums
a via's links over its whole cut area and judges the links inside the via rows' pads (16,015 a net) against the
via's outline. Run again on this database it measures the figures above, but 6,406 VDD and 3,268 VSS links, two
per VDD stack, still match no wire, via or cell pin, so the check still fails and stays in ``signoff/pending``.
The worst VDD stack, at (1540.08, 967.68), carries 0.195 mA, 0.749 of the 18-cut limit; it lies inside its rail,
not at a rail end of review row G1.

The unmatched links were Metal4 links on a slant, from a stack's Via3 nodes at the rail's centre to its Via4 nodes
0.33 um off it, across the stack's Metal4 bar. From ``1a2ee64`` the script judges such a link across the narrow
side of the wire that holds both its ends (0.95 um for the bar). Run on this database with that script, the check
passes with the figures above and Metal4 at 0.022 (0.042 mA across a bar), and each of its four bad inputs fails
for its own reason (Metal1 and Via1 limits cut to a tenth, a table in place of the single value, the currents
scaled). release-1.0 is the clean rebuild with that script.

Not clean, not checked
----------------------

- The trunk passes follow the ECO's last timing repair, so nothing repairs what the new trunk wires cost. The
  flow's estimate moved from +0.065 to +0.063 ns.
- CI ran beside the build's synthesis and placement, so those two stage times are longer than alone (closing-3:
  66 s and 702 s).
- The kit's DRC ran on the whole grid only as sign-off's main deck; the 18-cut rows were checked with the kit's
  rules by themselves on five windows only (``runs/stagger-1.rst``).
- The current-density check did not complete on the 18-cut rows in this build (above).
