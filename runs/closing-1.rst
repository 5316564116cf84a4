closing-1: the whole block from a clean checkout
================================================

A fresh clone of commit ``7f9f712`` with ``build/`` empty ran ``make signoff`` at 12 threads, with the RTL of
bench-2, the flow's RC fitted to sign-off's extraction and repair on the global routes (corr-1), the trunk's new
hanging (clock-3), nine-cut rail stacks (cdens-2), the compliance definitions of rulea-1 and two ECO rounds.

Round 2 of the ECO could not repair setup. Its repair stayed at -0.200 ns on ``u_perfusion/pixel_data[54]``, the
read data of pixel memory 1. The path read:

.. code-block:: text

   6.815    9.438 ^ u_perfusion/g_pixel[1].u_pixel_ram/u_macro/A_DOUT[54] (RM_IHPSG13_1P_512x64_c2_bm_bist)
   0.155    9.596 ^ u_perfusion/wire36193/X (sg13g2_buf_16)        0.609 pF
   0.532   10.128 ^ u_perfusion/pixel_data[54]$_DFF_PN0_/D           slew 1.016 ns
  -0.567    9.928   library setup time
                   -0.200   slack (VIOLATED)

The capture flop sits far from the macro behind one buffer that drives 0.609 pF, and the slow slew costs
0.57 ns of setup time. The flow's setup repair leaves rebuffering out since corr-1. Letting the ECO rebuffer as
its last move (``b52440e``) was tried first, by stopping the run in round 2's route, updating the clone and
running round 2 again from round 1's database (``make eco-run ECO_FIRST_ROUND=2``). Repair still ended at
-0.200 ns. That run was stopped too, and ``a04067a`` adds a second slew and capacitance repair with a maximum
wire length of 1000 um. With it round 2's repair reached +0.181 ns at the slow corner with its 0.2 ns margin,
and hold +0.204 ns slow and +0.052 ns fast. The same clone then ran ``make signoff`` on the kept stages. Only
``flow/eco`` changed, so every earlier stage's stamp held and nothing before the ECO was rebuilt. The layout is
therefore the clean checkout's up to round 1 and ``a04067a``'s from round 2 on, and a clean ``make signoff`` of
``a04067a`` would also run round 1 with both changes, so it will not repeat these figures exactly.

.. table:: Stage times at 12 threads (``build/flow/stage_times.txt``)

   ===========  =========  ==============================================
   Stage        Wall time  Notes
   ===========  =========  ==============================================
   synthesis    78 s
   floorplan    53 s
   placement    722 s      with scan stitching and placed timing
   clock tree   270 s      trunk, tree, repair
   route        2035 s     global route with repair, detailed route
   final        500 s      fill, report, GDS
   ECO          6031 s     round 1 and the two stopped round 2 runs
   ECO round 2  3023 s     resumed at ``a04067a``, with report and GDS
   sign-off     1296 s     ``signoff run signoff/tarboro_cfp.toml -j 12``
   ===========  =========  ==============================================

Timing by stage
---------------

Slack is at the slow corner in mode ``func``. The flow's figures use its own constraints (``constraints/flow.sdc``)
and estimates; the ECO's use the kit's extraction at sign-off's RC corners and the sign-off constraints, which
repeated sign-off to the picosecond in eco-3.

.. table:: Setup slack by stage (ns)

   ====================================  ==============  ==============  ========================================
   Point                                 WNS             TNS             Before (route-1, eco-3)
   ====================================  ==============  ==============  ========================================
   placement, sign-off SDC, fitted RC    -0.291          -4.060          -0.062 at the platform's RC
   after the tree and its repair         -0.74           -22.26          +0.003
   global route, before repair           -1.43           -73.43          -3.018, no repair followed
   global route, after repair            -0.44           -8.67           not repaired
   routed, flow's final report           -0.12           -0.49           -1.90
   routed, kit extraction (ECO round 1)  -0.377          -7.704          -2.904
   ECO round 1, after repair             -0.080          -0.232          eco-3 round 1: -0.566 after its route
   ECO round 2, routed                   -0.200          -2.478
   ECO round 2 (a04067a), after repair   +0.181          0.000           0.2 ns margin
   after the ECO, kit extraction         +0.129          0.000           eco-3: +0.120
   sign-off                              +0.129          0.000           signoff-3: +0.120
   ====================================  ==============  ==============  ========================================

The routed database before the ECO was 0.26 ns from the kit's extraction in the flow's own report, against 1.0 ns
on route-1, and the ECO started 0.377 ns short where eco-3 started 2.904 ns short. No rebuffer cell was left in
the flow's routed netlist, against chains of 24 and 46 on eco-3's round 1. Global routing ended its first pass
with 128 tracks of overflow (105 on Metal5), against 153 on route-1; the incremental route after the repair
prints no total.

The project's own checks
------------------------

.. table:: Own checks on closing-1's database

   =====================  ======  ===============================================================================
   Check                  Result  Figures
   =====================  ======  ===============================================================================
   scan shift             pass    9 chains, every flop at its place in the stitch step's order
   four-state reset       pass    synthesized and final netlists
   utilization            pass    densest band as placed: perfusion at 0.750
   clock insertion        pass    2.847 ns slow, 1.941 ns typical, 1.413 ns fast
   clock skew             fail    0.655 ns slow (limit 0.6), 0.519 ns typical, 0.422 ns fast; SRAM pins -0.187 to
                                  +0.031 ns from the register mean
   compliance             fail    rule a 526 on 592 trunk nets, rule b 0 among 10,099 padded cells, rule c 0 on
                                  1,023 reserved tracks (``runs/compliance.rst``)
   DC current density     pass    at the workload, worst ratios Via1 0.751 (VSS), Metal1 0.215, TopVia1 0.277; at
                                  the default activity, as margin, Via1 7.36
   internal checks        pass    15 of 15 runs, 45 s
   =====================  ======  ===============================================================================

These ran by ``make -k NUM_CORES=3 OWN=build/flow/own_early scan-shift reset-xcheck utilization clock-skew
compliance`` beside sign-off, on the same database, and again inside ``make signoff`` afterwards. The skew is
between the stream port flops by the clock pin (2.192 ns) and the estimator's latest sinks (2.847 ns): the new
hanging brought the latest sink in by 0.1 ns and the earliest in by more. The views (``make views``) built in
11 minutes and the abstract check passed with 1023 of 1023 reserved tracks free.

Sign-off
--------

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: clknet_1_0__leaf_clock_tap_west_2_net_036491 on Metal2 at
           u_estimator/u_sweep_control/read_q[2]$_DFFE_PN0P_/CLK (ratio 231.43, at most 200.00)
   FAIL  record       15 of 16 items passed
           fail excepted_endpoints: 17288, recorded as 17290 (within 0.02)
   SIGNOFF FAIL tarboro_cfp (not signed off): 28 passed; failed: antenna, record

Setup slack is +0.129 ns and hold +0.002 ns at their worst corners (sign-off's ``setup_slack_ns`` and
``hold_slack_ns``), power 130.39 mW on the workload, and timing, electrical, IR drop, routing, DRC (main deck) and
LVS pass. The ECO's last antenna round had left that one net by its own check as well. The ``record`` check
compares with ``runs/signoff.csv``, which still holds eco-3's figures; a ``--record`` run on the next database
renews it. Both stand in ``signoff/pending``.

Not run in this session: a second ``make signoff`` to show that the build repeats, and ``--release``.
