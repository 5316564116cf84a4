Tarboro-CFP plan
================

Tarboro-CFP is the harmonic contrast Doppler and perfusion estimator of the portable ultrasound ASIC. It sits behind the receive beamformer, takes four beamformed lines at once as I/Q samples, and turns contrast-mode echoes into velocity, power and decorrelation maps and a perfusion (replenishment) map. It is one flat block on IHP SG13G2, clocked at 120 MHz at the slow corner (1.08 V, 125 C), with ten SRAM macros. The ports, registers, formats and exact arithmetic are in the interface specification (``interface.rst``). This page explains how the block is built and why its sizes and margins are what they are.

Targets
-------

.. table:: Specification targets

   ==========================  ==============================================================
   Item                        Target
   ==========================  ==============================================================
   Core clock                  120 MHz (8.333 ns) at the slow corner with 5% OCV, hold at the fast corner
   APB clock                   25 MHz, asynchronous to the core clock
   Uncertainty                 250 ps setup, 50 ps hold
   Port budgets                stream input 3.75 ns, result output 3.3 ns, APB 20 ns
   Modes                       ``func``, and ``shift`` at 25 MHz, full scan, clock gating
   Clock tree                  insertion delay at most 3.0 ns, skew at most 0.6 ns
   Outline                     rectangle 1.6:1 wide, 50% starting utilization
   Layers                      Metal1 to Metal5 and TopMetal1, grid on Metal5 and TopMetal1
   Power                       static IR drop at most 3% per rail, DC current density within the LEF limits
   Latency                     at most nine cycles from a sample at the port to its accumulator write
   Throughput                  60 Msamples/s per lane, sustained
   ==========================  ==============================================================

Data flow
---------

A stream word carries one sample for each of the four lanes. Words arrive at most every second cycle, so each lane has a two-cycle slot for each sample, and all lanes run in lockstep under one sequencer (``cfp_stream_in``). The sequencer follows pulses and ensembles by ``bf_depth``, ``bf_polarity`` and ``bf_first``, marks bad ensembles, and tells the estimator when an ensemble has ended and when the lanes take the sums memories back.

Each lane (``cfp_lane``) pairs a positive pulse with the following inverted one. The pending positive sample waits in the state memory, and the residual of each pair is formed when the inverted sample arrives. From the second residual on, the lane accumulates R0 and R1 in the sums memory in block floating point. The first residual is only stored, and the first sums write (at pulse 3) is made without a read. So the sums memory is idle during pulses 0 to 2 of every ensemble, and the estimator uses exactly that window.

The estimator (``cfp_estimator``) sweeps the four sums memories after each ensemble, one read per cycle, and turns each word into velocity (a 15-iteration vectoring CORDIC), power and decorrelation rate (a restoring divider). At full rate the window is 1536 cycles and the sweep needs 1024, so a sink that takes about two words in three keeps up. The perfusion unit (``cfp_perfusion``) taps the estimator's power, sums it into pixels, keeps S0 and U per pixel over frames, and fits each pixel's replenishment line at read-out with a sequential shift-add multiplier and a sequential divider. Each ARM clears both pixel memories, so that a pixel that no frame updates reads out as zero. Results leave through a FIFO (``cfp_result_port``), estimator words first. An ARM that abandons a read-out voids that read-out's words in the FIFO, and the output stage drops them unseen.

.. table:: Units

   ===================  ========  ===========================================================
   Unit                 Count     Contents
   ===================  ========  ===========================================================
   ``cfp_stream_in``    1         port flops, stream checks, pulse and ensemble sequencer
   ``cfp_lane``         4         state and sums memories, residual, Booth multipliers and squarers, accumulation
   ``cfp_estimator``    1         sweep control, CORDIC, divider, result formatting
   ``cfp_perfusion``    1         group power, pixel read-modify-write, read-out fit
   ``cfp_result_port``  1         FIFO, arbitration, valid/ready
   ``cfp_apb_regs``     1         APB slave, configuration and status handshake
   ===================  ========  ===========================================================

Lane pipeline
-------------

Edges are counted from the port flops (edge 0). Each lane realigns its sample to the lane's even phase, so memory reads fall on even cycles and writes on odd ones, and two samples never meet on one memory port. The read-to-write distance of each memory is odd for the same reason.

.. table:: Lane pipeline (A is 1 or 2, by alignment)

   ======  ==================================================================
   Edge    Step
   ======  ==================================================================
   0       port flops capture the stream at the west edge
   A       lane input flop drives both memory addresses
   A+1     state and sums memories read
   A+2     read data captured at the macro pins, with no logic ahead of the flop
   A+3     residual, squares of the previous residual, old sums expanded
   A+4     products of the residuals as carry-save (power, real and imaginary)
   A+5     new sums, one carry-propagate add, normalized and rounded
   A+6     sums memory written, no later than edge 8
   ======  ==================================================================

The carry-propagate adds at A+5 are Brent-Kung prefix adders (``cfp_prefix_adder``) with their merge nodes kept through synthesis. Yosys's generic mapping inside ``synth`` otherwise flattens the Sklansky map of the 36-bit power add into a ripple of 49 cells ahead of the exponent, which missed setup after the ECO. Kept, the power add and the exponent are 21 cells deep.

The budget is nine cycles, but the spare cycle can only go ahead of the read. One stage after the read makes the read-to-write distance even, and two break the bound. The squares of the previous residual are formed one cycle before the products of the new one, on the same four multipliers, so each lane needs four 16 x 16 radix-4 Booth multipliers and two squarers. Booth recoding follows Olivieri, "Design of synchronous and asynchronous variable-latency pipelined multipliers", Section II, without its variable-latency completion.

Memories
--------

.. table:: Memories

   ========================================  ===============================  ===============================================
   Instance                                  Macro                            Use
   ========================================  ===============================  ===============================================
   ``g_lane[k].u_lane.u_state_ram``          RM_IHPSG13_1P_256x64_c2_bm_bist  pending sample and previous residual, by depth
   ``g_lane[k].u_lane.u_sums_ram``           RM_IHPSG13_1P_256x64_c2_bm_bist  R0 and R1 in block floating point, by depth
   ``u_perfusion.g_pixel[j].u_pixel_ram``    RM_IHPSG13_1P_512x64_c2_bm_bist  S0 and U, by pixel, lane bit 0 selects j
   ========================================  ===============================  ===============================================

Full-precision sums need 35 bits per field, 105 in all. A fixed scale would round R1 of a -50 dBFS residual to zero, so one exponent set by R0 is shared by three mantissas. That is safe because \|R1\| never exceeds R0. The SRAM's clock-to-output is 5.2 ns at the slow corner, which leaves about 2.2 ns of wire to the capture flop after setup and uncertainty. Its input hold is up to 1.38 ns at the slow corner and 0.64 ns at the fast one, which the hold repair meets with delay cells next to the macro pins.

Clocks, resets and modes
------------------------

.. table:: Clocks

   =========  ===========  =============  ===============
   Clock      Port         Period (func)  Period (shift)
   =========  ===========  =============  ===============
   core       ``clk``      8.333 ns       40 ns
   APB        ``apb_clk``  40 ns          40 ns
   =========  ===========  =============  ===============

.. table:: Modes

   =========  ====================================
   Mode       Case analysis
   =========  ====================================
   ``func``   ``scan_en`` = 0, ``test_mode`` = 0
   ``shift``  ``scan_en`` = 1, ``test_mode`` = 1
   =========  ====================================

Each reset has a two-stage synchronizer in its own domain, bypassed in ``test_mode``. Configuration crosses to the core as a snapshot over a free-running four-phase handshake, and status comes back in the same handshake. Snapshot registers load only when a handshake starts and are never reset, so a reset on either side can never present a half-changed snapshot. Commands travel as sequence bits, and after its own reset each side takes the other's bits as a baseline, so a reset of one domain alone never replays a command. The crossings are bounded in the constraints by one period of the faster clock.

Clock gates sit in front of every group of registers that holds for long stretches, in the lanes, the estimator, the perfusion unit and the result FIFO. The Power section lists them with their enables. Each gate's test enable is ``scan_en``. The sweep control stays on the free clock, because it must start a sweep and cut one off while the result port is stalled. Full scan replaces every flip-flop with ``sg13g2_sdfrbp``. There are eight chains on ``clk`` and one on ``apb_clk``, never mixed, and no chain ends on a synchronizer's first stage.

Floorplan
---------

The ten macros cover 1.046 mm2 (eight of 784.48 x 118.78 um and two of 784.48 x 191.34 um). Utilization is (standard cells + macros) / core area, taken on the scan-replaced netlist at the floorplan, and the outline is 1.6:1 at 50%. The standard-cell area and the resulting outline are fixed at RTL freeze (below).

The SRAMs are 784 um wide with every pin on one long edge, on Metal2. They stay in R0 or MX so that vertical Metal2 reaches their pins. They fill two columns at the east side of the core, which leaves the western strip for the stream port flops, the sequencer, the clock root and the western part of the estimator.

.. table:: Macro columns

   ===============  ========  ===================================================  ========
   Column           South     Middle                                               North
   ===============  ========  ===================================================  ========
   inner (west)     lane 0    pixel memory 0, facing the estimator band            lane 1
   outer (east)     lane 2    pixel memory 1, facing the perfusion band            lane 3
   ===============  ========  ===================================================  ========

Each lane's two memories face each other across the lane's logic band. The lower one is in MX with its pins up and the upper one in R0 with its pins down, and the sums memory is the one nearer the middle band. One pixel memory in each column gives both columns 667 um of macros and about 990 um of bands. The lane bands are sized from their own synthesized cells, padding and pin-edge keep-outs included, at no more than about 65% density; the middle bands and the estimator are sized below. Channels between macros are at least 40 um. The channel between the two columns is 100 um, because every lane's sweep words cross a memory row there on their way to the middle band. At 40 um the first global route sent about 50 nets too many over each memory row (``runs/grt-1.rst``). Macros block Metal1 to Metal4, so lane-to-estimator traffic runs in the vertical channels beside each column and east-west traffic crosses the macros on Metal5 only.

Bands and the estimator fence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cell areas are the scan-replaced cells, each padded master one site wider on both sides, as ``flow/floorplan/macros.tcl`` reports them at the floorplan. A band's free area lies between the macros' keep-outs: 10 um at a pin edge, half a channel elsewhere. The edges below are those of eco-3's floorplan, on which route-1 and floorplan-2 ran. In closing-1's clean build lane 0's cells came to 168,062 um2 against 165,192, so the flow placed the south sums and pixel rows 7.56 um higher and the north sums row 3.78 um lower.

The middle bands run from the pixel memories' pin keep-out (826.38 + 10 = 836.38) to the north sums memories' keep-out (1122.66 - 20 = 1102.66), 266.28 um, and from the inner column's west edge to the core's east edge (1010.40 to 2719.68), channels included: 455,147 um2. The perfusion unit, the result port and the APB registers (267,355 um2) fill them to 0.59. The estimator (358,801 um2) does not fit beside them: both together would fill the middle bands to 1.38, and the estimator alone in the inner middle band filled it to 1.64 (``runs/route-1.rst``). The only free area of its size is the western strip, 960 um wide, which otherwise holds only the stream input (17,785 um2).

The estimator reads the four sums memories through the lanes' sweep registers, which sit at the sums memories' pin edges (y = 472.50 in the south, 1241.44 in the north), and sends its words east to the perfusion unit and the result port. Its fence therefore lies at the east side of the strip, between the lane bands, and opens onto the middle band:

.. table:: Estimator fence

   ============  =========================================================================  ==========
   Edge          Derivation                                                                 Value (um)
   ============  =========================================================================  ==========
   east          inner column's west edge less half a channel, 1010.40 - 20 = 990.40        990.24
   south         south sums memories' keep-out plus a gap of 20, 472.50 - 10 + 20 = 482.50  483.84
   north         north sums memories' keep-out less the gap, 1241.44 + 10 - 20 = 1231.44    1228.50
   west          east edge less 358,801 / 0.60 / 744.66 = 803.05                            186.72
   ============  =========================================================================  ==========

The east, south and north edges are rounded inward to the sites and rows, and the width outward to 1674 sites, so the fence is 803.52 x 744.66 um and its density is 0.60. The stream input keeps the 177 um west of it, where the ``bf_*`` pins lie (y = 344 to 1376). The 20-um gaps and the inner column's west channel stay free for the lanes' sweep words and for the buffers that repair adds later. Lanes 0 and 1 reach the fence's corners through that channel; lanes 2 and 3 reach it through their own bands or over the memory rows on Metal5.

The fence alone does not work (``runs/floorplan-2.rst``). With only the estimator held, the placer pulled three quarters of the result port out of the middle bands to the fence's north and west edges and into lane band 1, and its nets to the middle bands crossed the north sums row and the inner pixel row, where Metal2 and Metal4 have no capacity: global routing ended 4,927 tracks over capacity, against 153. The middle bands' units need a fence of their own at the same time: the perfusion unit from the inner column's west edge, then the result port and the APB registers beside their pins at the east edge (1010.40 to 2719.68 by 839.16 to 1099.98, the band's edges rounded inward to the rows, density 0.60). The flow has no working fence yet, so neither is built:

- The placer's own regions (``odb::dbRegion`` with a group) stay at their starting overflow in this version. It takes every fixed area of the core off each region's area, which leaves a region negative free space.
- Holding the units in place during the placer's timing-driven run, spread into their fences from the first placement, stalls the placer: at 0.19 overflow with the estimator held and at 0.34 with the middle bands' units held too, where it ends at 0.10 without them. A blockage over a held fence counts the held cells twice.

Metal5 budget
~~~~~~~~~~~~~

Metal5 is the only horizontal layer over the macros and the upper one of two in the bands. Its tracks lie every 0.42 um from the core origin, and one in four is reserved for the chip. Each TopMetal1 strap's rail stacks land on Metal5 in a free group of three tracks. With a stack at every rail of its net, every 7.56 um, a strap blocked three tracks in 18 and a VSS and VDD pair six, so a wire that runs straight across a pair kept to 15 tracks in 36, the pattern's period. The grid now lands each strap pair's stacks on alternate rails of its net, staggered between neighbouring pairs (Power grid), so a pair blocks 6 tracks in 36 and a wire straight across it finds 21 (20.94 counted across closing-2's 36 strap pairs, ``runs/stagger-1.rst``). The rails stop where a macro cuts the rows, so the table counts each band's tracks one by one on eco-3's placed grid, from macro edge to macro edge, for the stacks at every rail. Over the macros the SRAM straps take one free group in three. The pairs stand every 75.6 um, VSS at x = 22.58 + 75.6 k and VDD 4.4 um east of it, so one pair falls in every tenth or eleventh gcell column of the global router (7.2 um).

The clock trunk and its arms take one Metal5 track each where they run east-west, about ten in all, since the trunk has no wide rule. What is left is for the band's own signals and for nets that cross the macro rows.

.. table:: Metal5 across each band, tracks (supply shapes from the placed grid, demand from global routing)

   ==================  ===========  ======  ========  =============  ==============  =====  ===========  ==========
   Band                Height (um)  Tracks  Reserved  Free between   Free across a   Clock  Peak demand  Peak with
                                                      straps         strap pair             (route-1)    the fence
   ==================  ===========  ======  ========  =============  ==============  =====  ===========  ==========
   south lane band     342.38       815     204       611            341             2      372          401
   middle band         296.28       705     176       529            298             4      344          498
   north lane band     348.34       830     207       623            347             2      376          489
   sums memory row     118.78       283     71        143            143             0      37           112
   pixel memory row    191.34       456     114       231            231             0      52           89
   ==================  ===========  ======  ========  =============  ==============  =====  ===========  ==========

The column of free tracks across a strap pair counts stacks at every rail. Staggered, a wire across one pair finds about 21/15 of it in the lane and middle bands, but a wire straight across two neighbouring pairs still finds 15 in 36, since the two pairs together block the same groups as the stacks at every rail, so a long run changes track between pairs. The memory rows have no rails, and their figures do not change. Peak demand is the most Metal5 routes that global routing puts across one gcell column of the band. In route-1 every band's peak stands above what a straight wire finds across a strap pair, and every one of the 131 gcells that its congestion report lists lies on a strap pair: x = 1080 um (86 of them, at the inner column's west edge in all three bands), 1231, 1382, 1685, 1836 and 2138 um. The router leaves one or two routes a gcell to the detailed router's jogs there. A floorplan that meets the aim keeps each band's peak below its free tracks across a pair, less the clock: 339, 294 and 345 routes in the south, middle and north bands, 143 and 231 over the memory rows.

.. table:: Pins

   ===========================  =====================================
   Interface                    Edge
   ===========================  =====================================
   ``clk``                      southwest corner
   ``rst_n``                    south edge, next to ``clk``
   ``bf_*``                     west
   ``res_*``, ``apb_*``         east
   ``scan_*``, ``test_mode``    south edge, western third
   ===========================  =====================================

Clock tree
----------

``clk`` enters at the southwest corner, while nearly every sink lies in the eastern two thirds. A placed trunk of strong buffers on Metal4 and Metal5 runs from the pin to a central point between the columns at mid-height. A balanced H then feeds one tap for each lane band, the estimator band and the perfusion band. The western sinks hang on their own branch, delayed to the same insertion, because the port paths and the skew limit need them at the mean arrival. The tree builder makes the leaf clusters below the taps, at a fanout of 8 at most (the Liberty limit). The SRAM clock pins may run up to 0.3 ns early, which eases their input hold, as long as the registers stay within the remaining 0.3 ns.

.. table:: Insertion at the slow corner, budget and eco-3's latest sink (``runs/clock-3.rst``)

   ===========  ===========================================  ========  ==================
   Part         Stages                                       Budget    eco-3, latest sink
   ===========  ===========================================  ========  ==================
   trunk        pin to the group's branch point, ``buf_16``  0.9 ns    1.074 ns (5)
   H            arm, gate or stand-in, fan, branch, tap      0.9 ns    0.898 ns (5)
   padding      at most one stage over the latest tap        0.1 ns    0.624 ns (6)
   leaves       tree builder, clusters of 8                  0.6 ns    0.355 ns (2)
   total                                                     2.5 ns    2.951 ns of 3.0 ns
   ===========  ===========================================  ========  ==================

The first budget gave the H 0.5 ns. Every path has a single-strength clock gate or its stand-in driving a fan (0.2 ns), then fan, branch and tap, so the H needs 0.9 ns; the leaves need less than their 0.8 ns. The latest tap may carry no more than one pad stage of error, which holds only while the padding is predicted at the routed RC.

The tree is built by ``flow/cts/trunk.tcl`` before the tree builder runs. It places a trunk of ``sg13g2_buf_16`` about every 800 um from the pin, a spine in the middle channel and a centre at mid-height on it. Each band is cut into tap regions no larger than 600 um, at most eight per group, and each group starts with its clock gate, moved to the middle of its sinks, or a weak buffer that stands in for one on the free registers. A group hangs where its path from the pin is shortest, on the trunk where it passes or on the spine, the last trunk point where lengths tie, and its arm crosses a macro row only in a channel. A branch from a group's root to a tap takes the same way where its direct L would cross a macro: in tree-1 estimator tap 6's L crossed a pixel memory and a sums memory, the router took 1,789 um of Metal4 and Metal5 for its 382 um of height, and its sinks set the insertion at 3.167 ns. Lanes 0 and 2 so branch at the pin's buffer and run east along the south lane bands; only groups in the north band east of the trunk's reach take the spine. The script times the taps with clock wire at Metal4 and Metal5 RC, as the clock rule routes it, and pads the early ones with delay buffers to one predicted arrival. At the platform's clock wire (2.49 ohm/um) long arms looked up to 0.3 ns later than routed, and the short, padded taps set eco-3's insertion. The tree builder then gets only the nets below the taps, with clusters of 8 and buffers every 250 um. The trunk has no wide rule. Under congestion the global router drops a net's non-default rule and starts all its iterations again, once for each net, which did not end in time even with 16 ruled nets (``runs/route-1.rst``).

Buffers are sized by their level and load. The trunk, spine and arms keep ``sg13g2_buf_16`` for their long wires. Fans, branches and taps take the smallest buffer that drives no more than six times its own input capacitance. The skew pads are ``sg13g2_buf_2`` (``CLOCK_PAD_CELL`` in ``flow/config.mk``), which into a copy of itself is as fast as a ``buf_16`` pad, about 0.1 ns at the slow corner, at an eighth of its input capacitance. The script measures the pad delay on its first pad, and the ECO measures it on the pads of the routed block. The tree builder puts ``sg13g2_buf_8`` at its roots and in its levels and ``sg13g2_buf_2`` over its clusters of 8. Release 1.0 had ``buf_16`` throughout, and its clock network took 50.1 mW of the 130 mW at the workload.

Where a tree's sinks span a short region, the tree builder leaves its branching points unbuffered, and its root drives every buffer of the level below, 16 or 32 of them under twenty roots in power-1. The ECO's fanout split then put three copies of such a root beside it, on the output of lanes 1 and 3's sums gates, and the ``sg13g2_slgcp_1`` drove 0.104 pF (0.545 ns, ``runs/eco-4.rst``). After the tree builder, ``flow/cts/post_cts.tcl`` halves such a root's loads along the wider side of their box until each half holds at most eight, with an ``sg13g2_buf_8`` over each half, so that every gate drives one buffer. A leaf cluster whose net spans more than 100 um takes ``sg13g2_buf_4`` in place of ``buf_2``: eco-4's widest cluster, 190 um behind a ``buf_2``, had 151 ps of clock slew at the typical corner (limit 150).

Each clock gate makes a group named after its ``cfp_clock_gate`` instance, so that a unit may hold any number of gates. A gate's region is halved only into halves of at least 64 sinks, and a gate of fewer than 128 sinks is not cut by band either. A gate whose sinks make one tap region is its own tap, and the tree builder works on its gated net, so that a small gate gets no chain of its own. Such gates in one band and within a region's size of each other share one fan, eight at most.

Power
-----

Release 1.0 drew 130.09 mW on the sustained workload at the typical corner (sign-off's power check, release-1.0). ``make power-breakdown`` splits sign-off's table by clock part, register group and clock gate, and its totals match sign-off's figures. Most of the power is in the clock. A flip-flop draws about 5 uW at 120 MHz, nearly all of it at its clock pin, and the tree above it adds about as much again, so a register that takes every edge costs about 10 uW a bit whether it loads a new value or not.

.. table:: Release 1.0 by group (mW, release-1.0)

   ===================================  ======  =====
   Group                                Cells   mW
   ===================================  ======  =====
   clock network                        2,667   50.13
   registers                            8,541   42.47
   SRAMs                                10      19.90
   combinational                                17.59
   leakage                                      0.02
   ===================================  ======  =====

.. table:: Release 1.0 clock network by part (mW, release-1.0)

   ==========================================  ======================  =====
   Part                                        Cells                   mW
   ==========================================  ======================  =====
   trunk, spine, H arms, fans, branches, taps  146 ``buf_16``          3.74
   skew pads (trunk script and ECO)            110 ``buf_16``          2.13
   fanout splits of the ECO                    47 ``buf_16``           1.95
   tree builder, levels above the leaves       262 ``buf_16``          9.43
   tree builder, leaf level                    1,415 ``buf_16``        30.22
   tree builder, dummy loads                   622, mostly inverters   2.24
   ``apb_clk`` tree                            41 ``buf_16``           0.20
   gates, stand-ins, rule splits               24                      0.19
   ==========================================  ======================  =====

The tree builder used ``buf_16`` at every level, because it was given no buffer list. Its leaves drive 5.9 sinks on average, a load that a much smaller buffer drives within the slew limit.

The registers' gates were open nearly all the time. The estimator's gate closed only under the result port's stall, although its sweeps fill about a fifth of the workload's cycles, and its 3,326 flip-flops with the 856 clock cells behind the gate drew 36.63 mW. The result FIFO's 1,024 entry flip-flops took every edge to load one entry a push. The lanes' gates were open in 80% of the cycles, though a lane accepts a sample every second cycle and most stages load in fewer cycles still.

Register clocks
~~~~~~~~~~~~~~~

Release 1.1 puts each group of registers that holds for long stretches behind a gate of its own. The gates follow the pipeline schedule, so each opens exactly in the cycles in which its registers must load, and the registers behind a gate load on every open edge with no second enable. A gate stuck open then changes data wherever the held value is read later. Every gate is a ``cfp_clock_gate`` with ``scan_en`` holding it open, and each hangs on ``clk`` directly, at the root of its group, so that the whole tree below it stops. No gate sits behind another, which would put its registers a gate and a leaf cluster later than every other sink. The perfusion unit's sub-gates were first drawn behind its root gate, and each of their enables implies the root's in the same cycle, so they moved onto ``clk`` with no change of the edges that their registers take (``tb/cfp_gate_check.sv`` fails any of them open while the root is shut).

.. list-table:: Clock gates of release 1.1 (open fraction on the workload, ``make activity``)
   :header-rows: 1
   :widths: 18 7 22 33 9 11

   * - Gate (instances)
     - Flops
     - Enable
     - Opens for
     - Open
     - Stuck open
   * - estimator
     - 3,326
     - one flop, ``pipe_open``
     - the capture edge of a read word through the edge that clears the output word, 34 edges a word
     - 0.2015
     - power-only when idle
   * - result FIFO entry (16)
     - 64
     - push to that entry (combinational)
     - the edge of a push to the entry
     - 0.0123
     - functional
   * - lane root (4)
     - 134
     - one flop
     - a port word, a valid stage, a sweep read or its capture
     - 0.7972
     - power-only
   * - lane capture (4)
     - 128
     - one flop
     - edge A+2 of an inverted sample, and a sweep read's capture
     - 0.22-0.24
     - power-only
   * - lane products (4)
     - 216
     - one flop
     - edge A+4 from pulse 3 on, A+3 at pulse 3
     - 0.1952
     - power-only
   * - lane sums (4)
     - 121
     - one flop
     - edge A+5
     - 0.1464
     - power-only
   * - perfusion root
     - 0
     - one flop
     - arm to the end of read-out (pixel SRAM clocks)
     - 0.9117
     - power-only
   * - perfusion accumulator
     - 533
     - step with an item or a busy stage (combinational)
     - the step that takes an item and the seven after it
     - 0.1965
     - functional under a stall
   * - perfusion pixel capture
     - 128
     - one flop
     - the cycle after a pixel read
     - 0.0030
     - power-only
   * - perfusion read-out
     - 399
     - state decode
     - the drain and read-out states
     - 0.0963
     - power-only

The result FIFO's entry enables and the accumulator's are combinational, because a push and an accumulator step are decided in their own cycle (the estimator's output word and the perfusion handshake). The gate's latch holds the enable while the clock is high, and the enable path has the whole low phase and more. The lane root gate's enable was an OR of flip-flops in release 1.0 and is now one flip-flop that opens in exactly the same cycles. The lanes' stages A, B and D (about 43 flip-flops each) stay on the lane root gate, since a gate of their own would save about 0.1 mW a lane.

A gate whose registers only hold values that no later stage reads until they load again is power-only. A mutant that holds its enable high then changes nothing at the ports, and the locked bench cannot see it. Release 1.0 already had two such survivors (mutants 90 and 108). Sign-off's mutant check on the release 1.1 RTL catches 26 of 30 in the full draw, exactly its bar, and 18 of 20 of the control draw against a bar of 14. The internal gate checks (``make internal-checks``) judge every gate against its schedule, and each rule has a planted mutant that it must catch (``make internal-checks-bad``).

What stays as it is:

- The SRAMs enable only on an access, and an idle macro's clock draws at most about 37 uW, so they are not a lever.
- The ``apb_clk`` tree draws 0.35 mW with its registers.
- The free registers on ``clk`` (stream input, sweep control, result port pointers, register snapshots) act in every cycle or must act during a stall.
- The trunk, spine and H arms keep ``buf_16``, since their wires are up to 800 um long on Metal4 and Metal5.

Clock tree sizing
~~~~~~~~~~~~~~~~~

The tree is sized by level and load (Clock tree). On release 1.0's placement, OpenROAD's estimate of the clock network's power at the typical corner, with the default activity on every clock net, fell from 54.2 to 25.9 mW with the same tree structure, while slow-corner insertion at Metal4 and Metal5 RC rose from 2.436 to 2.521 ns and skew from 0.386 to 0.500 ns (runs/power-1.rst). The tree builder's buffers are 22.3 mW of the 25.9.

Expected savings
~~~~~~~~~~~~~~~~

These figures are our own estimate from release-1.0's per-instance power, taking each flip-flop with its share of the tree (about 10.5 to 13 uW for each cycle it is clocked) and each gate's open fraction from ``make activity``. They are not a measurement.

.. table:: Estimated savings (own estimate, mW)

   ==================================  ========
   Lever                               Estimate
   ==================================  ========
   estimator gated to its words        29
   result FIFO entries gated           10
   lane capture, products and sums     15
   perfusion sub-groups                9
   clock tree sizing                   about 14
   ==================================  ========

Each lever is judged with sign-off's power check on the routed database ahead of the ECO (``make power-trial``), which extracts its own parasitics. The check cannot run on an unrouted database.

Power grid
----------

Standard-cell rails are on Metal1. The grid is Metal5 (horizontal) and TopMetal1 (vertical), and the block's power pins are the TopMetal1 straps. TopMetal2 is left to the chip. Metal5 straps cross the SRAMs' Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``).

The block's own Metal5 track grid has the LEF pitch of 0.42 um from the core origin, and tracks 0, 4, 8 and so on are reserved for the chip. A Metal5 strap must fit between two reserved tracks with the wide-wire spacing of 0.24 um, so it is at most 1.00 um wide (three free tracks span 4 x 0.42 - 0.20 - 2 x 0.24 = 1.00 um). Rails repeat every 3.78 um, nine tracks, so they step through all four track phases, and a straight stack from a rail lands on or beside a reserved track for three rails in four. Each rail stack therefore jogs on Metal4, by up to 0.84 um (two tracks), to the middle of a free track group.

The rail-stack pitch along a rail is twice the TopMetal1 strap pitch of its net, 151.2 um. Each strap pair feeds the rails of one parity, counted by row from the core origin, and its neighbours feed the others; a rail that its own parity cannot reach, where a macro or the core edge cuts it short, takes a stack at every strap that it reaches. Stacks at every rail, at 75.6 um, left a straight Metal5 wire 15 free tracks in 36 across a strap pair, and closing-2's first global route ended 128 gcells over capacity, 105 on Metal5, all at strap pairs. Staggered, the same placement ended at none (``runs/stagger-1.rst``). A rail is 0.44 um wide, so at the LEF's 1 mA/um it carries at most 0.44 mA. If the cells on both sides of a rail draw i per micron of rail and the stacks stand P apart, the rail carries i x P / 2 when the two stacks split the load evenly, and at most i x P when one stack feeds it all. Taking the bound, P <= 0.44 mA / i.

The technology LEF gives ``DCCURRENTDENSITY AVERAGE 0.4`` on Via1 to Via4 and 1.4 on TopVia1 without a unit. The LEF language states a cut layer's value in mA per square micron of cut (LEF/DEF 5.8 reference, Layer (Cut), ``DCCURRENTDENSITY``), where a routing layer's is in mA per micron of width. A 0.19-um cut (0.0361 um2) therefore carries 0.0144 mA and a 0.42-um TopVia1 cut (0.1764 um2) 0.247 mA. Via1 stands on the rail, and the 0.44-um rail holds one row of cuts, since two rows need 2 x 0.19 + 0.29 + 2 x 0.05 = 0.77 um. Each stack is therefore one row along the rail at the kit's generated pitch of 0.48 um (spacing 0.29), with the same count on Via1 to Via4. In one row a cut has two neighbours, so the row also meets ``SPACING 0.29 ADJACENTCUTS 3 WITHIN 0.311``. On eco-3 the worst stack carried 0.0861 mA at the workload, so four cuts stood at 1.49 of the limit, and nine cuts were chosen for two thirds. closing-2 and closing-3 measured 0.0967 and 0.0966 mA on nine cuts, 0.74 of the limit. A staggered stack feeds twice the rail and carries about twice the current, so it has 18 cuts on Via1 to Via3, one row of 8.35 um, and two rows of nine on Via4, so that the Metal5 pad keeps its 4.23 um. That holds the nine-cut stacks' 0.74 and not the two thirds of the first estimate; 21 cuts would restore two thirds, but their rows were neither drawn nor checked by the kit's rules. TopVia1 keeps its two cuts, at about 0.39 of its limit doubled. release-1.0 measured the worst stack at 0.195 mA, 0.749 of the limit, on VDD inside its rail, and TopVia1 at 0.394. A rail whose own parity misses its last strap leaves that rail's end to the stack before, up to 228 um (x = 855.3 on rails ending at 1008 um); such stacks measured below the worst, which is an interior one.

.. table:: Rail-stack cuts from the worst stack current (eco-3, ``runs/cdens-2.rst``)

   ===================================================  =========================
   Figure                                               Value
   ===================================================  =========================
   worst stack current at the workload, VSS / VDD       0.0861 / 0.0771 mA
   limit of one 0.19-um cut, 0.4 mA/um2 x 0.0361 um2    0.0144 mA
   cuts at the limit, 0.0861 / 0.0144                   5.96
   cuts at two thirds of the limit, 5.96 x 1.5          8.9, so 9
   row of nine cuts, 9 x 0.19 + 8 x 0.29                4.03 um, pads 4.13 um
   Via1 to Via4 with four cuts, VSS / VDD (measured)    1.49 / 1.34
   Via1 to Via4 with nine cuts, VSS / VDD (estimated)   0.66 / 0.59
   TopVia1, two 0.42-um cuts, VSS / VDD (measured)      0.17 / 0.16
   ===================================================  =========================

The estimate scales eco-3's stack currents by four ninths. The lower stack resistance moves every stack alike, so the split between stacks should hold, but the figure that counts comes from the next routed build. Nine cuts carry 0.130 mA, less than the 0.149 mA of the densest 75.6-um stretch. That stretch loads its stack fully only if the stack feeds it alone, and on eco-3 the worst stack carried 0.58 of it.

With stacks at every rail, nine-cut rows fit 12,436 of the 12,526 stack places. The other 90 lie on one VSS strap at x = 1006.5 um, where the longer row would run past the end of its rail, and every rail keeps at least one stack. On three windows of the placed database, KLayout runs the kit's Metal1 to TopMetal1 and Via1 to TopVia1 rules on the grid's shapes and finds no violation. The same rows at a 0.36-um pitch give 88 violations of each of V1.b, V2.b and V3.b in a window of eleven stacks (``runs/cdens-2.rst``). Staggered, closing-2's placement has 3,198 stacks per net; 180 short rails are fed at every strap that they reach, one stack each, and no rail is left without one. The kit's rules find no violation on five windows of the 18-cut rows and fail the same rows at a 0.36-um pitch (``runs/stagger-1.rst``).

Current density is judged at the sustained workload's activity, which is where the specification takes power (sign-off's power check, 129.75 mW at 1.2 V). The densest 75.6-um stretch of rail then draws 0.149 mA, in the estimator's divider; the CORDIC's densest draws 0.127 mA. The timer's default activity (291 mW at the slow corner) toggles the CORDIC about a hundred times harder than the workload does, so its densest stretch draws 1.96 mA there; that figure is kept as a margin and not judged.

.. table:: Rail-stack pitch from the densest band (eco-3, ``runs/cdens-1.rst``)

   ================================================  ===================  ======================
   Figure                                            Sustained workload   Default activity
   ================================================  ===================  ======================
   densest 75.6-um stretch of rail                   0.149 mA (divider)   1.96 mA (CORDIC)
   the CORDIC's densest stretch                      0.127 mA             1.96 mA
   current per micron of rail, i                     0.00197 mA/um        0.026 mA/um
   pitch for 0.44 mA, one stack feeding (0.44 / i)   223 um               17 um
   pitch for 0.44 mA, load split (0.88 / i)          447 um               34 um
   largest rail current at 75.6 um                   0.102 mA (0.23)      0.913 mA (2.08)
   ================================================  ===================  ======================

At 75.6 um the rails hold 0.23 of their limit at the workload, a margin of 4.3 times, and even the bound (0.149 mA, 0.34) leaves three times. Under the default activity the CORDIC's rails would need stacks every 17 to 34 um. The strap pitch stays at 75.6 um: the straps at a third of it cost slack and global-route overflow (``runs/grid-1.rst``), and nothing exceeds its limit at the workload. The staggered stacks double the rail length that each stack feeds, so the largest rail current at the workload doubles too, to about 0.20 mA (0.46) on closing-2's currents.

Manufacturability rules
-----------------------

The rules are built by script from the installed kit at every run, as tightenings only, so the kit's own decks still apply.

.. table:: Manufacturability rules

   ===================================================  ========================================================  ======================================================
   Rule                                                 Implementation                                            Measured on the routed block
   ===================================================  ========================================================  ======================================================
   Clock nets from the root down to the level ahead     every clock net that drives a clock buffer or clock       every connected run of such a net's shapes on Metal1 to
   of the leaf buffers use Metal4 and Metal5 only       gate (``apb_clk`` and gated clocks included) gets the     Metal3, vias to Metal4 included, is pin access
   (trunk nets), apart from pin access                  global router's clock layer range, and after the ECO
                                                        the trunk is routed again alone on Metal4 and Metal5
   Every flip-flop and every cell with five or more     master list from the kit's LEF, placement padding before  no cell but fill within one site on either side
   signal pins has one site of padding on each side     every legalization
   One Metal5 track in four stays empty                 routing blockages on the reserved tracks, grid straps     no Metal5 shape within spacing of a minimum-width wire
                                                        kept between them                                         on a reserved track
   ===================================================  ========================================================  ======================================================

Pin access is the stack from a pin up to Metal4 that stays within the pin's cell, grown by one routing track on each layer: 0.42 um on Metal1 and Metal3 and 0.48 um on Metal2, the pitches of the kit's technology LEF, with each via taking the pitch of the metal below it. A via stack on a Metal1 pin lies inside the cell, and the one track allows for an access point at the cell's edge and the enclosures around it. For the clock port the port's own shape stands for the cell. A lower-layer run that leaves the cell by more, or joins two cells, breaks the rule. This replaces a bound of 5 um from a pin, which came from a trial route and let runs cross neighbouring cells.

The detailed router has one layer range for all nets, so a trunk net routed with the signal nets takes Metal2 and Metal3 wherever they are free (524 runs beyond pin access in closing-2). After the ECO's last round, ``flow/eco/trunk`` therefore routes the trunk again in passes of its own, a session each:

.. table:: Trunk passes

   ===========  =====================================================================================  ==========
   Pass         Work                                                                                   Iterations
   ===========  =====================================================================================  ==========
   alone        every trunk net unrouted and routed again on Metal4 and Metal5, all other wires kept   2
   markers      the signal nets of the first pass's markers routed again on Metal2 to Metal5           20
   again        only if rule a still fails: the trunk nets with exceptions routed again on Metal4      8
                and Metal5, the rest of the trunk and the signal nets within 30 um held
   signals      only if markers remain: their signal nets again around the held trunk                  20
   finish       drivers on tied inputs with 16 loads or more resized, ``apb_clk`` sinks over 100 um    1
                from their leaf buffer moved to the nearest leaf, their nets routed again; antenna
                repair as in the ECO where a pass broke the ratio, then fill
   ===========  =====================================================================================  ==========

A net is held against the router's repair by a second copy of its first via in front of its wire, as a ``FIXED`` path, since the router leaves a net alone whose wire starts with one. The copy lies on its original, but sign-off's routing check reads the pair as a cut short, so ``strip.py`` takes the copies off again: the signal nets' after the pass ``again``, the trunk's after the antenna repair (``runs/trunk-1.rst``). The kit's extraction then runs again for the project's own checks and the views. The pass ``again`` takes its nets from the compliance report with every exception listed (``--shown``).

The trunk nets and the padded masters are defined once, in ``flow/rules/trunk_nets.tcl`` and ``flow/rules/padded_masters.tcl``. The compliance report runs that definition on the database it measures, which writes both sets beside the report (``clock_trunk_nets.txt``, ``padded_masters.txt``), derives both sets again by its own code, and fails when they differ. Each rule's figure comes with its population (trunk nets and their shapes, padded instances and their neighbours, reserved tracks and the Metal5 shapes checked), so that a zero is seen to cover something.

Size
----

The requirements estimated about 31,000 cells. The synthesis of the frozen RTL gives 86,012 cells by unit, and sign-off's ``size`` check counts 85,936 logic cells (ties and ABC buffers left out). The planned size is the synthesized one. Four lanes stay, because only four give the ten SRAM macros and 240 Msamples/s, and three would still be 72,000 cells. Nothing is padded or cut to reach a count.

.. table:: Cells by unit, estimate against the frozen RTL's synthesis (``build/flow/cells_by_unit.txt``, ABC buffers apart)

   =====================  ===========  ========  =====  ============  ============================================================
   Unit                   Estimate     Cells     Flops  Area (um2)    What sets the size
   =====================  ===========  ========  =====  ============  ============================================================
   ``cfp_lane`` (each)    4,800-6,500  14,130    600    150,500       four 16 x 16 Booth multipliers and two squarers in three
                                                                      carry-save trees (about 4,600 cells), Booth selection
                                                                      (1,200), the block floating-point expand, add, normalize
                                                                      and round (1,400), and the pipeline of the A+1 to A+6 steps
   ``cfp_estimator``      7,000        16,963    3,460  291,186       a CORDIC and a divider pipelined one iteration a stage,
                                                                      with lane, depth, ensemble length and bad mark carried in
                                                                      every stage
   ``cfp_perfusion``      2,500        6,963     1,126  108,144       decimation sum, pixel read-modify-write adders for S0 and U,
                                                                      the sequential multiplier and divider of the fit
   ``cfp_result_port``    900          3,927     1,102  88,221        the 16-entry, 64-bit result FIFO in flip-flops and its
                                                                      arbitration
   ``cfp_apb_regs``       900          1,052     255    20,482        registers, counters and the snapshot handshakes
   ``cfp_stream_in``      600          581       196    14,196        port flops, stream checks and the sequencer
   resets and top         0            18        4      323           two reset synchronizers
   total                  31,000       86,012    8,543  1,124,589
   =====================  ===========  ========  =====  ============  ============================================================

The estimate took a full adder as one cell. The kit has no full-adder cell, so every full adder maps to about five, and the carry-save trees alone make up a third of a lane. Each unit is also pipelined for 8.333 ns at the slow corner, which adds the flip-flops between the tree levels and the CORDIC and divider steps. The flip-flops (8,543) are 22% over their estimate of 7,000, while the other cells are more than three times theirs, so the excess is mostly combinational.

RTL freeze
----------

The RTL is frozen, and the outline with it. A later RTL change needs a reason from a report, a review or a failing test. The figures come from the synthesis of the frozen RTL (place-4 and the runs after it).

.. table:: Frozen outline

   ========================================  =====================================
   Item                                      Value
   ========================================  =====================================
   standard cells after synthesis            1,228,857 um2 (ABC buffers included)
   standard cells after scan replacement     1,248,592 um2 (ABC buffers removed)
   macros (ten SRAMs)                        1,045,649 um2
   core                                      2709.60 x 1697.22 um, 4.599 mm2
   die                                       2729.76 x 1719.90 um, 4.695 mm2
   utilization at the floorplan              0.499 by the outline script, 0.503 as placed
   ========================================  =====================================

The outline is 50% utilization at 1.6:1 for the scan-replaced cells plus the macros, rounded up to whole sites and rows, with a margin of 21 sites and 3 rows around the core. ``flow/config.mk`` pins ``CORE_AREA`` and ``DIE_AREA``.

Verification
------------

The reference model (``model/cfp_model.py``) is written from the interface specification and generates the test cases in ``tests/cases``. The self-checking testbench (``tb/``) reads them, compares every result word, and adds runs for resets, stalls, stream errors, configuration changes, perfusion and APB. The sustained workload prints the per-lane throughput. Sign-off is the ``signoff`` command on ``signoff/tarboro_cfp.toml`` in the modes ``func`` and ``shift``. Checks that the command does not make (scan shift through every chain, a four-state reset simulation, utilization, clock insertion and skew, DC current density and the manufacturability report) are the project's own scripts.
