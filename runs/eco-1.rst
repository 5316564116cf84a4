eco-1: ECO on the routed block
==============================

route-1's ``6_final.odb``, moved to ``build/flow``, taken through ``make eco-run`` (``flow/eco/eco.tcl``,
``flow/eco/eco.mk`` as committed, 12 threads). The stage works in rounds: extraction, repair, legalization of
what changed, and routing again, until timing is clean or two rounds have run. Nine tries ran, and the last stopped in its second round.

.. table::

   ===  ==============================================  ====================================================
   Try  What it showed                                  Change that followed
   ===  ==============================================  ====================================================
   1    ``EST-0104 inconsistent parasitics state`` at   the fanout splits go ahead of the first estimate
        the first ``repair_design``, after the clock
        fanout splits were made in the database
   2    the flow's extraction read -1.904 ns where      the kit's extraction with its LEF cut resistances,
        sign-off reads -2.904 ns                        capacitance scaled 1.12 at the slow corner and 0.88
                                                        at the fast one, as sign-off's SPEF files are
   3    ``EST-0104`` again, after clock pads were       pads go ahead of the first estimate, and their
        removed and their nets destroyed                emptied nets only at the end
   4    repair ended at -0.545 ns on                    pads above an SRAM with late read data go first
        ``u_perfusion/pixel_data[59]``, an SRAM read
        path with 6.89 ns of clock-to-output
   5    ``DRT-1010 Unsupported non-orthogonal wire``    nets named in the error lose their wires and the
        on 53 nets at off-grid SRAM and port pins       route runs again
   6    ``DRT-1010`` on 51 and then 53 other nets at    every net at an SRAM or port pin (3,418) loses its
        each try                                        wires ahead of the route
   7    the route of the other nets started at 842,969  every signal net is routed afresh on the global
        violations, 221,419 minimum areas on Metal2     routes in the first round
        and 232,289 shorts on Metal3
   8    round 1 routed clean; round 2's repair stopped  later rounds estimate repaired nets from placement,
        on ``RSZ-0074`` (a global route that reaches    and a database is written after each round's route
        one pin of two)
   9    round 2 repaired to +0.005 ns, then the global  one session a round (eco-2)
        router crashed (SIGSEGV) in its incremental
        reroute
   ===  ==============================================  ====================================================

Tries 5 to 7 show that a new session's router misreads the wires of a database that an earlier session's
router wrote: the vias go missing, so segments join across layers (``DRT-1010``) and metal lacks its via
enclosure. The flow's own antenna round reroutes in the session that routed, which is why route-1 never met
it.

Try 2 settles the 1-ns gap that route-1 put down to derates. Sign-off times the slow corner at maximum RC,
which for this kit is the nominal extraction with its capacitance unit scaled by 1.12 (``*C_UNIT 1.12 PF`` in
its SPEF, and a note of the ``corners`` check). With that scale the ECO's first timing matched sign-off's to the
picosecond (-2.904 ns, 113 slew and 125 capacitance misses). The platform's estimates also put the cut
resistance at 2 ohm where the technology LEF gives 20.

Clock
-----

Clock drivers over the fanout limit of 8 (the tree builder's ``clkbuf_0`` roots with 16 or 32 loads) got
clones beside them, each with a share of the loads by location, 25 in all. Then delay pads of the trunk went,
lowest first, over every sink later than 2.95 ns at the slow corner, and over the one SRAM whose read data came
late (``u_perfusion/g_pixel[1]``, clock-to-output 6.89 ns), down to 0.25 ns ahead of the register mean:

.. code-block:: text

   [INFO FLW-0984] clock pad u_estimator/clock_pad_clock_tap_u_estimator_7_034974_0_135131 removed over u_estimator/meta_q[980]$_DFF_PN0_/CLK at 3.262 ns
   ...
   [INFO FLW-0984] clock pad u_perfusion/clock_pad_clock_tap_u_perfusion_6_034948_0_035120 removed over u_perfusion/g_pixel[1].u_pixel_ram/u_macro/A_CLK at 2.723 ns, output slack -0.237 ns
   [INFO FLW-0983] 18 clock pads removed

Rounds
------

.. code-block:: text

   [INFO FLW-0990] round 1, routed, slow corner: setup WNS -2.904 TNS -26.285, hold WNS -0.186 TNS -1.414
   [INFO FLW-0990] round 1, routed, fast corner: setup WNS 2.970 TNS 0.000, hold WNS -0.188 TNS -4.355
   [INFO FLW-0991] round 1, routed: 113 slew and 125 capacitance violations
   [INFO FLW-0990] round 1, after repair, slow corner: setup WNS -0.205 TNS -1.708, hold WNS 0.051 TNS 0.000
   [INFO FLW-0990] round 1, after repair, fast corner: setup WNS 2.784 TNS 0.000, hold WNS 0.050 TNS 0.000
   [INFO FLW-0991] round 1, after repair: 22 slew and 55 capacitance violations
   [INFO FLW-0980] 101136 signal nets unrouted for a route afresh
   [INFO DRT-0199]   Number of violations = 25887.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0990] round 2, routed, slow corner: setup WNS -0.769 TNS -3.029, hold WNS -0.024 TNS -0.024
   [INFO FLW-0990] round 2, routed, fast corner: setup WNS 3.246 TNS 0.000, hold WNS -0.064 TNS -0.339
   [INFO FLW-0991] round 2, routed: 14 slew and 64 capacitance violations
   [INFO FLW-0990] round 2, after repair, slow corner: setup WNS 0.005 TNS 0.000, hold WNS 0.080 TNS 0.000
   [INFO FLW-0990] round 2, after repair, fast corner: setup WNS 3.246 TNS 0.000, hold WNS 0.050 TNS 0.000
   [INFO FLW-0991] round 2, after repair: 7 slew and 58 capacitance violations
   Segmentation fault ... openroad ... eco.tcl

The first round's estimates were 0.56 ns optimistic: its repaired nets were judged on global routes with the
platform's resistances, and everything was rerouted afresh after it. Round 2, on the kit's extraction of that
route, met setup and hold on its estimates. The crash came next, in ``global_route -end_incremental``: the log
ends on ``FLW-0994`` (105 nets unrouted for the reroute) with no line of the global router after it. Repeats
are deterministic at 12 threads: tries 7 to 9 gave the same round-1 figures to the picosecond.

What is left is ``6_eco_round1.odb``, routed with no violation, with the figures of "round 2, routed" above.
It has no antenna round, fill or GDS, and sign-off has not run on it. eco-2 goes on from it, one round a
session.
