power-1: clock gating and tree sizing on the routed trial
=========================================================

Release 1.1's first build of the gated RTL and the sized tree, judged ahead of the ECO. Synthesis to placement
ran through ``make place`` at 6 threads on ``8044fa9``, the gated RTL with every gate on ``clk``. The clock tree
and the global and detailed route ran at 12 threads with the flow scripts of ``a8b271d`` (sized tree, per-gate
groups, decaps, global routing without ``-allow_congestion``), from ORFS's own targets, since the stage stamps
would have rebuilt from synthesis for the changed flow settings. Sign-off's power check ran on
the routed ``5_route.odb`` through ``make power-trial``, and the same check was run on release-1.0's routed
``base/6_final.odb`` for the comparison, since sign-off's figure of 130.09 mW is taken after the ECO.

The power at the workload falls from 128.17 to 62.67 mW, under the 90 mW goal by 27 mW. The clock network gives
37.8 mW of it and the registers 25.6 mW. Neither the ECO nor the trunk passes ran, so the final figure is still to
come. Release-1.0 gained 1.9 mW in its ECO.

.. table:: Sign-off's power check on the routed database ahead of the ECO (mW, ``make power-compare``)

   =============  ===========  =======  ======
   Group          release-1.0  power-1  Change
   =============  ===========  =======  ======
   clock network  49.20        11.40    -37.80
   registers      42.61        17.03    -25.58
   SRAMs          19.93        19.34    -0.59
   combinational  16.43        14.89    -1.54
   leakage        0.02         0.07     +0.05
   total          128.17       62.67    -65.50
   =============  ===========  =======  ======

.. table:: Power by unit (mW)

   ========================  ===========  =========
   Unit                      release-1.0  power-1
   ========================  ===========  =========
   lane (each)               14.0-14.2    10.1-10.2
   estimator                 39.48        9.58
   perfusion                 12.30        2.48
   result port               5.25         1.36
   other                     3.40         3.55
   clock ahead of the gates  11.37        5.30
   ========================  ===========  =========

The estimator's gate is open in 20% of the workload's cycles (``make activity``), and its flip-flops with the tree
behind the gate fall from 36.61 to 7.20 mW. The result FIFO's entries and the perfusion sub-groups are open in
1% and 0.3% to 20% of the cycles. The lanes keep most of their power, since their SRAMs draw 4.8 mW each and the
lane root gate is still open in 80% of the cycles.

.. table:: Clock network by part (mW)

   ====================================  ====================  ======  =================================  =====
   Part                                  release-1.0           mW      power-1                            mW
   ====================================  ====================  ======  =================================  =====
   tree builder, leaf level              1,415 ``buf_16``      30.33   1,048 ``buf_8``, 525 ``buf_2``     5.64
   tree builder, levels above            262 ``buf_16``        10.75   440 ``buf_8``                      2.21
   tree builder, dummy loads             622                   2.24    487                                0.19
   trunk, spine, H arms                  22 ``buf_16``         0.69    55 ``buf_16``                      1.67
   fans, branches, taps                  124 ``buf_16``        2.90    142, ``buf_2`` to ``buf_16``       0.89
   skew pads                             96 ``buf_16``         1.89    175 ``buf_2``                      0.53
   gates, stand-ins, rule splits         24                    0.19    57                                 0.17
   ``apb_clk`` tree                      41 ``buf_16``         0.20    33 ``buf_8``                       0.10
   ====================================  ====================  ======  =================================  =====

The H arms grew from 16 to 49 ``buf_16``, because each of the 26 groups (19 with taps, 4 gates that are their own
taps and 3 shared fans of small gates) gets its own arm. They cost 0.9 mW more, against 35 mW saved below them.

Clock tree
----------

The tree script reported ``clock groups: 19 with taps, 4 gates as their own taps, 3 shared fans`` and
``predicted tap arrivals 2.084 to 2.181 ns, padded at 0.102 ns a stage``, then 555 hold buffers in its repair.
``make clock-skew`` on the tree's database at placement parasitics reads a spread twice release-1.0's at the
platform's clock wire, and within the limits at Metal4 and Metal5 RC, as the clock rule routes the tree
(``CLOCK_WIRE=metal45``):

.. table:: Insertion and skew of ``clk`` on the tree's database (ns)

   ======  =============================  ==========================
   Corner  platform clock wire            Metal4 and Metal5 RC
   ======  =============================  ==========================
   slow    3.574 / 0.983 (fail)           2.665 / 0.452
   typ     2.659 / 0.931 (fail)           1.773 / 0.312
   fast    2.144 / 0.907 (fail)           1.267 / 0.236
   ======  =============================  ==========================

Release-1.0's tree read 3.155 / 0.667 ns at the platform's wire and 2.436 / 0.386 ns at Metal4 and Metal5 RC on
its own database, and ended at 2.737 / 0.444 ns after the ECO. At the platform's wire the result FIFO's entries, on the east edge at the end of the longest arms,
are latest (3.56 to 3.68 ns) and lane 0's product registers earliest (2.73 ns). The routed tree's figures come
with the ECO's extraction.

Routing
-------

Global routing needed all 15 congestion iterations and then ended with no overflow on any layer, without
``-allow_congestion``. After its repair the flow's estimate of setup slack was -0.64 ns (-10.08 ns total), where
it read -1.73 ns before. ``make congestion-picture`` on the tree's database shows Metal5 in the middle and lane bands mostly full and none of
its 379 x 238 gcells over capacity.

.. image:: metal5_power-1.png
   :width: 480
   :alt: Metal5 usage over capacity per gcell after the first global route of power-1's tree database

The detailed route ended with 0 violations in 1,822 s at 12 threads, and nine nets stay
over the antenna ratio for the ECO's rounds (release-1.0: five to eight).

The decap step placed 64,060 ``sg13g2_decap_8`` and 2,886 ``sg13g2_decap_4`` in 0.835 mm2 of the 1.819 mm2 of
whitespace, and left 54.1% of it free for the ECO. From the kit's typical Liberty their leakage is 791 pW and
396 pW a cell, about 52 uW in all, which the leakage row shows. The kit's Liberty and LEF give no capacitance
for them. A simulation of the kit's SPICE netlists with its typical models gave 35.5 fF and 17.9 fF a cell,
about 2.3 nF in all. That is our own figure.

ECO, first attempt
------------------

``make final`` and then the ECO's rounds ran on the routed database (``make eco-run`` at 12 threads). Round 1 kept
all 66,946 decaps through ``remove_fillers`` and, at the kit's extraction, read:

.. code-block:: text

   [INFO FLW-0990] round 1, routed, slow corner: setup WNS -0.389 TNS -6.881, hold WNS -0.058 TNS -0.060
   [INFO FLW-0990] round 1, routed, fast corner: setup WNS 2.594 TNS 0.000, hold WNS -0.005 TNS -0.005
   [INFO FLW-0983] 8 clock pads removed
   [INFO FLW-0973] 11 clock pads added ahead of early taps
   [INFO FLW-0990] round 1, after repair, slow corner: setup WNS -0.233 TNS -1.798, hold WNS 0.231 TNS 0.000
   [INFO FLW-0990] round 1, after repair, fast corner: setup WNS 2.798 TNS 0.000, hold WNS 0.100 TNS 0.000
   [INFO DPL-0035]  g_lane\[1\].u_lane/depth_a\[2\]$_DFF_PN0_
   [INFO DPL-0035]  u_perfusion/u_accumulator/read_address\[8\]$_DFF_PN0_
   [ERROR DPL-0036] Detailed placement failed.

Release-1.0's routed database read -0.834 ns at the same point. The pads were removed over sinks at 3.065 ns and
less, and the latest sink after them was at 2.928 ns, with the earliest taps at 2.22 ns before the new pads.

The legalization failed. The ECO locks every unchanged cell and moves only new and resized ones, and the decaps
were locked too. Two resized flip-flops then found no gap wide enough, since the decaps leave only 10 sites beside
each cell and 13 after every six decaps. The ECO now legalizes with the decaps free to move and locks them again
afterwards (``legalize_among_decaps`` in ``flow/route/fill.tcl``). A decap has only supply pins on Metal1, so a
moved one needs no wire.

The ECO then ran again from round 1. The legalization passed in every round, moving 2,316, 909 and 500 of the
66,946 decaps.

.. table:: ECO rounds at the kit's extraction, slow setup and fast hold WNS (ns)

   =====  ================  ================  ============  =================  ===================
   Round  routed            after repair      hold buffers  pads added         decaps moved
   =====  ================  ================  ============  =================  ===================
   1      -0.389 / -0.005   -0.233 / +0.100   84            11 at taps, 24     2,316
                                                            at leaves
   2      -0.892 / -0.058   -0.094 / +0.100   28            160 at taps, 24    909
                                                            at leaves
   3      -0.081 / +0.074   -0.004 / +0.100   38            9 at leaves        500
   =====  ================  ================  ============  =================  ===================

Round 1 removed 8 pads over sinks later than 2.75 ns. In round 2, where the first round's route took every clock
net below the trunk onto Metal2 to Metal5, the latest sink read 3.347 ns and the earliest taps about 2.6 ns, and
160 pads went ahead of early taps. Release-1.0's trunk passes, which route the trunk again on Metal4 and Metal5,
took its insertion down to 2.737 ns. Whether they do the same here had not been seen when this record was written.


What was not run
----------------

The ECO's later rounds, the trunk passes, sign-off's other checks and the own checks had not run on this build when this record was written. The tree's skew
on the routed database and the setup and hold slack at sign-off are therefore open, as are current density, IR drop
and the compliance rules at the new workload.
