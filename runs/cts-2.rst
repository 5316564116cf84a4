cts-2: wider middle channel, then the stock tree against the project's trunk
============================================================================

place-5 is place-4's RTL with the 100-um middle channel from grt-1, built from a clean folder by
``make cts FLOW_BUILD=build/flow2 NUM_CORES=8`` (31 min to the stock tree). Placed slow-corner slack moved from
+0.038 to -0.062 ns (the perfusion accumulator's update path, 30 levels). The lane bands sit at 0.64 to 0.65 at
the floorplan and the western strip is 960 um wide.

The stock tree on place-5 was worse than on place-4, so the same placed database went through
``flow/cts/trunk.tcl`` (``do-4_1_cts`` in ``build/flow3``, 4 threads):

.. code-block:: text

   [INFO FLW-0983] predicted tap arrivals 2.806 to 2.907 ns, padded at 0.099 ns a stage
   [INFO FLW-0982] clock trunk of 5 buffers, 10 groups, 45 taps
       final |  ... |    0.003 |      -41.1 |        0.0 |      0 | u_perfusion/pixel_data\[8\]$_DFF_PN0_/D
   [INFO RSZ-0032] Inserted 720 hold buffers.

``scripts/clock_skew.tcl`` on each ``4_cts.odb``, one corner a session, placement parasitics, no derates,
registers and SRAM clock pins of ``clk``:

.. table::

   =============================  ==========  ==========  ==========  ======
   Figure                         grt-1       stock       trunk       Limit
                                  (place-4)   (place-5)   (place-5)
   =============================  ==========  ==========  ==========  ======
   insertion, slow                3.774 ns    4.190 ns    3.255 ns    3.0 ns
   skew, slow                     0.883 ns    1.223 ns    0.484 ns    0.6 ns
   insertion, fast                2.153 ns                1.931 ns    3.0 ns
   skew, fast                     0.531 ns                0.446 ns    0.6 ns
   SRAM pins from register mean                           -0.173 to   -0.3 ns
                                                          +0.160 ns
   hold buffers after repair      839         1,101       720
   =============================  ==========  ==========  ==========  ======

The trunk meets skew and the SRAM window at both corners and misses the slow insertion limit by 0.26 ns on the
placement estimate, which prices every clock wire at 2.49 ohm/um, about four times Metal4 and Metal5. Routed and
extracted figures decide. The latest sinks are the estimator's sweep control and the lane bands at the far end
of the trunk and centre.

Global routing of this database (``build/flow3``) converged to about 130 overflowing gcells, horizontal, in the
middle band and beside the inner column, and then started dropping the wide rule net by net again. It was
stopped. The rule script had also failed to split 36 register pins off trunk nets (``STA-0363 pin not found``
on names with escaped brackets), so it now makes those splits in the database. route-1 takes the same
database with that fix and ``-allow_congestion``.

Sign-off checks on the clock-tree netlist
-----------------------------------------

``signoff run --only gatesim,structure,crossings,size -j 4`` with a scratch configuration whose ``files.odb`` is
this run's ``4_cts.odb`` (run so-gs):

.. code-block:: text

   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  crossings    7 of 7 items passed, 70 s
   PASS  gatesim      24 of 24 items passed, 666 s
   figures: synth_cells=94155

The crossings pass with the five ``[[crossing]]`` entries (two resets, the request and acknowledge
synchronizers, and the two snapshot directions as qualified data) and structure with the ten constant
``apb_prdata`` bits and the two byte-address bits listed under ``[[allow]]``.

Own checks on the trunk database
--------------------------------

``scripts/utilization.py`` passes (0.503 at the floorplan, lane bands 0.641 to 0.653, 0.544 after the tree).
``scripts/compliance.py --rules b`` finds no exception among 10,160 padded cells. ``scripts/current_density.py``
on the placement estimate fails on Metal1: 0.84 mA in a 0.44-um VDD rail next to a rail stack at about
(1386, 1440) um, 1.92 times the limit (VSS 1.88). Vias reach 0.46 of their limit read per cut, Metal4 and
Metal5 about 0.01. The rail stacks are too far apart for the strongest clock buffers, whose current the rail
carries to the nearest stack.
