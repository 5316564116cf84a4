trunk-1: the trunk passes as a stage of the ECO, on closing-2's database
========================================================================

closing-2's routed block breaks rule a with 524 runs of trunk nets on Metal1 to Metal3 beyond pin access, since
the detailed router has one layer range for all nets. rulea-1 to rulea-3 cleared them in a trial on eco-3's
database. Their scripts are now ``flow/eco/trunk``, run by ``make eco-trunk`` after the ECO's last round, with
their paths from the flow, the flow's route arguments, a pass skipped when rule a already holds, and the
exceptions listed by ``scripts/compliance.py --shown``. The last session repairs antennas with the ECO's own
procedures (now ``flow/eco/antennas.tcl``) and fills the rows.

Both trials ran on closing-2's ``6_1_fill.odb`` (round 3, commit ``1c8ca9c``) in a scratch build at 12 threads,
beside a 12-thread build. The first ends at 0 rule a exceptions and passes every sign-off check but routing,
which reads the held nets' front via copies as 606 cut shorts. The second takes the copies off and passes
routing.

Passes
------

.. code-block:: text

   [INFO FLW-1018] 606 trunk nets unrouted
   [INFO DRT-0199]   Number of violations = 3052.
   [INFO DRT-0199]   Number of violations = 437.
   [INFO FLW-1019] trunk pass took 326 s
   [INFO FLW-1020] 199 signal nets of the trunk pass's markers unrouted
   [INFO DRT-0199]   Number of violations = 960.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-1021] signal pass took 258 s
   11 exception runs on 10 nets, 23 markers of their own
   [INFO FLW-1011] 10 trunk nets to route again, 44 regions
   [INFO FLW-1012] held: 596 trunk nets, 7884 signal nets (0 without a via to hold by), in 9 s
   [INFO DRT-0199]   Number of violations = 121.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-1013] trunk pass took 244 s
   PASS rule a: 0 exceptions on 606 trunk nets, 0 unrouted

The first pass left 437 markers (352 shorts, 84 metal spacing, 1 cut spacing). Their signal nets went again on
Metal2 to Metal5 and 11 runs on 10 nets stayed beyond pin access, which the third pass cleared. The signal pass
was not needed. The third pass's check found one signal net over the antenna ratio,
``g_lane[0].u_lane/net32458`` (Metal4, cumulative 653.8 against 200), which one diode repaired.

Front via copies
----------------

A held net keeps a second copy of its first via in front of its wire (``wires.tcl``). The first trial left one on
each of the 606 trunk nets, and two on the 7,884 signal nets held in the third pass. The finishing session's
first antenna route counted them as 7,909 violations and rerouted the signal nets, but the trunk nets' copies are
``FIXED`` and stayed. Sign-off's routing check then failed on exactly 606 markers:

.. code-block:: text

   FAIL  routing      5 of 9 items passed
         fail rules/Cut_Short/Via1: 383 ... clknet_0_apb_clk at 2213.760 909.300 um ...
         fail rules/Cut_Short/Via2: 1 ... clk at 20.160 0.840 um
         fail rules/Cut_Short/Via3: 1 ... apb_clk at 2729.280 908.460 um
         fail rules/Cut_Short/Via4: 221 ... clknet_0_clock_tap_band0_2_net_036465 at 1626.720 323.400 um ...
   SIGNOFF FAIL tarboro_cfp (not signed off): 29 passed; failed: routing

``flow/eco/trunk/strip.py`` now writes each held wire again without its copies. The signal nets lose theirs
after the third pass (15,768 copies on 7,884 nets) and the trunk nets after the antenna repair (606 on 606). The
Python binding cannot return a patch's offsets from the wire decoder, so the script reads them from the wire's
own data, and it compares every rewritten wire with the original less its copies. In the second trial the
finishing session's first route started at 25 violations instead of 7,909.

Figures
-------

.. table:: closing-2's round 3 against the trunk passes (sign-off at the worst corner)

   ==================================  ==================  ==================  ==================
   Figure                              closing-2           first trial         second trial
   ==================================  ==================  ==================  ==================
   rule a exceptions                   524                 0                   0
   rules b and c                       0, 0                0, 0                0, 0
   sign-off routing check              pass                606 cut shorts      pass
   setup slack, func slow (ns)         +0.116              +0.112              +0.115
   hold slack, func fast (ns)          +0.069              +0.067              +0.067
   clock skew, sign-off (ns)           0.540               0.551               not run
   clock skew, own check, slow (ns)    0.540               not run             0.545
   clock insertion, own, slow (ns)     2.812               not run             2.810
   antenna nets                        0                   0                   0
   sign-off verdict                    PASS                FAIL (routing)      routing, antenna,
                                                                               slack only
   ==================================  ==================  ==================  ==================

The passes took 828 s, the finishing session about 12 minutes, and the final report and GDS about 5 minutes.
The ECO's own extraction comes before the passes, so the trunk stage now runs the kit's extraction again on the
final database, where the own checks and the views read it. In the second trial that session reported
+0.115 ns of setup at the slow corner and +0.067 ns of hold at the fast one, with no slew or capacitance
violation, and the own clock check passed at all three corners (skew 0.545, 0.415 and 0.354 ns).

Unchecked
---------

- The second trial ran sign-off's routing, antenna and slack checks, the compliance report (rules a, b and c
  pass) and the own clock check only. DRC, LVS, IR and power ran on the first trial (all pass), whose wires
  differ only by the copies and the signal nets that its antenna route moved.
- ``strip.py`` compares each rewritten wire with its original, but that comparison was not seen to fail on a
  bad input.
- The trunk nets are routed again after the ECO's last timing repair, so nothing repairs what the new wires
  cost. On closing-2 it was 4 ps of setup and 2 ps of hold.
- The margins of the held regions (2, 5 and 30 um) come from rulea-3 and were not compared with others.
