release-1.1 build 4: capture flops at the pixel memories, five function mends
=============================================================================

The fourth release build of release 1.1: ``make signoff NUM_CORES=12`` in a clean clone with ``build/`` empty and
no open items (``tb/pending`` empty). The clone was brought forward to later commits that change only the benches, sign-off's configuration and the documents. Against build 3 it carries the mends of review rows F4 and F5 (an ensemble during the pixel clear is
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

Sign-off
--------

The trunk passes started at 04:37 and had passed their trunk pass (722 s), the signal pass (540 s) and a second
trunk pass when this session's work landed, so sign-off, the own checks and the views of this build were not
run, and no clock, IR, current-density or sign-off timing figure was taken on it.

Sign-off's power check alone on the routed database ahead of the ECO (``make power-trial``), over the stream
window:

.. code-block:: text

   PASS  power        4 of 4 items passed, 371 s
           note: activity is counted from 2070 to 206875 ns of the run's 262375
   figures: power_mw=80.518

.. table:: Power at the workload over the stream window, typical corner, routed ahead of the ECO (mW)

   ================  =======  =======
   Group             build 3  build 4
   ================  =======  =======
   total             79.55    80.52
   clock network     13.23    13.85
   registers         19.03    18.95
   SRAMs             29.84    29.85
   combinational     17.45    17.87
   leakage           0.07     0.07
   ================  =======  =======
