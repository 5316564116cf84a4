tree-1: one buffer on each gate, wide leaves, and decaps kept off padded cells
==============================================================================

eco-4 left the clock tree failing at the slow corner, clock slew over its limit at 8 estimator pins, 83 rule b
exceptions and the ECO short of its trunk margin (``eco-4.rst``). This run changes the tree below the taps, the
ECO's last round and the ECO's legalization, and builds again from release-1.1 build 1's ``3_place.odb`` (a clean
clone of ``c5a9d72``, whose databases up to placement are equal to this flow's) at 12 threads, from the tree on.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Where
     - Change
   * - ``flow/cts/post_cts.tcl``
     - A tree builder buffer that drives more than eight loads gets a level below it: its loads halved along the
       wider side of their box until each half holds at most eight, an ``sg13g2_buf_8`` over each half
       (FLW-1040). Twenty roots drove 16 or 32 ``buf_8`` in build 1, the sums roots of lanes 1 and 3 among them.
   * - ``flow/cts/post_cts.tcl``
     - A leaf cluster buffer whose net spans more than 100 um takes ``sg13g2_buf_4`` in place of ``buf_2``
       (FLW-1041). eco-4's widest cluster spanned 190 um.
   * - ``flow/eco/eco.tcl``
     - The last round's setup repair goes without the buffer move, so that no rebuffer chain is built after the
       last bypass.
   * - ``flow/route/fill.tcl``
     - After each legalization among the decaps, a decap within a site of a padded cell is removed (FLW-1042).
   * - ``scripts/current_density.py``
     - A rail whose Via1 links sum to more than its cells draw is judged by a bound (the solver writes link
       currents as magnitudes). On eco-4's trial database: 2 VDD rails bounded, worst rail 0.496 of the Metal1
       limit, PASS, where the script had stopped.

Tree
----

``FLW-1040``: 52 buffers added below 20 roots. ``FLW-1041``: 26 leaves taken to ``buf_4``. No clock buffer of the
tree builder drives more than eight loads after it. The ECO's fanout split added two buffers, one beside the
trunk's first buffer on the port and one beside a tree builder buffer of the west strip, where eco-4's added 34,
six of them on the outputs of two gates.

On the placement estimate with clock wire at Metal4 and Metal5 RC (slow corner, late derate), the sinks span
2.252 to 2.710 ns in both builds; the sums gates' trees of lanes 1 and 3 end at 2.520 and 2.534 ns (build 1:
2.602 and 2.595).

ECO
---

Slow setup and fast hold WNS at the kit's extraction (ns):

.. table::

   =====  ================  ================  ============  ==========================  ========================
   Round  routed            after repair      hold buffers  pads                        decaps moved, removed
   =====  ================  ================  ============  ==========================  ========================
   1      -0.867 / -0.024   +0.156 / +0.100   93            3 removed, 44 at taps,      2,358, 52
                                                            1 at a leaf
   2      -0.044 / -0.032   +0.127 / +0.100   36            11 at taps, 1 at a leaf     654, 15
   3      -1.570 / +0.077   +0.134 / +0.100   10            1 at a tap, 4 at leaves     83, 5
   =====  ================  ================  ============  ==========================  ========================

Round 2's repair, with the buffer move, built rebuffer chains of 45 cells on lane 1's add and 4 to 8 on lane 0's;
round 3 bypassed them (67 cells, FLW-0977) and read +0.026 ns before its repair. Round 3 repaired without the
buffer move. After the ECO:

.. code-block:: text

   [INFO FLW-0990] after the ECO, slow corner: setup WNS 0.010 TNS 0.000, hold WNS 0.189 TNS 0.000
   [INFO FLW-0990] after the ECO, fast corner: setup WNS 2.848 TNS 0.000, hold WNS 0.085 TNS 0.000
   [ERROR FLW-1037] setup slack 0.010 ns at the slow corner, under the 0.020 ns kept for the trunk passes

   g_lane[0].u_lane/new_exponent[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   10.22   10.21    0.01 (MET)
   g_lane[0].u_lane/new_exponent[0]$_DFF_PN0_/D (sg13g2_sdfrbpq_2)   10.20   10.17    0.03 (MET)

The last route took 0.124 ns of the repair's +0.134 ns (eco-4: 0.137 of +0.131), on lane 0's add into
``new_exponent``, the path family that has led every ECO of release 1.1.

Trunk passes and sign-off
-------------------------

The trunk passes were run by hand on the ECO's ``6_eco_routed.odb`` (``make eco-trunk``), then ``signoff run``
and ``make -k own-checks``, to see the rest of the run. The trunk passes took 0.020 ns of setup (eco-4: 0.002):

.. code-block:: text

   [INFO FLW-0990] after the trunk passes, slow corner: setup WNS -0.010 TNS -0.010, hold WNS 0.197 TNS 0.000
   [INFO FLW-0990] after the trunk passes, fast corner: setup WNS 2.847 TNS 0.000, hold WNS 0.085 TNS 0.000

``SIGNOFF FAIL``, 26 passed; failed: routing, lvs, slack, record:

.. code-block:: text

   slack setup/func/slow_1p08V_125C   -0.010238 ns, g_lane[0].u_lane/power_sum[0]$_DFF_PN0_/Q to
                                      g_lane[0].u_lane/new_exponent[2]$_DFF_PN0_/D; 1 of 18128 endpoints
   routing shorts                     clknet_4_7__leaf_u_estimator/clock_tap_u_estimator_u_clock_gate_0_net_036611 to
                                      u_perfusion/u_readout/clock_branch_u_perfusion_u_readout_clock_gate_2_net_036592
                                      on Metal4 at 1338.733 1003.380 um
   lvs shorts                         the same two nets
   record                             power_mw 63.809, cell_area_um2, synth_cells, excepted_endpoints (changed
                                      as intended against release 1.0's record)

The clocks check passes: no clock pin is over 150 ps of slew at the typical corner (eco-4: 8 at 151.37 ps).
The short is on a tree builder leaf net of the estimator and a trunk net of the perfusion read-out. The trunk
pass ``again`` left it among its six markers; the ``signals`` pass, which routes only signal nets at the markers,
ended with 0 violations, and the short stayed: sign-off's routing check alone (``--only routing``) on that pass's
own database, ``6_trunk_signals.odb``, finds the same short.

In the failing path the launch clock reaches ``power_sum[0]`` at 2.678 ns, behind nine pads of the trunk script
ahead of lane 0's products gate, and the capture clock reaches ``new_exponent[2]`` at 2.463 ns: 0.215 ns of
skew against the path. The ECO left the sums gate unpadded (FLW-1039, launch slack 0.172 ns, under the 0.3 ns
of margin and pad), since the sums registers' own outputs run to the sums memory's data pins.

.. list-table:: Sign-off figures, eco-4's trial and tree-1
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - eco-4 trial
     - tree-1
   * - Power at the workload, typical corner
     - 63.99 mW
     - 63.81 mW
   * - Clock network, registers, SRAMs, combinational, leakage
     - 11.78, 16.89, 19.31, 16.01, 0.07 mW
     - 11.71, 16.90, 19.31, 15.89, 0.07 mW
   * - Setup slow, hold fast
     - -0.008, +0.063 ns
     - -0.010, +0.085 ns
   * - IR drop
     - 0.12% (1.42 mV)
     - 0.078% (0.93 mV)
   * - Cell area, synthesis cells
     - 1.4658e6 um2, 92,048
     - 1.4598e6 um2, 92,048

Own checks
----------

On the database after the trunk passes (``make -k own-checks``; compliance and the power breakdown also run by
their scripts beside it, with the same verdicts):

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Check
     - Verdict
     - Figures
   * - clock skew, slow
     - FAIL
     - insertion 3.167 ns at ``u_estimator/meta_q[925]``, skew 0.636 ns (limits 3.0, 0.6); SRAMs -0.136 to +0.006 ns
       from the register mean (eco-4: pixel memories at -0.407 and -0.385, failing)
   * - clock skew, typical and fast
     - PASS
     - 2.120 / 0.524 ns and 1.502 / 0.423 ns
   * - compliance
     - PASS
     - rule a: 0 exceptions on 968 trunk nets; rule b: 0 among 10,114 padded instances (eco-4: 83); rule c: 0
   * - current density
     - PASS
     - worst VDD ratio 0.499, a rail judged by its bound (2 VDD rails bounded); Via1 0.303
   * - power breakdown
     - PASS
     - matches sign-off's figures; the level buffers draw 0.48 mW (52 ``buf_8``), the tree builder's leaf level
       5.68 mW (1,048 ``buf_8``, 499 ``buf_2``, 26 ``buf_4``)
   * - scan shift, reset X check, utilization, internal checks
     - PASS
     - internal checks: 15 runs

The bad-input checks were not part of this run.

A fourth ECO round (3 threads, a trial in a build of its own) started from the third round's database at
+0.015 ns and repaired to +0.068 ns without the buffer move; its route had not finished when this record was
written.
