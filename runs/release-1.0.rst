release-1.0: the release run from a clean checkout
==================================================

A fresh clone of commit ``1a2ee64`` with ``build/`` empty ran ``make signoff`` at 12 threads, from synthesis to
sign-off, the project's own checks and the views, with no stage rerun or stopped. Against release-1.0-rc1
(``1535260``) it changes only the current-density script and empties ``signoff/pending``; the flow's inputs are
the same. The build repeats rc1: each stage's database, from ``1_synth.odb`` to the ECO's ``6_final.odb``, has
the same MD5 as rc1's, and so have 31 of the 32 step databases. The one that differs is the global route's
``5_1_grt.odb``, 16 bytes shorter and different from byte 55,131,199 on; the detailed route read from it is the
same, and the difference was not examined. The GDS matches rc1's record for record apart from the dates in its
library and cell headers, and the slow SPEF matches apart from its date line.

``signoff run`` gives SIGNOFF PASS with 30 checks passed, its ``record`` check included, so the figures lie
within the tolerance of the record that rc1's ``--record`` run wrote to ``runs/signoff.csv``. ``signoff run
--release`` (2,232 s at 6 cores, beside the plain run) gives SIGNOFF PASS with 30 checks passed. Every project
check passes, with its bad inputs failing as they must, and ``make signoff`` ends with exit 0 after 252 minutes.
``equiv`` proved the final netlist equal to the synthesized one at every compare point in both runs. ``rtl``,
which matches the final netlist with the RTL, left 14 of 28,647 compare points (``u_estimator.meta_q[940]`` and 13
more) on 20,000 random cycles in both runs rather than a proof, which the check accepts.

.. table:: Stage times at 12 threads (``build/flow/stage_times.txt``)

   ===========  =========  ===============================================================
   Stage        Wall time  Notes
   ===========  =========  ===============================================================
   synthesis    78 s       CI ran beside it at 3 threads
   floorplan    43 s       grid, stacks, connectivity check
   placement    813 s      with scan stitching and placed timing, CI beside it
   clock tree   283 s      trunk, tree, repair
   route        1,909 s    global route with repair, detailed route
   final        393 s      fill, report, GDS
   ECO          7,904 s    three rounds, the trunk passes, antennas, fill, extraction, report
                           and GDS
   sign-off     1,679 s    the whole run, 12 cores, with the ``--release`` run beside it
   ===========  =========  ===============================================================

Figures
-------

.. table:: Sign-off and the project's checks (closing-3 for comparison)

   ========================================  ======================  ======================
   Figure                                    closing-3               release-1.0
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
                                             TopVia1 0.196           Metal4 0.022,
                                                                     TopVia1 0.394
   rule a: exceptions, trunk nets            0, 616                  0, 582
   rule b: exceptions, padded cells          0, 10,099               0, 10,099
   rule c: shapes, reserved tracks           0, 1,023                0, 1,023
   global route, first pass                  128 tracks over         0
   ========================================  ======================  ======================

Every figure above equals rc1's. Scan shift (9 chains, 8,541 flops, each at its place), the four-state reset
simulation, utilization (0.506, bands 0.649), clock insertion and skew, current density, compliance and the
internal checks (15 bench runs at four and three lanes) pass, and each check's bad inputs fail as they must. The
worst stack of the current-density check, at (1540.08, 967.68) on VDD, carries 0.195 mA, 0.749 of the 18-cut
limit.

Not clean, not checked
----------------------

- The trunk passes follow the ECO's last timing repair, so nothing repairs what the new trunk wires cost. The
  flow's estimate moved from +0.065 to +0.063 ns.
- The kit's DRC ran on the whole grid only as sign-off's main deck; the 18-cut rows were checked with the kit's
  rules by themselves on five windows only (``runs/stagger-1.rst``).
- The congestion picture was made on rc1's clock-tree database (``runs/metal5_release-1.0-rc1.png``), which
  equals this run's.
