eco-4: clock pads that delay a short launch, and a fourth ECO round
===================================================================

The first release build of release 1.1 (a clean clone of ``c5a9d72``, ``make signoff`` at 12 threads) was stopped
in its first ECO round. Its databases from synthesis to ``6_final.odb`` had the same MD5 as power-1's, and its
first round read the same slack to the picosecond, so its ECO would have repeated power-1's. The ECO of power-1
had not finished when that record was written, so its last routed database was extracted again:

.. code-block:: text

   [INFO FLW-0990] power-1 round 3 routed, slow corner: setup WNS -0.112 TNS -0.112, hold WNS 0.191 TNS 0.000
   g_lane[1].u_lane/new_exponent[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_2)   10.88   10.99   -0.11 (VIOLATED)

That is under the 0.02 ns that the ECO keeps for the trunk passes, so ``make signoff`` would have stopped there
with FLW-1037. A fourth round on power-1's database (3 threads, a probe) repaired to +0.006 ns and no further.

Cause
-----

The path is lane 1's carry add from ``power_carry`` (products gate) into ``new_exponent`` (sums gate), 7.5 ns
of logic. Its launch tap had four pads from round 2, 0.42 ns in all:

.. code-block:: text

   [INFO FLW-0972] clock pad clock_pad_eco_2_14 ahead of g_lane\[1\].u_lane/clock_tap_g_lane_1_u_lane_u_products_clock_gate_1_036690, earliest sink 2.550 ns, latest 3.347 ns
   ...
   [INFO FLW-0972] clock pad clock_pad_eco_2_153 ahead of g_lane\[1\].u_lane/clock_tap_g_lane_1_u_lane_u_products_clock_gate_1_036690, earliest sink 2.823 ns, latest 3.347 ns

The early-tap pads aim at a skew of 0.5 ns under the latest sink. Round 2 read that sink at 3.347 ns, because
round 1's route took the clock nets below the trunk onto Metal2 to Metal5, ahead of the trunk passes that bring
it back down. Pads went ahead of every tap more than 0.5 ns earlier, whatever the setup slack of the paths that
the tap's registers launch. The capture leaf of the same path could not be padded in turn, since its clock was
already at 3.25 ns.

Fix
---

``pad_early_taps`` in ``flow/eco/eco.tcl`` now pads a tap only while the setup slack on its registers' outputs
stays above ``ECO_CAPTURE_MARGIN`` (0.2 ns) plus a pad's delay, the rule that the capture-leaf pads already
follow. A tap left out is logged as FLW-1039.

The ECO ran again from power-1's ``6_final.odb`` at 12 threads, with the fix. Slow setup and fast hold WNS at the
kit's extraction (ns):

.. table::

   =====  ================  ================  ============  ==========================  =============
   Round  routed            after repair      hold buffers  pads added                  decaps moved
   =====  ================  ================  ============  ==========================  =============
   1      -0.389 / -0.005   -0.020 / +0.100   85            5 at taps, 19 at leaves     2,309
   2      -0.589 / -0.072   +0.113 / +0.100   63            132 at taps                 754
   3      -0.028 / +0.061   +0.131 / +0.100   63            13 at taps                  427
   =====  ================  ================  ============  ==========================  =============

Round 1 left 0.213 ns more than power-1's and the third round's repair ended at +0.131 ns (power-1: -0.004).
The taps left out in round 1 were lane 0's two products taps (launch slack 0.077 and -0.118 ns); 62 were left
out over the three rounds. Round 3's route still took 0.137 ns of it:

.. code-block:: text

   [INFO FLW-0990] after the ECO, slow corner: setup WNS -0.006 TNS -0.006, hold WNS 0.195 TNS 0.000
   [ERROR FLW-1037] setup slack -0.006 ns at the slow corner, under the 0.020 ns kept for the trunk passes

The worst path was now lane 0's ``use_old`` into ``power_sum[21]`` through the power tree. Later rounds estimate
the nets that repair changes from placement, and each round routes every signal net afresh (route-1's wires are
misread by a new session), so a round's route moves setup by 0.1 to 0.14 ns either way. The repair reached
0.113 and 0.131 ns of its 0.2 ns margin in rounds 2 and 3.

Fourth round
------------

A fourth round started from the third's routed database (``ECO_FIRST_ROUND=4``), which is the database that a
run of four rounds would give it:

.. code-block:: text

   [INFO FLW-0990] round 4, routed, slow corner: setup WNS -0.017 TNS -0.017, hold WNS 0.200 TNS 0.000
   [INFO FLW-0972] clock pad clock_pad_eco_4_0 ahead of g_lane\[0\].u_lane/u_sums_clock_gate/u_cell, earliest sink 2.678 ns, latest 3.323 ns
   [INFO FLW-0990] round 4, after repair, slow corner: setup WNS 0.186 TNS 0.000, hold WNS 0.200 TNS 0.000

Its route and antenna repair (92 nets after the route, then 2, 1 and 1, the last left to a diode under
``u_perfusion/pixel_data[9]``) then read far worse:

.. code-block:: text

   [INFO FLW-0990] after the ECO, slow corner: setup WNS -1.380 TNS -2.666, hold WNS 0.181 TNS 0.000
   [ERROR FLW-1037] setup slack -1.380 ns at the slow corner, under the 0.020 ns kept for the trunk passes

Two endpoints fail, lane 1's ``new_power[13]`` and ``[12]``, and the third-worst passes at +0.07 ns. Their path
from ``power_sum[1]`` runs through a chain of 48 ``sg13g2_buf_1`` named ``u_add/rebuffer414*``, about 0.1 ns
each, the chains that the flow's setup repair is known to build on lane adds. Round 4's setup repair inserted 53
buffers (RSZ-0040) and its last line read +0.186 ns, as did the round's report after repair, so that report did
not see the chain's delay. Round 3's routed database holds none of the chain's cells and round 4's holds them,
so round 4's repair built the chain. Why its timing missed them was not found. The chain bypass that each
later round runs ahead of its repair does not run after the last round's repair.

Outcome
-------

The pad rule stays: with it the third round ends at -0.006 ns where power-1's ended at -0.112 ns. A fourth round
is not taken into the flow, since its only run failed on the chain. ``make signoff`` still stops at FLW-1037, so
release 1.1 has no clean build yet. Open:

- the chain of 48 rebuffers after round 4's repair, to be found and kept out, or bypassed after the last repair;
- the 0.1 to 0.14 ns that each round's route moves setup, against a repair that reaches 0.11 to 0.19 ns of its
  0.2 ns margin;
- the clock tree at the slow corner, below.

The stopped release build's stages took 92 s (synthesis), 41 s (floorplan), 552 s (placement), 300 s (clock
tree), 2,045 s (route) and 306 s (final) at 12 threads. Its ECO results were deleted for this run, which used its ``6_final.odb``.

Trunk passes and clock tree
---------------------------

The trunk passes (``make eco-trunk`` with its report and GDS, 12 threads, 28 min) then ran on the third round's routed database, the one
that stopped at -0.006 ns, to see the tree that this ECO leaves:

.. code-block:: text

   [INFO FLW-0990] after the trunk passes, slow corner: setup WNS -0.008 TNS -0.008, hold WNS 0.208 TNS 0.000
   [INFO FLW-0990] after the trunk passes, fast corner: setup WNS 2.641 TNS 0.000, hold WNS 0.063 TNS 0.000

``make clock-skew`` on the result fails at the slow corner:

.. table:: Insertion and skew of ``clk`` over all sinks after the trunk passes (ns)

   ======  ===========  ========  ============  ===========
   Corner  earliest     latest    spread        release-1.0
   ======  ===========  ========  ============  ===========
   slow    2.524        3.326     0.802 (fail)  2.737 / 0.444
   typ     1.624        2.109     0.485         1.810 / 0.317
   fast    1.093        1.441     0.349         1.302 / 0.261
   ======  ===========  ========  ============  ===========

The latest sink is lane 1's ``new_exponent[0]`` behind the sums gate, and the two pixel memories are 0.39 and
0.41 ns ahead of the register mean, where 0.3 ns is allowed. The sums group's path shows why, from the routed
extraction of power-1's third round:

.. code-block:: text

   8 pads (sg13g2_buf_2) ahead of the gate                    0.80 ns
   u_sums_clock_gate/u_cell/GCLK (sg13g2_slgcp_1), 4 loads, 0.104 pF, slew 0.657 ns   0.545 ns
   eco_clock_split_4 (sg13g2_buf_8), then the leaf            0.354 + 0.162 ns

In lanes 1 and 3 the tree builder left the sums gate's first buffer over the fanout limit, and the ECO's split put
three ``buf_8`` beside it on the gate's output (``eco_clock_split_3`` to ``5`` and ``31`` to ``33``), so that the
gate cell drives four of them. Lanes 0 and 2 drive one, as all four did ahead of the ECO. The trunk script's pads ahead of the gate were
sized for the shorter tree that it predicted below it. The gate at the slow corner costs far more than at the
typical one (3.326 against 2.109 ns, a ratio of 1.58 where release-1.0 had 1.51).

A tree that passes needs the gate to drive one buffer, the tree below each gate within the fanout limit without
the ECO's split, and pads derived from the tree that is built. None of this was tried.

Sign-off on the trial
---------------------

``signoff run`` (12 threads, 18 min) on the database after the trunk passes, with its own ``--out``, gives
SIGNOFF FAIL with 27 checks passed. It is a trial on a database whose ECO stopped, not a build of one commit.

.. table:: Sign-off's figures after the trunk passes, against release-1.0

   ========================================  ======================  ======================
   Figure                                    release-1.0             eco-4 trial
   ========================================  ======================  ======================
   power at the workload (mW)                130.09                  63.99 (goal 90: pass)
   clock, registers, SRAMs, combinational    50.13, 42.47, 19.90,    11.78, 16.89, 19.31,
   (mW)                                      17.59                   16.01
   leakage (mW)                              0.02                    0.07
   setup slack, func slow / typ / fast (ns)  +0.063 / +2.503 /       -0.008 / +1.854 /
                                             +3.332                  +2.674
   hold slack, func slow / typ / fast (ns)   +0.240 / +0.128 /       +0.208 / +0.141 /
                                             +0.065                  +0.063
   static IR drop, worst rail                0.175%                  0.12% (1.42 mV)
   cell area (um2), synthesized cells        1.5252e6, 95,162        1.4658e6, 92,048
   wire length (um)                          5.215e6                 5.226e6
   ========================================  ======================  ======================

The three failures:

- ``slack``: one endpoint, lane 0's ``power_sum[21]`` at -0.008 ns (slow), the path that stopped the ECO.
- ``clocks``: the clock slew at 8 of 8,560 pins in the estimator reaches 151.37 ps at the typical corner, over
  150 ps, in both modes.
- ``record``: power, cell area, synthesized cells and excepted endpoints differ from release-1.0's record, as
  release 1.1 means them to. ``--record`` renews it at the release.

DRC, LVS with the 66,946 decaps, antennas, IR drop, the grid, routing, equivalence and every RTL check pass.

Two of the project's checks then ran on the same database, with sign-off's IR results of this run:

- ``make compliance`` passes rules a (0 exceptions on 1,050 trunk nets) and c (0 shapes on 1,023 reserved
  tracks) and fails rule b with 83 exceptions among 10,114 padded cells. Each one that it lists is a decap
  abutting a lane flop or a cell of five or more pins (``decap_9703`` against ``g_lane[0].u_lane/sample_b[28]``,
  gap 0.00 um). The ECO's legalization lets decaps move, and the padding of the padded cells does not keep them
  off. On ``6_final.odb`` ahead of the ECO the same check counts 47. The first eight listed
  are antenna diodes, which the ECO's first round legalizes with the padding, and the rest were not read.
- ``make current-density`` could not measure, so it fails:
  ``ValueError: VDD rail at y 1632.96: fed 0.0139 mA, 0.0129 mA drawn``. Its own balance of one rail's current
  does not close on this database. The cause was not examined.
