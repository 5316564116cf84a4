corr-1: the flow's estimates against sign-off's extraction
==========================================================

route-1 ended at -1.90 ns in the flow's report and -2.904 ns at sign-off. This run measures where the gap
comes from, gives every stage from placement on an RC fitted to sign-off's extraction, repairs after the tree
and on the global routes, and finds the rebuffer chains of eco-3.

Slacks below are from one session per database: slow corner alone, ``constraints/tarboro_cfp_func.sdc`` read
after the parasitics, clocks propagated after the tree. Read this way, route-1's routed database with the kit's
extraction at sign-off's scale (ECO round 1's ``6_eco_round1_slow.spef``) gives -2.904 ns, TNS -26.260 ns, and
eco-3's with sign-off's own SPEF +0.120 ns, hold +0.057 ns: both are sign-off's figures.

Where the gap is
----------------

Sign-off extracts once with the kit's openrcx rules and the LEF's cut resistances (20 ohm on Via1 to Via4), and
times the slow corner on that SPEF with its capacitance unit at 1.12. The flow's estimates took the platform's
``setRC.tcl``: 2 ohm a cut, nominal capacitance at every corner, and fitted layer values (Metal2 2.5 ohm/um
against the rules' 0.44).

On route-1's netlist the platform's global-route estimate was not the kind one: -3.018 ns against -2.904
extracted. The kind one was placement. Placement and the tree read -0.062 and +0.003 ns on the same netlist
that routed to -2.904, and nothing repaired in between. The worst path shows why. The estimator's lane select
for the sweep word (``u_estimator/_0838_``, ``_0839_`` and the placer's buffer ``place26781``) sits at y = 450 um
in the southern lane band, while lane 1's word comes from y = 1257 um and the result goes to ``_0840_`` at
y = 1259 um. Both nets cross the inner memory column (x = 1010 to 1795 um) over lane 0's sums memory, the pixel
memory and lane 1's sums memory:

.. code-block:: text

   net driver            tree estimate   global route   extracted
   u_estimator/_0836_/Y     0.182 pF        0.459 pF      0.452 pF
   place26781/X             0.141 pF        0.619 pF      0.514 pF

The Steiner tree runs straight over the memories, the route goes round them at three times the length, and
the buffers behind them end at 2.8 and 3.2 ns slew. No RC scale closes that at placement; the repair on the
global routes has to.

Layer RC
--------

``flow/place/layer_rc.tcl`` replaces the platform's ``setRC.tcl`` in a run-time copy of the platform that the
Makefile makes under ``build/flow/platform`` (``load.tcl``, ``open.tcl`` and ``detail_place.tcl`` all source it
from ``PLATFORM_DIR``). It holds the cut resistances of the technology LEF (``kit_cut_resistances``, which the
ECO now sources rather than defining its own), the rules' 0.44 ohm/um, and capacitance fitted to sign-off:

- global routes: each layer's capacitance fitted, by least squares on relative error, to sign-off's nominal SPEF
  over eco-3's 15,058 nets longer than 100 um, with each net's length per layer taken from
  ``estimate_parasitics -global_routing -spef_file`` with one layer's RC set at a time. Metal2 0.122, Metal3
  0.178, Metal4 0.131, Metal5 0.152 fF/um (platform 0.169, 0.183, 0.166, 0.086).
- placement wires: route-1's extracted nets per um of their Steiner tree. Capacitance is 0.165 to 0.171 fF/um
  at every length (signal), 0.161 (clock); resistance, vias included, 2.4 ohm/um at 100 to 300 um and 1.4
  above 300 um (signal), 2.0 (clock, above 300 um). The set takes 1.42 and 2.0 ohm/um.
- each corner: capacitance times 1.12 at slow and 0.88 at fast, resistance as it is.

A first set with 0.44 ohm/um on placement wires too read this run's first tree at +0.004 ns where the
platform's read -0.451 ns, kinder than before, so the placement values were refitted before the second run.

Checked against the extraction on route-1's routed database (1,024 endpoints within 1 ns):

.. table::

   =========================  ===========  ===========  ===================  ===========
   Estimate from              WNS (ns)     TNS (ns)     error, mean/median   clock at the
                                                        (ns)                 worst path
   =========================  ===========  ===========  ===================  ===========
   extraction (sign-off)      -2.904       -26.260      0                    2.976 /
                                                                             11.051
   platform, global routes    -3.018       -48.700      -0.118 / -0.114      2.701 /
                                                                             10.864
   this RC, global routes     -3.763       -55.899      -0.235 / -0.264      2.997 /
                                                                             11.109
   =========================  ===========  ===========  ===================  ===========

Clock arrivals now come within 0.06 ns of the extraction (the platform's were 0.19 to 0.28 ns early). On the
SRAM data inputs, the worst endpoints after the two long nets, the error is small (``g_lane[0]`` sums memory
``A_DIN[26]``: -0.804 against -0.700). The two long nets above are 0.86 ns pessimistic: their slews lie beyond
the Liberty tables, where a 20% excess of capacitance on one net doubles its delay error. Short nets are the
rest: the global route gives a net within a few gcells about twice its routed length (``u_add/_0023_``:
3.86 fF estimated, 1.71 fF extracted), and a 46-level carry chain sums that to 0.8 ns (``g_lane[2]``
``new_imag[35]``: -1.044 estimated, -0.239 extracted). A trial with Metal2 and Metal3 at 0.863 of the fit
brought the mean error to 0.002 ns and the median absolute error from 0.276 to 0.107 ns, but read the SRAM data
inputs up to 0.6 ns kind, so the committed set keeps the fit.

Repairs after the tree and on the global routes
-----------------------------------------------

The repair after the tree had run: ``flow/cts/post_cts.tcl`` called ``repair_timing_helper`` (route-1's build:
54 setup endpoints to +0.003 ns, 720 hold buffers), but no ``repair_design``. It now calls both.

``SKIP_INCREMENTAL_REPAIR`` had no effect: the route stage runs ``flow/route/global_route.tcl``, which never
called a repair. It now runs ``repair_design`` and ``repair_timing`` on the global-route estimates, then one
``global_route -start_incremental``, legalization with the padding, and ``-end_incremental
-allow_congestion``. In the first run the repairs came after ``-start_incremental``, and ``repair_design`` stayed
at about 4,000 of 102,136 nets for 5 minutes on one thread; that run was stopped.

Rebuffer chains
---------------

eco-3's chain of 46 sits on ``g_lane[1].u_lane/u_add/_0029_``, the carry out of bit 7 of ``imag_sum +
imag_carry`` (``rtl/cfp_sums_add.sv``). Its driver ``_0536_`` (nand3) and its two loads lie within 10 um of
(682, 1393) um: the next carry gate ``_0538_``, on the path to ``new_imag[35]``, and ``_0688_``, the gate of
sum bit 8, whose path from ``imag_carry[1]`` had +5.549 ns on route-1. The buffers' numbers count down from
the head (``rebuffer36810``) to the tail at ``_0688_`` (``rebuffer36765``): each new buffer went in front of the
last one. A second chain of 24 sits on ``_0031_``, the next carry.

The cause is the path's structure. The netlist has the 36-bit add as a ripple carry: 46 levels from
``imag_carry`` to ``new_exponent`` (place-4), 14 to sum bit 8. Each carry net drives one critical load and one
with slack to spare, so the only setup move left on it is to put the other load behind a buffer
(``BufferMove``), and repair puts it there again and again, each buffer at the same place as the last. Placement
does not cause it, nor do the parasitics of the ECO: this run built the same chains at the tree's repair on
placement estimates, 38 on ``g_lane[2].u_lane/u_add/_0056_`` and 41 on ``_0050_``. Legalization then spreads
the stacked buffers, and the sum bits they feed read -1.249 ns (``new_imag[15]``) in func mode, after the repair
had reported -0.002 ns. The RTL's plain ``+`` leaves the architecture to synthesis, which maps a ripple there
under ``ABC_AREA = 1``; that is where the chain starts, and it is not changed here.

Test on this run's tree database (``build/corr/chain_test.tcl``): the chains bypassed as the ECO does, then
``repair_timing -setup`` on placement estimates with the flow's constraints:

.. code-block:: text

   bypassed, before repair:                    WNS -0.124 TNS -0.163
   repair, moves unbuffer,sizeup,swap,clone,split:
                                               WNS -0.002 TNS -0.002, 0 chains, func WNS -0.002
   repair, the default moves:                  WNS -0.002 TNS -0.002, 0 chains, func WNS -0.002

From the bypassed state both move lists end alike, so the test shows no loss without ``BufferMove`` there,
and no more. The repair on the global routes of this run, with the default moves, built chains again on the
same adds: 32 on ``g_lane[2].u_lane/u_add/_0050_``, 29 on ``_0056_``, 31 on ``g_lane[3].u_lane/u_add/_0050_``,
7 and 6 on two others. ``SETUP_MOVE_SEQUENCE`` now leaves ``BufferMove`` out of setup repair after the tree, on
the global routes and in the ECO, since no other move names its cells ``rebuffer``; wire buffering stays with
``repair_design`` and the placer's timing-driven repair. No flow run has gone through with it yet.

Stages
------

Slow corner, func mode, in ns. "This RC" reads the same database with ``flow/place/layer_rc.tcl``; the flow's own
figure is the platform's column before and this RC's after.

.. table::

   ===========================  ==================  ==================  ==================  ==================
   Stage                        before: platform    before: this RC     after: this RC      after: platform
                                WNS / TNS           WNS / TNS           WNS / TNS           WNS / TNS
   ===========================  ==================  ==================  ==================  ==================
   placement                    -0.062 / -0.269     -0.310 / -4.170     -0.134 / -0.336     -0.023 / -0.045
   clock tree                   +0.003 / 0          -0.231 / -1.539     -1.249 / -2.739     -1.028 / -2.019
   global route, before repair  -3.018 / -49.725    -3.763 / -56.845    -1.78 / -58.20 [1]
   global route, after repair   (no repair)                             -0.421 / -4.060     -0.476 / -7.393
   routed, kit extraction       -2.904 / -26.260                        not routed
   sign-off                     -2.904 / -26.26                         not run
   ===========================  ==================  ==================  ==================  ==================

"Before" is the main build (route-1 rebuilt at 12 threads). "After" is the second run at 4 threads, from the
same synthesized netlist (identical ``1_2_yosys.v``); its tree figure carries the chains above. [1] is the
global-route script's own report ahead of its repair (``constraints/flow.sdc``, slow and fast corners in one
session); the database before the repair was not kept. After the repair, hold reads +0.126 ns. The worst
endpoints left are ``u_perfusion/pixel_data[35]`` (-0.421) and lane 0's ``new_exponent[1..4]`` (-0.374 to
-0.282), behind the ripple carry of ``power``.

.. code-block:: text

   [INFO RSZ-0038] Inserted 151 buffers in 127 nets.                 (repair_design, 81 s)
   [INFO RSZ-0094] Found 265 endpoints with setup violations.
       0* | ... |   -1.779 |      -80.3 |      -56.0 |    265 | g_lane\[2\].u_lane/new_imag\[15\]$_DFF_PN0_/D
    final | ... |   -0.421 |      -42.7 |       -2.1 |     11 | u_perfusion/pixel_data\[35\]$_DFF_PN0_/D
   [INFO RSZ-0046] Found 97 endpoints with hold violations.          (repair_timing, 551 s)
   worst slack max -0.42
   tns max -4.06

Run times at 4 threads: synthesis 56 s and floorplan 34 s (first run), placement 10 min 20 s (global placement
5 min 35 s), tree 4 min 52 s with the repair (1 min 49 s), global route 19 min (pin access and routing
about 7, routing itself 2 min 50 s, ``repair_design`` 81 s, ``repair_timing`` 9 min 11 s, the incremental
reroute and legalization the rest). The analysis sessions shared the same four processors during the route
stage.

Unchecked and open
------------------

- No detailed route, extraction or sign-off ran on this flow; the aim of 0.2 ns at the routed database is not
  shown. The comparison stands at global route against route-1's extraction.
- The move list was tested on one database outside the flow; no run has gone through the tree with it.
- Global routing left 148 tracks of overflow in its first pass (153 in route-1), which the floorplan work is
  to remove; the incremental reroute after the repair printed no total (``GRT-0704`` on the layer adjustment).
- The RC was fitted on eco-3 and route-1, both of this floorplan; a new floorplan needs the fit again
  (``build/corr/layer_estimates.tcl``, ``fit.py``).
- The sweep-word select placed across the memory column is a placement question for the floorplan.
- The flow's final report still extracts at nominal capacitance with ``constraints/flow.sdc``; the ECO and
  sign-off scale it.
