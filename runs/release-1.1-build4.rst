release-1.1 build 4: capture flops at the pixel memories, five function mends
=============================================================================

The fourth release build of release 1.1, and the layout that release 1.1 signs off: ``make signoff NUM_CORES=12``
in a clean clone with ``build/`` empty and no open items (``tb/pending`` empty). The clone was brought forward to
later commits that change only the benches, sign-off's configuration and the documents, and at the end to
``bdf4201``, whose ECO finish mends the two misses of the first sign-off. The build did not run as one
``make signoff``: it was started twice (below), stopped in the trunk passes, and its last stages were run by their
own targets in the same build folder. Against build 3 it carries the mends of review rows F4 and F5 (an ensemble during the pixel clear is
summed, commands written just after ``rst_n`` wait for the core's baseline) and the capture flops of the pixel
memories fixed at their pin edge before global placement (row P21).

Synthesis to route
------------------

The first start, from ``c4fae0d``, placed each pixel memory's 64 capture flops in three rows from y = 846.72 um,
just above the memory's keep-out:

.. code-block:: text

   [INFO FLW-0947] u_perfusion/g_pixel\[0\].u_pixel_ram/u_macro: 64 capture flops in 3 rows from y 846.72 um
   [INFO FLW-0947] u_perfusion/g_pixel\[1\].u_pixel_ram/u_macro: 64 capture flops in 3 rows from y 846.72 um

The placed timing no longer lists the pixel read data among its worst paths (build 3: -0.153 ns from ``A_DOUT[49]``
at placement). Its worst is now the accumulator's pixel power, -0.065 ns at placement, which the repair on the
global routes mended.

Synthesis, floorplan, placement and the tree took 113, 63, 1,110 and 465 s. The first global route then stopped
the flow with overflow left after its 15 congestion iterations:

.. code-block:: text

   Metal5          714714        228736           32.00%             1 /  0 / 23
   Total          2338233        748694           32.02%             2 /  1 / 25
   [ERROR GRT-0116] Global routing finished with congestion.

The 147, 16 and 3 markers at iterations 5, 10 and 15 lay at the west edge of lane 0's band (x = 1,000 to 1,015 um),
and the router was still converging, so the first global route got 30 iterations (``c766388``). The same clone was
brought to that commit and ``make signoff`` started again in the same build folder. The stage stamps kept
synthesis, floorplan, placement and the tree, whose inputs had not changed, and rebuilt the route and everything
after it. Global routing then ended with no overflow after 17 iterations (31.77% usage). The repair on the global
routes left -0.22 ns (build 3: -0.38 ns), and the detailed route ended with 0 violations in 3,548 s, the final
report in 748 s.

ECO
---

.. table:: ECO rounds, slow setup and fast hold WNS at the kit's extraction (ns)

   =====  ================  ================  ================================
   Round  routed            after repair      pads
   =====  ================  ================  ================================
   1      -0.048 / -0.004   +0.235 / +0.100   38 removed, none over 2.9 ns
   2      +0.123 / +0.048   +0.157 / +0.100   none
   3      +0.042 / +0.081   +0.207 / +0.101   none
   =====  ================  ================  ================================

Round 1's repair started from -0.146 ns once the pads were out (build 3: -0.426 ns routed). No path at the pixel
read data was among the misses in any round. After the antenna rounds the ECO kept more than its 0.02 ns margin
for the trunk passes, and the build went on:

.. code-block:: text

   [INFO FLW-0990] after the ECO, slow corner: setup WNS 0.059 TNS 0.000, hold WNS 0.183 TNS 0.000
   [INFO FLW-0990] after the ECO, fast corner: setup WNS 2.816 TNS 0.000, hold WNS 0.088 TNS 0.000

Trunk passes
------------

The trunk passes of the first attempt were stopped at the end of a session, so ``make eco-trunk`` ran them again
from the ECO's database in the same folder:

.. code-block:: text

   [INFO FLW-1019] trunk pass took 816 s
   [INFO FLW-1021] signal pass took 592 s
   46 exception runs on 38 nets, 51 markers of their own
   [INFO FLW-1013] trunk pass took 862 s
   [INFO FLW-1016] signal pass took 566 s
   trunk passes end with 0 router markers, 6_trunk_signals.odb
   [INFO FLW-0990] after the trunk passes, slow corner: setup WNS 0.064 TNS 0.000, hold WNS 0.178 TNS 0.000
   [INFO FLW-0990] after the trunk passes, fast corner: setup WNS 2.829 TNS 0.000, hold WNS 0.072 TNS 0.000
   [INFO FLW-0991] after the trunk passes: 210 slew and 0 capacitance violations

First sign-off
--------------

``signoff run`` on that database failed two checks and passed the other 27, power among them (81.24 mW):

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 985 s
           fail slew/func/typ_1p20V_25C: 408.91 ps (at most 150), u_apb_regs/apb_prdata[14]$_DFFE_PN0P_/CLK; 25 of 8643 pins over
   FAIL  electrical   17 of 19 items passed, 516 s
           fail slew/func/slow_1p08V_125C: 210 pins over; worst g_lane[1].u_lane/_2794_/A 2.6 ns (at most 2.507), ...

The 210 pins are the loads of four nets, one in each lane, and each is driven by an ``inv_1`` whose input is a
tie cell. Every lane gets the whole 128-bit stream word and picks its 32 bits by its ``lane_index`` port. The lanes
are kept apart through synthesis, so the constant index never reaches the lane's logic, and each lane keeps a 4:1
slice mux with four select inverters, two of them driving 64 pins and two 32. The nets have had their fanout since
the floorplan, and repair_design never buffered them, because their value is constant. The flow's own count after
the ECO (195, then 210) was these pins.

The 25 clock pins are APB registers. The APB register file is placed in two groups about 420 um apart (y = 430 and
y = 870 um), and seven of the tree builder's 32 leaf buffers of ``apb_clk`` drove sinks in both. Their leaf nets
carry 270 fF of wire, where the median APB clock pin sees 35 ps of slew. Build 3's sign-off on its ECO's database
had passed the same check.

Both are mended in the trunk passes' last session (``flow/eco/trunk/finish.tcl``, ``bdf4201``), ahead of its
antenna repair and fill, so that no other net moves. Each inverter or buffer on a tied input with 16 loads or more
takes the size-8 cell (8 inverters), and each ``apb_clk`` sink more than 100 um from its leaf buffer moves to the
nearest leaf buffer with fewer than 8 sinks (27 sinks). Only the resized cells were placed again (one decap moved),
and the 34 changed nets (16 of the inverters, 18 leaf nets) were routed again incrementally, 0 violations after 6
iterations. ``make eco-finish`` took
about 1,400 s with the extraction, final report and GDS:

.. code-block:: text

   [INFO FLW-1048] 8 drivers on tied inputs resized, 27 APB clock sinks moved
   [INFO FLW-0990] after the trunk passes, slow corner: setup WNS 0.064 TNS 0.000, hold WNS 0.183 TNS 0.000
   [INFO FLW-0990] after the trunk passes, fast corner: setup WNS 2.830 TNS 0.000, hold WNS 0.019 TNS 0.000
   [INFO FLW-0991] after the trunk passes: 0 slew and 0 capacitance violations

The moved sinks cost fast hold on one APB scan path (``error_count[10]`` to ``error_count[6]``, +0.072 to
+0.019 ns), since ``error_count[6]`` now hangs on a later leaf.

Sign-off
--------

``signoff run signoff/tarboro_cfp.toml -j 12 --record`` on the mended database, with ``tb/pending`` empty:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 448 s
   PASS  power        4 of 4 items passed, 734 s
   PASS  clocks       16 of 16 items passed, 790 s
   PASS  ir           2 of 2 items passed, 1190 s
   PASS  lvs          11 of 11 items passed, 1432 s
   PASS  drc          3 of 3 items passed, 1541 s
   SIGNOFF PASS tarboro_cfp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Release 1.1 at sign-off, against release 1.0

   ==========================================  ===================  ===================
   Figure                                      release-1.0          release-1.1 build 4
   ==========================================  ===================  ===================
   power at the workload, typical (mW)         130.09 (whole run)   81.18 (stream window)
   setup slow, func (ns)                       +0.063               +0.064
   hold fast, func (ns)                        +0.065               +0.019
   clock insertion, skew, slow (ns)            2.737, 0.444         2.777, 0.538
   clock slew, typical (ps)                    not kept             105
   static IR drop, VDD (%)                     0.175                0.089
   wire length (m)                             5.215                5.368
   cell area (mm2)                             1.525                1.482
   mutants, full and control draws             27/30, 17/20         27/30, 18/20
   ==========================================  ===================  ===================

``signoff run --release`` on the same database (6 cores) failed on mutants alone, since at a release only the
locked bench counts:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2361 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL tarboro_cfp (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Power over the stream window is 81.18 mW: clock network 13.66, registers 18.83, SRAMs 29.81, combinational
18.89 and leakage 0.07 mW. The worst setup path runs from the pixel read data register to the accumulator's
write data (``u_perfusion/pixel_data[35]`` to ``u_accumulator/write_data[63]``).

Own checks and views
--------------------

The first ``make -k own-checks own-checks-bad`` passed every check on the database and failed three targets of
its own making. ``current-density-bad`` wrote its LEF copies into a folder that no earlier step had made in a
clean build folder, and ``power-breakdown`` and ``power-breakdown-bad`` stopped on a buffer in no part of the clock
network, ``wire35273`` (``buf_16``), which repair had put on the ``apb_clk`` port net:

.. code-block:: text

   FAIL clock cells in no part of the clock network (1): wire35273 (sg13g2_buf_16)
   Error: current_density.tcl, 25 couldn't open ".../own/current_density_bad/metal1_tenth.lef": no such file or directory

``b74eaf3`` makes the folder and gives repair's long-wire buffers a part of their own. The three targets then
passed, and so did the whole of ``make -k own-checks own-checks-bad`` run again, which ended with exit 0.

.. table:: Own checks on build 4

   ==========================  =======================================================================
   Check                       Result
   ==========================  =======================================================================
   scan shift                  nine chains, 8,643 flops, every bit back and every flop at its place
   reset X check               no control output unknown after reset, synthesized and final netlists
   utilization                 0.503 at the floorplan, bands 0.649 at worst
   clock skew                  ``clk`` 2.949 ns latest and 0.321 ns skew slow; ``apb_clk`` 0.538 ns
   current density             0.401 of the limit at worst (Via1 to Via4, VDD)
   compliance                  rule a 0 of 992 trunk nets, b 0 of 10,149 cells, c 0 of 1,023 tracks
   internal checks             15 runs at four and three lanes
   power breakdown             matches sign-off's groups to 0.000 mW
   power window                2,070 to 206,875 ns against stream words from 2,071.0 to 206,870.7 ns
   ==========================  =======================================================================

Each check's bad input failed as it must. ``make views views-bad`` wrote every view and passed its abstract and
GDS checks.
