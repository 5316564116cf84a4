Design review
=============

The plan was reviewed before design work against the requirements, and a second review of the plan followed. A third review, of the bands, the estimator fence, the Metal5 budget, the clock budget and the power grid, was given only the requirements and the plan (rows T1 to T10). A fourth, of the staggered rail stacks that replaced the stacks at every rail, was given the same (rows G1 to G6); row G7 was found by the first build with them. Each row gives the failing case that was shown, its severity, the fix now in the design, and the test or run that covers it. The outcome column names the run that last exercised the row. The bench rows were last run in mutants-2, on the frozen RTL.

Release 1.1 lowers the block's power by gating registers that hold and by sizing the clock tree by level. Its plan (``plan.rst``, Power) was reviewed by one reviewer who had no part in it and got the requirements, the plan and release 1.0's RTL, flow and power report. Rows P1 to P7 are that review's findings. Rows P8 to P11 are faults of release 1.0 that its own review of the layout found, and they are fixed in the same release. Rows P12 to P15 are faults that release 1.1's first trial through the ECO and sign-off showed (``runs/eco-4.rst``), rows P16 to P18 those of the second (``runs/tree-1.rst``), and row P19 that of release-1.1 build 2 (``runs/release-1.1-build2.rst``). Row P20 is the cause of build 2's setup miss and row P21 that of build 3. Rows P22 and P23 are the two misses of build 4's first sign-off. Rows F1 to F3 are function faults of release 1.1's RTL that simulation at the rated clocks showed with legal input, and rows F4 and F5 are faults of their mends that the same simulation showed. All five are mended together in one layout.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 8 30 28 18 11

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Outcome
   * - R1
     - high
     - A core reset in pulse 2 leaves the sequencer waiting for a positive depth-0 word, so every later ensemble straddles two lines.
     - ``bf_first`` marks the first pulse, and an ensemble starts only on it.
     - bench ``+case=stream_errors``, ``+test=resets``
     - pass (mutants-2, 12 of 12 runs)
   * - R2
     - high
     - Holding ``res_ready`` low for 30 cycles fills the FIFO and drops words already inside the estimator.
     - One registered stall from the FIFO's almost-full level freezes the estimator and perfusion together, with spare FIFO entries.
     - bench ``+case=stalls``
     - pass (mutants-2, 12 of 12 runs)
   * - R3
     - high
     - A fixed-scale sums word rounds R1 of a -57 dBFS residual to zero.
     - Block floating point with one exponent set by R0.
     - bench ``+case=weak``, ``model/test_model.py``
     - pass (mutants-2, 12 of 12 runs)
   * - R4
     - high
     - A reset of one domain alone replays ARM or CLEAR.
     - Sequence bits with a baseline after each side's own reset, snapshot registers loaded only at a handshake start.
     - bench ``+test=resets``
     - pass (mutants-2, 12 of 12 runs)
   * - R5
     - high
     - Three rails in four cannot reach the grid through a straight stack past the reserved Metal5 tracks.
     - Rail stacks jog on Metal4 to the middle of a free track group.
     - flow ``grid`` and ``ir`` checks, compliance report
     - ``grid`` and ``ir`` pass on the routed block, 0.17% drop on VDD and 0.19% on VSS (signoff-1)
   * - R6
     - high
     - With both pixel memories in one column its bands need 140% density.
     - One pixel memory per column, bands sized from their own cells at no more than about 65%.
     - floorplan band densities, ``make check-floorplan``
     - lane bands 0.64 to 0.65 at the floorplan, 0.67 to 0.68 placed, estimator and perfusion spill into the western strip as planned (place-5)
   * - R7
     - medium
     - A length change reaches the previous ensemble's sweep, and a decimation change while armed remaps pixels.
     - Each ensemble's P travels with its sweep, perfusion settings latch at ARM.
     - bench ``+case=config_change``
     - pass (mutants-2, 12 of 12 runs)
   * - R8
     - medium
     - A missing depth leaves stale sums, and a short last pulse never starts the sweep.
     - An ensemble also ends at the first word of a new pulse, and the bad mark travels into every result word.
     - bench ``+case=stream_errors``
     - pass (mutants-2, 12 of 12 runs)
   * - R9
     - medium
     - A sink taking one word in two loses depths 194 to 255 of every ensemble.
     - The interface states the sink's minimum acceptance.
     - bench ``+case=stalls``
     - pass (mutants-2, 12 of 12 runs)
   * - R10
     - medium
     - U of a full-power pixel wraps at frame 16 of 64 and shows a false slope.
     - 29-bit S0 and 35-bit U, pixel power rounded to 23 bits.
     - bench ``+case=perfusion_flat``
     - pass (mutants-2, 12 of 12 runs)
   * - R11
     - medium
     - SRAM pins 0.5 ns early and unbalanced western sinks break the skew limit.
     - Skew over every sink within 0.6 ns, SRAMs at most 0.3 ns early, a delayed western branch.
     - ``scripts/clock_skew.tcl`` at the three corners
     - insertion 2.951 ns and skew 0.421 ns slow, 1.990 ns and 0.291 ns typical, 1.441 ns and 0.236 ns fast, SRAM pins -0.124 to +0.077 ns from the register mean, pass (signoff-3, routed, kit extraction at sign-off's RC corners, nominal at the typical one)
   * - R12
     - medium
     - A 1.06-um Metal5 strap breaks the reserved-track spacing, and the platform's Metal5 track pitch is 0.48 um.
     - Straps of 1.00 um at most, the block's own 0.42-um Metal5 grid.
     - compliance report, ``routing`` check
     - no shape on a reserved Metal5 track (rule c, signoff-3); sign-off's routing check and the main DRC deck pass (signoff-3)
   * - R13
     - medium
     - A stage after the memory read makes the read-to-write distance even.
     - The spare cycle goes only ahead of the read.
     - lane assertions in every bench run, placed timing
     - assertions hold (mutants-2); sign-off setup +0.120 ns over the whole block after the ECO (signoff-3)
   * - R14
     - medium
     - Eight Booth units per lane could push the block to 44,000 cells.
     - The previous residual's squares reuse the idle multipliers.
     - cell count by unit, ``signoff`` check ``size``
     - confirmed, 14,130 cells a lane, 85,936 logic cells within the 93,000 that ``size`` allows (place-5)
   * - R15
     - low
     - In-phase amplitudes 1, 2, 2, 1 give a decorrelation of -0.067.
     - The decorrelation field is signed.
     - bench ``+case=weak``
     - pass (mutants-2, 12 of 12 runs)
   * - S1
     - high
     - A lost first pulse or an arm in mid-frame shifts every later line's pixels silently.
     - ``bf_line`` gives each ensemble its line, pixels are addressed by it, acquisition starts at line 0, a missing line sets LINE_ERROR.
     - bench ``+case=perfusion_lines``
     - pass (mutants-2, 12 of 12 runs)
   * - S2
     - high
     - An APB reset alone sends sequence bits of 0 after an odd number of arms, and the core arms again.
     - The APB side takes the core's accepted bits from the status snapshot before it sends any command, with ``apb_pready`` low.
     - bench ``+test=resets``
     - pass (mutants-2, 12 of 12 runs)
   * - S3
     - medium
     - The clock-layer rule covers only the trunk, so over 100 nets above the leaf buffers could route on Metal2 and Metal3 unmeasured.
     - The layer range goes on every clock net that drives a clock buffer or gate, ``apb_clk`` and gated clocks included, and the same set is measured.
     - compliance report
     - 117 runs below Metal4 beyond 5 um of a pin on the 594 nets of the set (route-1, open)
   * - S4
     - high
     - The estimator's clock gate stops the sweep control during a stall, so the pulse-3 cut-off and a sweep start are missed.
     - Sweep control runs on the free clock, only the arithmetic stops.
     - bench ``+case=stalls``
     - pass (mutants-2, 12 of 12 runs)
   * - S5
     - medium
     - An ensemble cut off before pulse 3 requests a sweep while the previous one is still being read.
     - Such an ensemble starts no sweep, emits nothing and is counted.
     - bench ``+case=stream_errors``
     - pass (mutants-2, 12 of 12 runs)
   * - S6
     - medium
     - P read as ``ENSEMBLE_LENGTH`` gives a static target a decorrelation of 0.143.
     - P is the number of pulse pairs, ``ENSEMBLE_LENGTH`` / 2.
     - bench ``+case=weak``
     - pass (mutants-2, 12 of 12 runs)
   * - T1
     - high
     - A straight Metal5 wire across a TopMetal1 strap pair finds 15 free tracks in 36, and route-1's busiest column in each band needs more (south 372 against 339, middle 344 against 294, north 376 against 345).
     - Each strap's stacks land on alternate rails of its net, staggered between neighbouring pairs, so a pair blocks 6 tracks in 36 rather than 12. Each stack feeds twice the rail, so its rows have 18 cuts rather than 9 (``flow/power/rail_stacks.tcl``).
     - global-route overflow per layer
     - pass (release-1.0: 0 on the first pass; closing-2 and closing-3: 128 tracks, 105 on Metal5)
   * - T2
     - high
     - The floorplan relies on two fences that the flow cannot build; with the estimator fenced alone global routing ended 4,927 tracks over capacity.
     - Open. A hardened estimator partition, or placement blockages in place of regions for the middle-band units, is the next attempt.
     - floorplan-2
     - failed, fence not kept
   * - T3
     - high
     - eco-3's tap padding took 0.624 ns against its budget and the trunk 1.074 ns against 0.9, leaving 49 ps of insertion margin.
     - Taps are padded to arrivals predicted at Metal4 and Metal5 RC, and each group hangs where its path from the pin is shortest (``flow/cts/trunk.tcl``).
     - ``scripts/clock_skew.tcl`` at three corners on the routed block
     - insertion 2.847 ns slow, skew 0.655 ns slow against 0.6 (closing-1, open)
   * - T4
     - medium
     - With the estimator moved west, 43% of the flops sit near the clock pin and would need 5 to 8 pad stages.
     - Open while the fence is not built; the estimator still places in the middle band.
     - clock-3
     - not exercised
   * - T5
     - medium
     - The plan gave no current per rail stack or cut count against the LEF limits.
     - The power grid section derives nine cuts per rail stack from eco-3's worst stack current at 0.4 mA per square micron of cut.
     - ``scripts/current_density.py``
     - 0.751 with nine cuts at the workload (closing-1), 1.49 with four (cdens-2)
   * - T6
     - medium
     - The perfusion unit would span x = 1010 to 1862 in its fence, so pixel memory 1 faces the result port, up to 817 um from the unit's logic.
     - Open with T2. The read path is timed by sign-off on every build.
     - sign-off ``timing``
     - met on eco-3 (signoff-3)
   * - T7
     - medium
     - The lane bands' padded density is not shown and may reach 0.73 against the 65% aim.
     - Open. The placement density per band is recorded with each trial.
     - floorplan-2
     - 0.42 to 0.51 as placed in route-1's bands
   * - T8
     - low
     - The free track counts across a strap pair are off by up to 3 tracks for the pattern's period.
     - The Metal5 table counts each band's tracks one by one on eco-3's placed grid. The north lane band has 830 tracks, 623 free and 347 across a pair (829, 622 and 346 before), so its aim is 345 routes. The other bands' counts held.
     - track count on eco-3's floorplan database
     - closed, text corrected
   * - T9
     - low
     - The fence edges and some band sizes in the text do not match their derivations.
     - The fence table gives each sum before rounding (990.40, 482.50, 1231.44, 803.05), and the text says that three edges are rounded inward and the width outward. The middle bands hold 455,147 um2 and each column about 990 um of bands. The section names eco-3's floorplan as the source of its edges.
     - arithmetic against eco-3's macro placement
     - closed, text corrected
   * - T10
     - low
     - A line shorter than five depths would read a depth before its write lands.
     - No fault: every pulse has 256 depths, and a short pulse marks the ensemble bad.
     - bench ``+case=stream_errors``
     - pass (bench-2)
   * - G1
     - high
     - Where a rail's last strap has the other parity, its last stack feeds up to 228 um (x = 855.3 and 859.7 on rails ending at 1008 um, 2594.1 and 2598.5 at the east edge). At the worst stack's density that is 1.10 to 1.13 of the 18-cut limit.
     - None in the grid. The worst stack's density is the estimator's, and these stacks lie away from it. From closing-3's cell powers at the default activity they carry at most 0.080 mA, a tenth of that activity's worst stack.
     - ``make current-density``, every stack at the workload
     - pass (release-1.0: the worst stack is 0.749 of the limit, interior, VDD at x = 1540.08, so the rail-end stacks are below it)
   * - G2
     - low
     - The bottom rail's stacks round their jog downwards and land 0.84 um below the core, so their TopVia1 reaches the strap only through its own TopMetal1 enclosure.
     - None. The grid's connectivity is checked for both nets as soon as it is drawn (``flow/power/post_grid.tcl``).
     - ``check_power_grid`` at the floorplan and in the final report, sign-off's IR check
     - pass (release-1.0: both nets connected at the floorplan and in the final report)
   * - G3
     - medium
     - Two neighbouring strap pairs together block the same Metal5 groups as the stacks at every rail, so a wire straight across both still finds 15 tracks in 36.
     - The plan's Metal5 budget says so. A long run changes track between pairs, which global routing allows.
     - global-route overflow, detailed-route violations
     - pass (release-1.0: 0 global-route overflow on every layer, 0 detailed-route violations)
   * - G4
     - medium
     - With the estimator fence the middle band's Metal5 peak (498) stays above its free tracks across one staggered pair (408).
     - None. The flow builds no fence (T2), and the plan keeps the fenced figures as an aim.
     - global route of a fenced floorplan, not run
     - open, no fence
   * - G5
     - low
     - The 8.55-um Metal4 bars widen each pair's Metal4 blockage from 19 to 28 tracks, and the 100-um channel's pair feeds every rail.
     - None while global routing stays within capacity on Metal2 and Metal4.
     - global-route overflow per layer
     - pass (release-1.0: 0 global-route overflow on every layer, 0 detailed-route violations)
   * - G6
     - low
     - In one row in four both rails of a pair carry a stack, overlapping by 4.05 um, so a cell there cannot leave on Metal2 across either rail.
     - None while pin access holds.
     - detailed-route violations
     - pass (release-1.0: 0 detailed-route violations)
   * - G7
     - high
     - The east edge's TopMetal1 straps are cut into five pieces by the macros. With stacks at every rail the rails tied them to the rest of the grid. Staggered, the south and north VDD pieces and their 16 short rails were left unconnected (PSM-0069 in the final report of release-1.0-rc1's first build, from ``63e7c5e``).
     - Every rail that reaches a strap piece takes a stack there whatever its parity (10 stacks), and the connectivity check runs right after the grid is drawn; on the first build's floorplan it fails for both nets.
     - ``check_power_grid`` at the floorplan and in the final report
     - pass (release-1.0: both nets connected at the floorplan and in the final report)
   * - P1
     - serious
     - ``trunk.tcl`` names a group two levels above its clock gate, so sixteen FIFO entry gates or a lane's stage gates share one name. Every group is built on the last one's sinks, the last entry sits behind sixteen chains far past 3.0 ns, and the others drive 64 flops straight from the gate against a fanout limit of 8.
     - Groups are named by their gate's ``cfp_clock_gate`` instance, and the tree builder works below each gate.
     - ``make clock-skew`` after the tree and on the routed block, sign-off's fanout check
     - tree built (power-1: 26 groups, 0.452 ns skew at Metal4 and Metal5 RC); routed skew open
   * - P2
     - serious
     - The trunk script counts 0.10 ns a pad and the ECO inserts and removes pads on the same figure. A delay cell of about 0.58 ns in place of a ``buf_16`` pad turns lane 0's eight pads into 4.6 ns.
     - Pads stay near 0.1 ns, or the stage delay, pad cell and removal guard follow from the chosen cell.
     - ``make clock-skew`` at every corner
     - pass at the tree (power-1: 0.100 to 0.102 ns a ``buf_2`` pad); routed figure open
   * - P3
     - serious
     - A gate stuck open in front of registers that keep their own load enable changes nothing that the locked bench sees. Release 1.0's power-only mutants 90 and 108 already survive, and the bars leave one spare in the 30 and three in the 20.
     - Registers behind a new gate load on every open edge, with no second enable. The plan counts the enables that stay power-only against the spares.
     - sign-off's ``mutants`` check on the changed RTL
     - pass (26 of 30 at a bar of 26, 18 of 20 at a bar of 14); no spare left
   * - P4
     - minor
     - Decaps are CORE SPACER cells, so ``remove_fillers`` in the ECO and the trunk passes deletes them, and the refill uses only the fill cells.
     - Decaps are placed locked, clear of the padded cells' side sites.
     - count of decaps in the final database
     - trial on release-1.0's routed database: 62,943 decaps kept through ``remove_fillers``; the final database's count is open
   * - P5
     - minor
     - Sign-off's power check extracts parasitics and stops on a database without routes.
     - Each lever is judged on the detail-routed database before the ECO, and an own estimate is marked as one.
     - power-1 record
     - pass (power-1: 62.67 mW routed, against 128.17 mW for release-1.0 at the same point)
   * - P6
     - minor
     - The SRAMs enable only on an access, and their idle clock energy is at most about 37 uW a macro.
     - None. The lever is dropped.
     - none needed
     - closed, no change
   * - P7
     - minor
     - The estimator gate check fails whenever the gate is closed with the result port empty, which becomes its normal state between sweeps, and the stream tracker expects exactly the lanes' gates plus two.
     - Both checks are rewritten for the new gates, each with a planted mutant that it must catch.
     - ``make internal-checks``, ``make internal-checks-bad``
     - pass (15 runs; every planted mutant fails with its own rule's message)
   * - P8
     - minor
     - Global routing runs with ``-allow_congestion`` under a comment about a few hundred gcells of overflow that release 1.0 no longer has, so a new overflow would pass on to the detailed router unnoticed.
     - The switch is off, so overflow after the congestion iterations stops the flow.
     - global route of the release run
     - pass (power-1: no overflow after the congestion iterations; 0.9 adjustments stop the flow with GRT-0116)
   * - P9
     - minor
     - ``SKIP_CTS_REPAIR_TIMING = 1`` stands in the flow settings without a reason.
     - The reason is given where it is set.
     - none needed
     - closed, the reason is in ``flow/config.mk``
   * - P10
     - minor
     - The trunk passes follow the ECO's last timing repair, and nothing repairs what they cost (release-1.0: +0.065 to +0.063 ns).
     - A stated setup margin in the last round, or repair after the passes.
     - sign-off's setup slack against the ECO's last figure
     - the ECO stops unless 0.02 ns remain (``ECO_TRUNK_MARGIN``); open until the release run
   * - P11
     - minor
     - The lane clock gate's enable is an OR of flip-flop outputs, not one flip-flop as the plan asks.
     - One flip-flop, or the reason against it in the plan.
     - ``make internal-checks``
     - pass (one flip-flop, opening in the same cycles as before; ``make activity``)
   * - P12
     - major
     - The tree builder leaves short trees' branching points unbuffered, so twenty roots drove 16 or 32 buffers. The ECO's fanout split then put three copies beside each, and on lanes 1 and 3's sums gates the copies hung on the gate's output: the ``sg13g2_slgcp_1`` drove 0.104 pF, and the slow corner's insertion reached 3.326 ns (limit 3.0).
     - A root over eight loads gets a level of ``sg13g2_buf_8`` below it in ``flow/cts/post_cts.tcl``, so every gate drives one buffer.
     - ``make clock-skew``; the ECO's FLW-0987 count
     - tree-1: 52 level buffers under 20 roots; the ECO's split added 2 buffers, none on a gate (eco-4: 34); slow insertion 3.167 ns and skew 0.636 ns, still over (eco-4: 3.326 and 0.802), the latest sink in the estimator; open
   * - P13
     - minor
     - A leaf cluster spanning 190 um behind an ``sg13g2_buf_2`` had 151 ps of clock slew at the typical corner (limit 150).
     - Leaves whose net spans more than 100 um take ``sg13g2_buf_4``.
     - sign-off's clocks check
     - pass (tree-1: 26 leaves taken to ``buf_4``, no clock pin over 150 ps)
   * - P14
     - major
     - A fourth ECO round's setup repair built a chain of 48 rebuffers that its own report did not see (+0.186 ns after repair, -1.380 ns routed).
     - The last round repairs without the buffer move; earlier rounds' chains are bypassed at the start of the next.
     - the ECO's slack after its last route
     - tree-1: round 2's chains (45 cells on lane 1's add) bypassed in round 3, whose repair went without the buffer move; the ECO still ends at +0.010 ns, under its 0.02 ns margin; open
   * - P15
     - minor
     - The ECO's legalization lets decaps move, and it kept no site between a moved decap and a locked padded cell: 83 rule b exceptions after eco-4's ECO.
     - A decap within a site of a padded cell is removed after each legalization.
     - ``make compliance``, rule b
     - pass (tree-1: 72 decaps removed over the three rounds, rule b 0 exceptions among 10,114 padded instances)
   * - P16
     - major
     - Estimator tap 6's branch ran as an L from its group's root over a pixel memory and a sums memory, where Metal4 is blocked. The router took 1,789 um for 382 um of height, the tap's 345 sinks came out latest at 3.167 ns slow, and the ECO's pad removal stopped there, since no pad lay over them.
     - A branch whose L crosses a macro runs through a channel, as the arms do (``flow/cts/trunk.tcl``).
     - ``make clock-skew``
     - release-1.1 build 2: the branch runs through the west channel, and the ECO's pad removal went down to 2.865 ns at the slow corner (tree-1: 3.167); open until the release run
   * - P17
     - minor
     - The ECO's pads ahead of early taps and capture leaves followed the latest sink with no bound at the insertion limit: four pads on the perfusion unit's capture tap 1 took its sinks to 3.136 ns.
     - Pads stop at ``ECO_INSERTION_GOAL``, 2.9 ns at the slow corner.
     - ``make clock-skew``
     - release-1.1 build 2: the bound held back pads on lane 1's sums leaves at 2.83 to 2.88 ns (FLW-0975); open until the release run
   * - P18
     - major
     - The trunk passes left a Metal4 short between two clock trunk nets. The signal pass holds the whole trunk, so its router neither moved nor reported it, and sign-off's routing and LVS checks failed on it.
     - The trunk pass routes the trunk nets of such markers again, up to twice, warns (FLW-1044) if any remain, and hands all its reports to the signal pass.
     - sign-off's routing and LVS checks; the passes again on tree-1's ECO database
     - tree-1's ECO database: both retries left the short, whose two pins lie one row apart at the same x, and a route of the pair with Metal3 allowed removed it but left a rule a exception elsewhere on the net; open
   * - P19
     - major
     - The ECO's setup repair removed a buffer between two long-wire buffers, and the installed global router's incremental mode merged the two nets' routes into one in pieces (GRT-0267), which stopped ``make signoff`` in round 2.
     - The ECO's setup repair leaves out the unbuffer move.
     - the ECO's incremental global route in every round
     - release-1.1 build 2: rounds 2 and 3 again from round 1's database, no GRT error
   * - P20
     - major
     - Yosys's generic mapping inside ``synth`` flattened the Sklansky map of each lane's ``power_sum + power_carry`` into a ripple of 49 cells ahead of the exponent, and build 2's ECO ended at -0.077 ns on it (lane 1 into ``new_exponent``). Repair cannot restructure an adder, and synthesis without the generic mapping added 7,000 cells.
     - The three adds of ``cfp_sums_add`` are Brent-Kung prefix adders (``cfp_prefix_adder``) whose merge nodes are kept through synthesis.
     - flow synthesis; setup slack of the release run
     - flow synthesis: ``u_add`` 21 cells deep to the exponent (was 51), 84,896 logic cells of 93,000; release-1.1 build 3: no lane add among the failing paths, which all end at pixel memory 1's read data register (-0.267 ns after the ECO); pass, release-1.1 build 4's sign-off has no lane add among its worst paths (+0.064 ns setup slow, at the perfusion accumulator)
   * - P21
     - major
     - Build 3's ECO ended at -0.267 ns from pixel memory 1's ``A_DOUT`` to its capture flops. The placer had put the flops up to 1 mm west of the pins, next to their loads, behind 1.10 ns of wire and five buffers, where the read takes 6.79 ns of the 8.33 ns period at the slow corner.
     - Each pixel memory's 64 capture flops are fixed in three rows above its keep-out, in pin order, before global placement (``flow/place/capture_flops.tcl``).
     - setup slack of the release run
     - pass; release-1.1 build 4: no ECO round had a miss at the pixel read data, and sign-off gives +0.064 ns setup slow (build 3: -0.267 ns after the ECO)
   * - P22
     - major
     - Build 4's first sign-off failed electrical with 210 pins over the slow corner's slew limit (2.6 ns against 2.507). Every lane takes the whole stream word and picks its slice by its ``lane_index`` port, and the lanes are kept apart through synthesis, so each keeps a 4:1 slice mux whose select inverters have tied inputs. An ``inv_1`` drove 32 or 64 of its pins, and repair_design leaves nets with a constant value alone.
     - In the trunk passes' last session, each inverter or buffer on a tied input with 16 loads or more takes the size-8 cell, and only those cells and their nets are placed and routed again (``flow/eco/trunk/finish.tcl``). A lane that gets only its own 32 bits would drop the mux, but that changes the RTL and needs a new layout.
     - sign-off's electrical check on the release run
     - pass, 8 inverters resized, worst slew 0.425 ns against 0.595 at the slow corner (release-1.1 build 4)
   * - P23
     - major
     - Build 4's first sign-off failed clocks with 25 APB register clock pins over 150 ps at the typical corner, up to 409 ps. The APB registers sit in two groups about 420 um apart, and the tree builder gave seven leaf buffers of ``apb_clk`` sinks from both groups.
     - In the same session, a sink more than 100 um from its leaf buffer moves to the nearest leaf buffer of ``apb_clk`` with fewer than 8 sinks (27 sinks), and the two leaf nets of each move are routed again.
     - sign-off's clocks check on the release run
     - pass, worst clock slew 105 ps (a core-clock pin); the moves take fast hold from +0.072 to +0.019 ns on the scan path from ``error_count[10]`` to ``error_count[6]`` (release-1.1 build 4)
   * - F1
     - major
     - An ARM or CLEAR written up to four core cycles before ``rst_n`` was acted on after the release whenever the snapshot in flight predated the write, because the core took that snapshot as its command baseline. Software then got two ARMs.
     - The core ignores the sequence bits of its first capture after its reset and takes the next snapshot, loaded after the reset, as its baseline.
     - ``make fault-bench`` (``+test=reset_command``, 48 ARM and 48 CLEAR trials), also sign-off's extra bench
     - pass; with the fault planted again 8 of 48 ARM trials arm and 8 of 48 CLEAR trials zero later counts (``make fault-bench-bad``)
   * - F2
     - major
     - After an ARM during a stalled read-out, the read-out's words already in the result FIFO came out once the port resumed, 14 in the reported case.
     - Perfusion words of a running read-out are marked in the FIFO, an abandon makes them void, and the output stage drops a void word at the head without presenting it. The word held on the port stays.
     - ``make fault-bench`` (``+test=abandoned_readout``, three abandons at different stall points)
     - pass; with the fault planted again 14, 14 and 3 words follow the ARMs
   * - F3
     - major
     - A pixel whose group was cut off in frame 0 kept its memory word, so a later frame added to an earlier acquisition's sums or to the power-up content, and the read-out gave them as good.
     - Every ARM clears both pixel memories (512 cycles). A read-out waits for the clear.
     - ``make fault-bench`` (``+test=stale_pixels``, two rounds at DECIMATION 64 and 32)
     - pass; with the fault planted again 32 of 64 words of the zero acquisitions carry the earlier power
   * - F4
     - major
     - The pixel clear of F3 left an ensemble of line 0 that began during the clear to start frame 0 without its power, so an ARM up to 512 cycles before such an ensemble gave a read-out whose first frame was summed as zero, unmarked.
     - An ensemble that begins during the clear is summed. ARM drops the accumulator's items, the clear yields the memory to the accumulator's accesses and skips the rows that frame 0 has written, and a later ensemble that begins during the clear marks the acquisition bad. Starting frame 0 only after the clear was tried first, and the bench's ``arm_line`` test, which wants an ensemble right after an ARM to start frame 0, failed 20 of 64 times.
     - ``make fault-bench`` (``+test=clear_frame``, 14 ARMs from 100 to 1,200 cycles ahead of the ensemble's last word, 5 of them surely inside the clear and 2 surely after it), also sign-off's extra bench
     - pass, every word the fit of both frames' powers; with the fault planted again 112 of 224 words are the fit of a zero frame (``make fault-bench-bad``)
   * - F5
     - major
     - The baseline of F1 came from the core's second snapshot after its reset, which the APB side loads about 0.45 us after the release, so an ARM or CLEAR written in that time was taken into the baseline and never acted on.
     - The core's baseline state crosses to the APB side through a synchronizer that the core's reset clears, and a write that sets ARM or CLEAR waits with ``apb_pready`` low from the core's reset until the baseline is taken.
     - ``make fault-bench`` (``+test=reset_release_command``, 68 ARM and 68 CLEAR writes from 0 to 16 ``apb_clk`` edges after the release, 16 more written during the reset), also sign-off's extra bench
     - pass, each command acts once, held at most 16.98 ``apb_clk`` cycles after the release; with the fault planted again 40 of 68 ARMs never act, and 16 of 68 CLEARs leave counted errors
