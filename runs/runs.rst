Runs
====

Every run of the flow or of ``signoff`` that decided something. Slacks are at the slow corner in mode ``func`` unless stated. Hold is the worst hold slack after repair, overflow the global router's, DRC the detailed router's count.

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 10 10 8 8 8 16

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
   * - place-1
     - first full RTL
     - detailed placement
     - -10.610
     - -3008
     - n/a
     - n/a
     - n/a
     - 82,261 cells
   * - place-2
     - estimator and perfusion reworked
     - detailed placement
     - -5.312
     - -2168
     - n/a
     - n/a
     - n/a
     - 83,311 cells
   * - place-3
     - before the divider and accumulator stages were split
     - detailed placement
     - -5.859
     - -3593
     - n/a
     - n/a
     - n/a
     - 83,437 cells, core 2676.00 x 1674.54 um
   * - place-4
     - as committed with this table
     - detailed placement
     - +0.038
     - 0.000
     - n/a
     - n/a
     - n/a
     - 86,012 cells, core 2709.60 x 1697.22 um
   * - bench-1
     - before the tree rewrite
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 10 of 10 runs pass, 60.002 Msamples/s per lane
   * - mutants-1
     - as committed with this table
     - RTL bench and mutants
     - 
     - 
     - 
     - 
     - 
     - bars pass, 8 survivors

   * - mutants-2
     - RTL frozen
     - RTL bench, mutants, coverage
     - 
     - 
     - 
     - 
     - 
     - 12 of 12 runs pass, bars pass, 6 survivors, lines 99.6%, branches 98.9%
   * - grt-1
     - RTL frozen
     - global route, stopped
     - -0.057
     - -0.1
     - +0.051
     - 3,439 (side run)
     - n/a
     - stock tree, insertion 3.77 ns, skew 0.88 ns
   * - place-5
     - RTL frozen
     - detailed placement
     - -0.062
     - -0.269
     - n/a
     - n/a
     - n/a
     - 100-um middle channel
   * - cts-2
     - RTL frozen
     - clock tree, stock and trunk
     - +0.003
     - 0.0
     - +0.050
     - about 130 (trunk, stopped)
     - n/a
     - trunk: insertion 3.26 ns, skew 0.48 ns, 720 hold buffers
   * - route-1
     - RTL frozen
     - final database and GDS
     - -2.904
     - -26.26
     - -0.188
     - 153
     - 0
     - 5 antenna nets, skew 0.609 ns, insertion 3.152 ns
   * - signoff-1
     - RTL frozen
     - whole sign-off run on route-1, DRC unfinished
     - -2.904
     - -26.26
     - -0.188
     - n/a
     - n/a
     - IR 0.17% VDD, 0.19% VSS; LVS, gatesim, equiv, routing pass
   * - eco-1
     - RTL frozen
     - ECO round 2, router crashed
     - -0.769
     - -3.03
     - -0.064
     - n/a
     - 0
     - round-1 database, kit extraction; 18 clock pads removed, 25 fanout splits
   * - eco-2
     - RTL frozen
     - ECO rounds 2 to 4, fill, GDS
     - +0.050
     - 0.000
     - +0.038
     - n/a
     - 0
     - kit extraction; 1 slew, 1 capacitance and 1 antenna net left
   * - signoff-2
     - RTL frozen
     - whole sign-off run on eco-2
     - +0.050
     - 0.000
     - +0.038
     - n/a
     - 16,450 min. areas
     - FAIL: routing (patches dropped), antenna 1, electrical 3 pins, DRC 5 spacings; IR 0.14% VDD, 0.16% VSS
   * - eco-3
     - RTL frozen
     - rebuild on a new machine, ECO rounds 1 to 3, fill, GDS
     - +0.120
     - 0.000
     - +0.043
     - 153 (base)
     - 0
     - kit extraction; 0 slew, 0 capacitance, 0 antenna nets; 70 rebuffer cells in chains removed
   * - grid-1
     - RTL frozen
     - trial grid, straps at 25.2 um, flow's final database
     - -3.31 (flow)
     - n/a
     - n/a
     - 730
     - 0
     - Metal1 current 1.19 times the limit, against 1.90 at 75.6 um
   * - signoff-3
     - RTL frozen
     - whole sign-off run on eco-3, twice
     - +0.120
     - 0.000
     - +0.043
     - n/a
     - 0
     - SIGNOFF PASS once the four rows that no longer cover a failure were removed; IR 0.14% VDD, 0.16% VSS
   * - bench-2
     - ARM line check and three-lane pixel memories fixed
     - RTL bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12 of 12 runs pass with the ARM test (5 misses before the fix); three-lane runs pass; four-lane perfusion unit proven equal
   * - mutants-3
     - as bench-2
     - RTL mutants and coverage, internal checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 27 of 30 and 17 of 20; 30, 90 and 108 caught by the internal checks outside sign-off; lines 99.6%, branches 98.9%
   * - corr-1
     - frozen
     - placement, CTS and global route at 4 threads, RC fitted to sign-off's extraction, repair on the global routes
     - -0.421 (global route)
     - -4.060
     - +0.126
     - 148 (first pass)
     - n/a
     - 46-buffer chain traced to rebuffering on a ripple carry; the move taken out of setup repair
   * - floorplan-2
     - frozen
     - global route with an estimator fence
     - n/a
     - n/a
     - n/a
     - 4,927
     - n/a
     - fence not kept; 153 on route-1's floorplan
   * - clock-3
     - frozen
     - CTS and global route with the new trunk hanging
     - +0.001 (after the tree)
     - n/a
     - 788 hold buffers
     - 159
     - n/a
     - slow insertion 2.495 ns and skew 0.468 ns at Metal4 and Metal5 RC after the tree, against 2.868 and 0.702
   * - rulea-1
     - frozen
     - trunk nets routed again alone on eco-3's database
     - n/a
     - n/a
     - n/a
     - n/a
     - 318 left after 3 iterations
     - rule a 0 of 2,741 lower-layer runs beyond pin access (520 before); not in the flow
   * - rulea-2
     - frozen
     - trunk route's violations read; the markers' signal nets routed again on Metal2-Metal5
     - n/a
     - n/a
     - n/a
     - n/a
     - 318 (trunk alone), then 0 (signal nets again, trunk as routed)
     - rule a 9 exceptions (trunk nets of the trunk-only markers), b and c 0, antennas 0; no step in the ECO
   * - rulea-3
     - frozen
     - the 9 trunk nets of rulea-2's exceptions routed again on Metal4-Metal5, signal nets around them held
     - n/a
     - n/a
     - n/a
     - n/a
     - 75, 2, 0
     - rule a 0 of 2,741 runs beyond pin access, b and c 0, antennas 0; a trial on eco-3's database, not in the flow
   * - cdens-1, cdens-2
     - frozen
     - current density on eco-3 at the workload
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - rails 0.23 of the limit; Via1 to Via4 1.34 and 1.49 per square micron of cut with four cuts; nine cuts in the grid
   * - views-1
     - frozen
     - hand-off views of eco-3
     - +0.120 (views read back)
     - n/a
     - +0.057
     - n/a
     - n/a
     - 1023 of 1023 reserved tracks free in the abstract
   * - closing-1
     - bench-2's fixes
     - clean clone of 7f9f712 to GDS, ECO round 2 at a04067a, whole sign-off
     - +0.129
     - 0.000
     - +0.002
     - 128 (first pass)
     - 0
     - SIGNOFF FAIL: antenna 1 net, record (excepted endpoints); IR and LVS pass; own: skew 0.655 ns slow, rule a 526
   * - closing-2
     - bench-2's fixes
     - clean clone of 4c97939 to GDS with two ECO rounds, ECO round 3 at 1c8ca9c, whole sign-off with --record, then again
     - +0.116
     - 0.000
     - +0.069
     - 128 (first pass)
     - 0
     - SIGNOFF PASS (30 passed); own: skew 0.540 ns slow, current density pass, rule a 524

   * - trunk-1
     - bench-2's fixes
     - the trunk passes (``flow/eco/trunk``) on closing-2's round-3 database, twice; sign-off whole, then routing, antenna and slack
     - +0.115
     - 0.000
     - +0.067
     - n/a
     - 0
     - first SIGNOFF FAIL on 606 via copies (routing); second routing pass; rule a 0

   * - stagger-1
     - bench-2's fixes
     - global route only, on closing-2's clock-tree database with staggered rail stacks (control: the same database as built)
     - n/a
     - n/a
     - n/a
     - 0 (control 128)
     - n/a
     - grid change only, cuts estimated

   * - stagger-2
     - bench-2's fixes
     - synthesis to global routing with staggered rail stacks, 3 threads, scratch clone
     - -0.46 (flow's estimate)
     - -6.91
     - n/a
     - 0
     - n/a
     - 6,396 stacks, no rail without one

   * - closing-3
     - bench-2's fixes
     - clean clone of bd71f73 to the ECO's last round, trunk stage at 26c1f07 on the same build, whole sign-off, then --record
     - +0.050
     - 0.000
     - +0.089
     - 128 (first pass)
     - 0
     - all checks pass but record (excepted endpoints 17,294 against 17,288), renewed by --record (SIGNOFF PASS), --release PASS (30 checks); own: all pass, rule a 0, skew 0.512 ns slow

   * - release-1.0-rc1 (first build)
     - bench-2's fixes
     - clean clone of 63e7c5e (staggered stacks), stopped in the final report on unconnected VDD strap pieces at the east edge
     - -0.46 (flow's estimate)
     - -6.91
     - n/a
     - 0
     - 0
     - PSM-0069; fixed at 1535260 (review row G7)

   * - release-1.0-rc1
     - bench-2's fixes
     - clean clone of 1535260, make signoff at 12 threads end to end, then --record and --release
     - +0.063
     - 0.000
     - +0.065
     - 0 (first pass)
     - 0
     - all checks pass but record (wire length, excepted endpoints), renewed by --record (SIGNOFF PASS); own: all pass but current density, which could not complete its measurement (Via1 0.749); passes with 1a2ee64's script

   * - release-1.0
     - bench-2's fixes
     - clean clone of 1a2ee64, make signoff at 12 threads end to end (exit 0), --release beside it; every stage's database equal to rc1's
     - +0.063
     - 0.000
     - +0.065
     - 0 (first pass)
     - 0
     - SIGNOFF PASS (30 checks), record included; --release SIGNOFF PASS; own: all pass, current density 0.749 (Via1 VDD), rules a, b, c 0

   * - power-1
     - release 1.1's gates (8044fa9)
     - place at 6 threads, tree and route at 12 with a8b271d's flow; sign-off's power check ahead of the ECO
     - -0.64 (flow's estimate at global route)
     - -10.08
     - n/a
     - 0 (after 15 iterations)
     - 0
     - power 62.67 mW (release-1.0 at the same point 128.17); 66,946 decaps; tree skew 0.452 ns slow at Metal4 and Metal5 RC

   * - release-1.1 build 1
     - release 1.1 (c5a9d72)
     - clean clone, make signoff at 12 threads, stopped in ECO round 1: every stage's database equal to power-1's
     - -0.389 (ECO round 1, routed)
     - -6.881
     - -0.058
     - 0
     - 0
     - power-1's round 3 routed database extracted again: -0.112 ns, under the 0.02 ns trunk margin (FLW-1037)

   * - eco-4
     - release 1.1 (c5a9d72)
     - ECO at 12 threads on the release build's 6_final.odb, tap pads kept off short launches; a fourth round on top
     - -0.006 (after round 3), -1.380 (after round 4)
     - -0.006, -2.666
     - +0.061 fast
     - 0
     - 0
     - FLW-1037 in both; round 4's two misses behind a chain of 48 rebuffers; trunk passes on round 3: clock skew 0.802 ns, insertion 3.326 ns slow (fail); sign-off trial FAIL (slack -0.008, clock slew 151 ps typ, record), power 63.99 mW, DRC and LVS pass; own: rule b 83 decap exceptions, current density not measurable
   * - tree-1
     - release 1.1 (c5a9d72)
     - tree to sign-off at 12 threads from release build 1's placement: a level below tree-builder roots over eight loads, buf_4 wide leaves, no buffer move in the last ECO round, decaps kept off padded cells
     - +0.010 (after the ECO), -0.010 (sign-off)
     - -0.010
     - +0.085 fast
     - 0
     - 1 short
     - FLW-1037; trunk passes by hand: clock insertion 3.167 ns, skew 0.636 ns slow (fail); sign-off FAIL (slack -0.010, one Metal4 clock short in routing and LVS, record), power 63.81 mW, clocks pass; own: rules a, b, c at 0
   * - release-1.1 build 2
     - release 1.1 (1f72e9c)
     - clean make signoff at 12 threads; stopped in ECO round 2 (GRT-0267), rounds 2 and 3 again with 741c5d4's ECO: branches through channels, pads bounded at 2.9 ns, no unbuffer move
     - -0.077 (after the ECO)
     - -0.172
     - +0.086 fast
     - 0
     - 0
     - FLW-1037 on lane 1's add (a ripple carry of 49 cells from Yosys's generic mapping); clock on the ECO's database 2.922 ns insertion, 0.448 ns skew slow (pass); trunk passes, sign-off and own checks not run
   * - release-1.1 build 3
     - release 1.1 (eebd213): mends F1 to F3, prefix adders
     - clean make signoff at 12 threads, no open items; stopped after the ECO (FLW-1037)
     - -0.267 (after the ECO)
     - -0.488
     - +0.055 fast
     - 0
     - 0
     - the lanes' adds pass; the miss is pixel memory 1's read data register, placed up to 1,000 um from the memory (2 endpoints); sign-off's checks on the ECO's database: power 80.42 mW over the stream window, clocks pass (2.789 ns, 0.486 ns), IR could not run
   * - release-1.1 build 4
     - release 1.1 (c4fae0d, route from c766388, ECO finish from bdf4201): mends F1 to F5, capture flops at the pixel memories
     - clean make signoff at 12 threads, no open items; restarted after GRT-0116 with 30 congestion iterations; trunk passes again by make eco-trunk; first sign-off failed electrical and clocks, mended by make eco-finish; SIGNOFF PASS
     - +0.064 (sign-off)
     - 0.000
     - +0.019 fast
     - 0
     - 0
     - cell area 1.482 mm2; release 1.1's layout; power 81.18 mW over the stream window (goal 90), IR 0.089%, current density 0.401 of the limit; own checks and views pass; --release fails on mutants (locked bench 25 of 30)

Records: ``synth-1.rst`` (cell count and lane count), ``place-1.rst`` (carry map and first placed timing), ``place-3.rst`` (placed trial with scan and grid), ``place-4.rst`` (timing-driven placement and shorter stages), ``bench-1.rst`` (bench speed), ``mutants-1.rst`` (survivors), ``mutants-2.rst`` (survivors answered, coverage), ``grt-1.rst`` (stock tree, memory-row overflow), ``cts-2.rst`` (the trunk), ``route-1.rst`` (routing of the trunk tree), ``signoff-1.rst`` (whole sign-off run on route-1), ``eco-1.rst`` (the ECO stage), ``eco-2.rst`` (ECO rounds a session each), ``signoff-2.rst`` (whole sign-off run on the ECO's database, own checks), ``eco-3.rst`` (rebuild and three ECO rounds), ``grid-1.rst`` (denser straps for the rail current), ``signoff-3.rst`` (whole sign-off run on eco-3, own checks), ``bench-2.rst`` (ARM against a line error, three lanes, internal checks), ``mutants-3.rst`` (internal checks against the power-only survivors), ``corr-1.rst`` (RC fit and repair on the global routes), ``floorplan-2.rst`` (estimator fence, Metal5 budget), ``clock-3.rst`` (insertion by part, trunk hanging), ``rulea-1.rst`` (trunk routing on Metal4 and Metal5), ``rulea-2.rst`` (the trunk route's violations, signal nets routed again), ``rulea-3.rst`` (the exceptions' trunk nets routed again, signal nets held), ``cdens-1.rst`` and ``cdens-2.rst`` (current density at the workload, via limits per cut area), ``views-1.rst`` (hand-off views), ``closing-1.rst`` (the closing run), ``closing-2.rst`` (the closing run with a third ECO round), ``trunk-1.rst`` (the trunk passes as a stage), ``stagger-1.rst`` (staggered rail stacks at global routing), ``stagger-2.rst`` (the flow with staggered stacks to global routing), ``closing-3.rst`` (the closing run with the trunk passes), ``release-1.0-rc1.rst`` (the first release build from a clean checkout, staggered rail stacks), ``release-1.0.rst`` (the release run), ``power-1.rst`` (release 1.1's clock gating, tree sizing and decaps, judged at detailed routing), ``eco-4.rst`` (release 1.1's first build stopped, clock pads kept off short launches, a fourth ECO round), ``tree-1.rst`` (one buffer on each gate, wide leaves, decaps kept off padded cells), ``release-1.1-build2.rst`` (branches through channels, the global router's fault after a buffer removal, the ripple carry of the lanes' add), ``release-1.1-build3.rst`` (function mends and prefix adders, the pixel memory's read data register, power over the stream window), ``release-1.1-build4.rst`` (capture flops at the pixel memories, 30 congestion iterations, the ECO closed, tied drivers and APB clock leaves mended, release 1.1 signed off).
