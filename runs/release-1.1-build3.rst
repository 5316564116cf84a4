release-1.1 build 3: function mends, prefix adders, and the pixel read data
===========================================================================

The third release build of release 1.1: ``make signoff NUM_CORES=12`` in a clean clone of ``eebd213`` with
``build/`` empty and no open items. Against build 2 it carries the mends of review rows F1 to F3 (command baseline
after ``rst_n``, void words of an abandoned read-out, pixel clear at ARM), the lanes' Brent-Kung sums adds (row
P20) and sign-off's power window over the workload's stream. CI ran beside synthesis and placement, so the early
stages took longer than build 2's.

Synthesis to route
------------------

Synthesis, floorplan and placement took 108, 57 and 1,054 s, the tree 598 s, the route 3,147 s and the final
report 725 s. The tree script built 5 trunk buffers, 27 groups and 82 taps and
predicted the taps at 0.988 to 2.221 ns. Global routing ended with no overflow on any layer (``GRT-0096``, 31.33%
usage), and the detailed route with 0 violations.

Sign-off's power check alone on the routed database ahead of the ECO (``make power-trial``), over the stream
window, gave 79.55 mW:

.. code-block:: text

   PASS  power        4 of 4 items passed, 305 s
           note: activity is counted from 2070 to 206875 ns of the run's 262375
   figures: power_mw=79.547

.. table:: Power at the workload, typical corner, routed ahead of the ECO (mW)

   ================  ==============  ===============
   Group             tree-1, whole   build 3, window
   ================  ==============  ===============
   total             63.81           79.55
   clock network     11.71           13.23
   registers         16.90           19.03
   SRAMs             19.31           29.84
   combinational     15.89           17.45
   leakage           0.07            0.07
   ================  ==============  ===============

The window takes out about a fifth of the run, mostly idle cycles with every gate closed and the SRAMs quiet, so
every group rises and the SRAMs most.

ECO
---

.. table:: ECO rounds, slow setup and fast hold WNS at the kit's extraction (ns)

   =====  ================  ================  ========================================
   Round  routed            after repair      pads
   =====  ================  ================  ========================================
   1      -0.426 / -0.006   +0.032 / +0.100   12 removed (3.216 to 2.870 ns), 7 ahead of early taps
   2      -0.136 / +0.053   -0.169 / +0.100   none
   3      -0.274 / +0.052   -0.274 / +0.100   none
   =====  ================  ================  ========================================

After the ECO, with the antenna rounds, the ECO stopped short of the margin it keeps for the trunk passes:

.. code-block:: text

   [INFO FLW-0990] after the ECO, slow corner: setup WNS -0.267 TNS -0.488, hold WNS 0.166 TNS 0.000
   [INFO FLW-0990] after the ECO, fast corner: setup WNS 2.877 TNS 0.000, hold WNS 0.055 TNS 0.000
   [ERROR FLW-1037] setup slack -0.267 ns at the slow corner, under the 0.020 ns kept for the trunk passes

Sign-off on the ECO's database
------------------------------

``make signoff`` stopped there. Sign-off's slack, power, IR and clock checks ran alone on a copy of the ECO's
database (``6_eco_routed.odb``), while the trunk passes ran by hand on the original; the passes, the full sign-off,
the own checks and the views had not finished at this record.

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 344 s
           fail setup/func/slow_1p08V_125C: -0.26683 ns (at least 0), u_perfusion/g_pixel[1].u_pixel_ram/u_macro/A_DOUT[35] to u_perfusion/pixel_data[35]$_DFF_PN0_/D; 2 of 18213 endpoints miss, by 0.488 ns in all
   PASS  power        4 of 4 items passed, 370 s
           note: activity is counted from 2070 to 206875 ns of the run's 262375
   ERROR ir           0 of 1 items passed, 370 s
           error run: the current of wire37338, wire37341, clock_pad_eco_1_6 and 2444 more cannot be counted, since their supply pins are on no supply net
   PASS  clocks       16 of 16 items passed, 697 s
   figures: power_mw=80.415 period_ns=8.333 setup_slack_ns=-0.26683 hold_slack_ns=0.068963

.. table:: Sign-off figures on the ECO's database

   ====================================================  ======================================
   Figure                                                build 3
   ====================================================  ======================================
   power over the stream window, typical corner          80.42 mW
   clock network, registers, SRAMs, combinational        13.19, 18.87, 29.80, 18.55 mW
   setup slow, typical, fast (func)                      -0.267, +2.070, +2.839 ns
   hold slow, typical, fast (func)                       +0.166, +0.162, +0.069 ns
   setup and hold slow (shift)                           +3.479, +0.166 ns
   clk insertion slow, typical, fast                     2.789, 1.836, 1.289 ns
   clock skew, clock slew                                0.486 ns, 111.7 ps
   ====================================================  ======================================

The IR check could not run on this database: the ECO's new cells get their supply connections only in the trunk
passes' last session, so no drop and no current density were taken at this power.

The lanes' adds are gone from the failing paths. Every path that repair could not mend in rounds 2 and 3 ends at the
perfusion unit's pixel read data register (``u_perfusion/pixel_data``). On round 2's database with round 3's
extraction, with ideal clocks:

.. code-block:: text

   u_perfusion/g_pixel[1].u_pixel_ram/u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
     6.794   6.794 ^ u_perfusion/g_pixel[1].u_pixel_ram/u_macro/A_DOUT[35]
     0.132   6.926 ^ u_perfusion/place31817/X (sg13g2_buf_16)
     0.135   7.060 ^ u_perfusion/wire38373/X (sg13g2_buf_16)
     0.241   7.301 ^ u_perfusion/wire38372/X (sg13g2_buf_16)
     0.188   7.488 ^ u_perfusion/wire38371/X (sg13g2_buf_16)
     0.395   7.883 ^ u_perfusion/wire39492/X (sg13g2_buf_16)
             7.897 ^ u_perfusion/pixel_data[35]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    -0.339   7.744   library setup time
            -0.154   slack (VIOLATED)

The macro's access takes 6.79 ns of the 8.33 ns period at the slow corner, so its read data register must sit at
its pins. Each pixel memory has a register of its own (``pixel_data``, "with no logic ahead of the flop"), but the
placer put pixel memory 1's (``pixel_data[0]`` to ``[63]`` in the netlist) between x = 905 and 1,635 um, all of it
west of the memory (x = 1,895 to 2,680 um), and the detailed placement and the ECO kept it there. Bit 35 sits at
x = 905 um, and its wire takes 1.10 ns through five ``buf_16``. The other memory's register lies between 738 and
1,492 um. The clock adds to the miss: the pixel memories hang on the perfusion root gate's taps, whose sinks the
ECO's pad removal brought down from 3.216 to 2.870 ns, while the register's leaves sit at 2.874 ns. The ECO would
delay those leaves, but a pad would take them past ``ECO_INSERTION_GOAL`` (2.9 ns), and it left them
(``FLW-0975``). In build 2 no failing path ended at this register, and its position there was not examined.

The fix is to place each pixel memory's read data register at the memory's pin edge before global placement, as
the plan already asks of every memory's capture, so that the placer cannot pull it toward the accumulator. It has
not been written or tried.
