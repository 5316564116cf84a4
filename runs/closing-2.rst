closing-2: the whole block from a clean checkout, with a third ECO round
=======================================================================

A fresh clone of commit ``4c97939`` with ``build/`` empty ran ``make signoff`` at 12 threads. Against closing-1
it carries three ECO changes, made on closing-1's database:

- Pads ahead of the clock taps whose sinks come out early once routed, after the trunk's pads over the latest
  taps are trimmed to 2.75 ns. On closing-1's database this took the estimated skew from 0.655 ns to 0.471 ns
  with 2 pads removed and 4 added. The trunk balances its taps on predicted arrivals; routed, the estimator's
  sixth and seventh taps ran 0.5 to 0.65 ns behind the western and lane taps, while each tap's own spread
  stayed under 0.07 ns.
- A diode under every gate of a net that still breaks the antenna ratio after the repair's rounds. On
  closing-1 the repair had put its diodes beside the flop's cell, 11 um from the clock pin that the 276 um
  Metal2 run lands on, and the router joined them to the net through Metal3, so the run stayed unprotected in
  each round. The test on closing-1's database cleared the net in one pass.
- A hold margin of 0.1 ns in the ECO, since the last reroute took closing-1's hold from +0.052 ns to +0.002 ns.

Round 2 then left a pixel memory's read data short, and a third round was added at ``1c8ca9c`` and run on the
same build from round 2's database (``make eco-run ECO_FIRST_ROUND=3``), followed by ``make signoff`` on the kept
stages. The layout is therefore the clean checkout's up to round 2 and ``1c8ca9c``'s in round 3. A clean
``make signoff`` of ``1c8ca9c`` would run the capture pads in rounds 1 and 2 too, so it will not repeat these
figures exactly.

After round 3 the whole ``signoff run`` has no failing check of its own: setup slack is +0.116 ns at the slow
corner and hold +0.069 ns at the fast one, and antenna, IR drop, routing, electrical, DRC (main deck) and LVS
pass. The run was made with ``--record`` and renewed ``runs/signoff.csv``. It printed SIGNOFF FAIL only because
the pending rows for antenna and record no longer covered a failure, and both rows were removed. A second
run without ``--record``, into ``build/signoff_plain``, gives SIGNOFF PASS with 30 checks passed.

.. table:: Stage times at 12 threads (``build/flow/stage_times.txt``)

   ===========  =========  ==============================================
   Stage        Wall time  Notes
   ===========  =========  ==============================================
   synthesis    55 s
   floorplan    34 s
   placement    554 s      with scan stitching and placed timing
   clock tree   233 s      trunk, tree, repair
   route        1598 s     global route with repair, detailed route
   final        287 s      fill, report, GDS
   ECO          3799 s     rounds 1 and 2, report and GDS
   sign-off     883 s      on round 2's database
   ECO round 3  2599 s     at ``1c8ca9c``, with report and GDS
   sign-off     1050 s     ``--record``, on round 3's database
   sign-off     1463 s     again, without ``--record``
   ===========  =========  ==============================================

The stages up to the ECO gave closing-1's figures again: placed slack -0.291 ns (TNS -4.060 ns), the routed
block at -0.377 ns on the kit's extraction, and 128 tracks of overflow on the first pass of global routing
(105 on Metal5). They ran faster than in closing-1, which had helper runs beside it.

Round 2 and the pixel memory's read data
-----------------------------------------

Round 1 trimmed 9 trunk pads and added 5 ahead of early taps, and its repair reached -0.066 ns. Round 2 added 2
more pads, started at -0.153 ns as routed, and its slew, capacitance and wire-length repair took the read data
of pixel memory 1 to -0.458 ns. Setup repair stopped at -0.337 ns, and sign-off measured -0.310 ns on 5 endpoints:

.. code-block:: text

   2.509    2.509   clock network delay (propagated)
   6.828    9.337 ^ u_perfusion/g_pixel[1].u_pixel_ram/u_macro/A_DOUT[54] (RM_IHPSG13_1P_512x64_c2_bm_bist)
   ...      six sg13g2_buf_16 wire buffers, 1.152 ns with their wires
           10.489 ^ u_perfusion/pixel_data[54]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   2.275   10.608   clock network delay (propagated)
                   -0.310   slack (VIOLATED)

The capture flops stand at x = 1351 um, beside pixel memory 0's outputs, 940 um from memory 1's, behind 6.8 ns of
access time at the slow corner. Their own clock came 0.234 ns before the macro's, and the paths that they launch
had 0.5 to 2.5 ns to spare. Round 3 therefore pads the leaf buffers of registers short of 0.1 ns, one pad at a
time, while every register on the leaf keeps 0.2 ns of setup slack on its outputs, has hold slack left for the
hold repair that follows, and the leaf stays within the skew goal (0.5 ns) of the earliest sink. Two
earlier versions were stopped in their route and run again: one required 0.4 ns of hold slack on the leaf and
found none, since hold repair leaves most endpoints near its 0.1 ns margin at the fast corner, and one kept the
leaf under the latest sink and 0.3 ns of launch slack, which stopped at +0.001 ns after repair.

Round 3 padded four leaves of the perfusion unit's first two taps with 14 ``sg13g2_buf_16``, four, four, four
and two, and stopped where one leaf reached the skew goal's bound (2.757 ns) and another 0.1 ns of hold slack.
Its repair ended at +0.001 ns, and the route and antenna rounds took the slack to +0.116 ns on the kit's
extraction. The routes in round 3 converged at 958, 38, 13, 0; the antenna repair found 112, 7, 1 and 1 nets,
and the diode under each gate of the last one, again clknet_1_0__leaf_clock_tap_west_2_net_036491, cleared it.

.. code-block:: text

   [INFO FLW-0974] clock pad clock_pad_eco_3_0 ahead of leaf clkbuf_5_14__f_u_perfusion\/clock_tap_u_perfusion_1_net_036363,
                   launch slack 2.062 ns, hold slack 0.234 ns
   [INFO FLW-0975] leaf clkbuf_leaf_33_u_perfusion\/clock_tap_u_perfusion_0_net_036360 not padded: launch slack 1.009 ns,
                   hold slack 0.030 ns, clock 2.757 ns
   [INFO FLW-0976] 14 clock pads added ahead of capture leaves
   [INFO FLW-0990] round 3, after repair, slow corner: setup WNS 0.001 TNS 0.000, hold WNS 0.266 TNS 0.000
   [INFO FLW-0990] after the ECO, slow corner: setup WNS 0.116 TNS 0.000, hold WNS 0.287 TNS 0.000
   [INFO FLW-0990] after the ECO, fast corner: setup WNS 3.023 TNS 0.000, hold WNS 0.069 TNS 0.000

Timing by stage
---------------

.. table:: Setup slack by stage, slow corner, mode ``func`` (ns)

   ====================================  ==============  ==============  ========================================
   Point                                 WNS             TNS             closing-1
   ====================================  ==============  ==============  ========================================
   placement, sign-off SDC, fitted RC    -0.291          -4.060          -0.291
   routed, kit extraction (ECO round 1)  -0.377          -7.704          -0.377
   ECO round 1, after repair             -0.066          -0.123          -0.080
   ECO round 2, routed                   -0.153          -0.747          -0.200
   ECO round 2, after repair             -0.337          -0.842          +0.181 (a04067a)
   sign-off on round 2's database        -0.310          -0.760          n/a
   ECO round 3, after repair             +0.001          0.000           n/a
   after the ECO, kit extraction         +0.116          0.000           +0.129
   sign-off                              +0.116          0.000           +0.129
   ====================================  ==============  ==============  ========================================

.. table:: Sign-off slack by mode and corner (ns)

   ======  ========  ============  ===========  ============
   Mode    Corner    Setup         Hold         closing-1 hold
   ======  ========  ============  ===========  ============
   func    slow      +0.116        +0.287       +0.198
   func    typical   +2.287        +0.179       +0.107
   func    fast      +3.179        +0.069       +0.002
   shift   slow      +3.292        +0.287
   shift   typical   +5.345        +0.179
   shift   fast      +6.403        +0.069       +0.002
   ======  ========  ============  ===========  ============

Global routing ended its first pass with 128 tracks of overflow (105 on Metal5), as in closing-1, and every
detailed route ended at 0 violations.

The project's own checks
------------------------

.. table:: Own checks on round 3's database

   =====================  ======  ===============================================================================
   Check                  Result  Figures
   =====================  ======  ===============================================================================
   scan shift             pass    9 chains, every flop at its place in the stitch step's order
   four-state reset       pass    synthesized and final netlists
   utilization            pass    floorplan 0.506, lane bands 0.649 at worst
   clock insertion        pass    2.812 ns slow, 1.899 ns typical, 1.391 ns fast
   clock skew             pass    0.540 ns slow, 0.420 ns typical, 0.356 ns fast; SRAM pins within -0.3 to +0.6 ns
                                  of the register mean
   compliance             fail    rule a 524 on 606 trunk nets, rule b 0 among 10,099 padded cells, rule c 0 on
                                  1,023 reserved tracks (``runs/compliance.rst``)
   DC current density     pass    at the workload, from sign-off's IR currents
   views                  pass    built in 10 minutes, 1023 of 1023 reserved tracks free in the abstract
   =====================  ======  ===============================================================================

These ran by ``make -k own-checks own-checks-bad`` and ``make views views-bad`` after the ``--record`` run. The
latest sink is now a pixel memory's capture flop under the new pads (2.812 ns), against 2.732 ns on round 2's
database, where the skew was 0.462 ns.

Sign-off
--------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 360 s
   PASS  ir           2 of 2 items passed, 788 s
   PASS  lvs          11 of 11 items passed, 1018 s
   PASS  drc          3 of 3 items passed, 1040 s
   FAIL  antenna      1 of 2 items passed
           fail pending/*: nothing fails under the pending row tarboro_cfp:antenna: remove the row
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row tarboro_cfp:record: remove the row

.. code-block:: text

   SIGNOFF PASS tarboro_cfp: 30 passed; not applicable: frozen, rebuilt, levels, faults      (build/signoff_plain)

Power is 130.96 mW at the sustained workload (19.91 mW in the SRAMs, 50.69 mW in the clock tree), the worst
static drop 0.09% (1.08 mV), and the block has 86,873 logic cells, 95,162 with buffers and ties.

Not run in this session: a second ``make signoff`` from a clean checkout of the final commit, which release 1.0
needs, and ``--release``.
