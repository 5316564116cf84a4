Tarboro-CFP integration
=======================

Tarboro-CFP is taken into the chip as a hard macro of 2729.76 x 1719.90 um on IHP SG13G2, with its ten SRAMs inside. Its ports, registers and reset behaviour are specified in the interface specification (``interface.rst``), and its build in the plan (``plan.rst``). This page gives what the chip needs to place, route, power, clock and time the block. Figures name the run that made them. They come from release-1.0 (the layout, its sign-off and its views), except where views-1, the first run of the views target on eco-3's database, is named for a comparison that was not repeated.

Views
-----

``make views`` (``flow/views/views.mk``) builds the views from the ECO's final database, its SPEF files and the sign-off constraints, into ``build/flow/views`` unless ``VIEWS`` names another folder. Each step runs only when its inputs change, and its time is added to ``times.txt`` there. ``make views-bad`` shows the two checks of the target failing on bad inputs: the abstract check on a block with a Metal5 shape on a reserved track, and the GDS check on a copy of the GDS whose SRAM cells are empty.

.. list-table:: Views
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tarboro_cfp.gds``
     - the ECO's stream-out, top cell ``tarboro_cfp``, with the SRAMs' layout merged (checked by ``flow/views/gds.py``)
   * - ``tarboro_cfp.lef``
     - abstract: size, signal pins, supply pins on TopMetal1, obstructions by layer
   * - ``abstract_tracks.txt``
     - the check that every reserved Metal5 track over the block is free in the abstract
   * - ``tarboro_cfp_MODE_CORNER.lib``
     - timing model of mode ``func`` or ``shift`` at the ``slow``, ``typ`` or ``fast`` corner
   * - ``tarboro_cfp_MODE_CORNER.sdc``
     - the sign-off constraints of the mode with the port budgets moved to the block's boundary at that corner
   * - ``tarboro_cfp_logic.v``
     - netlist without physical-only cells (fill) and without supply pins
   * - ``tarboro_cfp_physical.v``
     - netlist of every cell, fill included, with ``VDD`` and ``VSS`` connections
   * - ``tarboro_cfp_CORNER.spef``
     - parasitics at sign-off's RC corners: capacitance times 1.12 for ``slow``, nominal for ``typ``, times 0.88 for ``fast``

The SPEF files are the kit's extraction of the final database, run again after the trunk passes. In release-1.0 the slow corner's file equals sign-off's extraction line for line, apart from the header lines; the typical and fast files were not compared. They name instances and nets with their slashes, under the ``|`` divider, as ``tarboro_cfp_logic.v`` does. Read back in OpenROAD with the kit's LEF and the slow Liberty, ``tarboro_cfp_logic.v`` and ``tarboro_cfp_slow.spef`` timed mode ``func`` to the sign-off slack, +0.120 ns setup and +0.057 ns hold. Every driver was annotated except the outputs of 674 clock-tree load cells, which drive nothing, and the two unread address bits (views-1, on eco-3's views; not repeated on release-1.0's).

Placement
---------

The abstract's origin is the die's lower left corner. The block may be placed in R0 or MY. Both keep the reserved Metal5 tracks at the phase given below. MX and R180 move them to y = 0.00 um modulo 1.68 um in the block's coordinates, because the block's height is not a multiple of 1.68 um, and the chip's track grid must then follow.

Pins
----

The stream enters on the west edge and the result and APB ports leave on the east edge, beside the outer SRAM column's middle band. ``clk``, ``rst_n`` and the test ports are on the south edge in the western third. Signal pins are on Metal3 on the west and east edges and on Metal2 on the south edge, each 0.20 um wide. Position is the pin's centre along its edge.

The table below is written by ``scripts/pin_table.py`` from the abstract and ``tarboro_cfp_func_slow.sdc``, and is written again from each new pair of views. Each budget is the part of the clock period that the chip may use outside the block (input) or that the chip needs after the block (output), counted from the mean clock arrival at the block's registers, as the sign-off constraints give it. Inputs were signed off driven by the cell named, outputs with the load named. The boundary constraints add the arrival of the reference register to each budget (``tarboro_cfp_func_slow.sdc`` lists it), so that the budget counts from the clock port. In mode ``shift`` every port has 20 ns against its chain's clock.

.. pin table, written by scripts/pin_table.py

.. list-table:: Signal pins (mode func)
   :header-rows: 1
   :widths: 20 8 8 10 16 24 14

   * - Port
     - Direction
     - Edge
     - Layer
     - Position (um)
     - Timing budget
     - Driver or load
   * - ``bf_valid``
     - input
     - west
     - Metal3
     - y 413.70
     - 3.75 ns input, clk
     - sg13g2_buf_4
   * - ``bf_depth[7:0]``
     - input
     - west
     - Metal3
     - y 415.38 to 1047.06
     - 3.75 ns input, clk
     - sg13g2_buf_4
   * - ``bf_polarity``
     - input
     - west
     - Metal3
     - y 418.74
     - 3.75 ns input, clk
     - sg13g2_buf_4
   * - ``bf_first``
     - input
     - west
     - Metal3
     - y 422.10
     - 3.75 ns input, clk
     - sg13g2_buf_4
   * - ``bf_line[5:0]``
     - input
     - west
     - Metal3
     - y 493.50 to 572.46
     - 3.75 ns input, clk
     - sg13g2_buf_4
   * - ``bf_data[127:0]``
     - input
     - west
     - Metal3
     - y 995.82 to 1114.26
     - 3.75 ns input, clk
     - sg13g2_buf_4
   * - ``clk``
     - input
     - south
     - Metal2
     - x 20.16
     - clock clk, 8.333 ns
     - sg13g2_buf_8
   * - ``rst_n``
     - input
     - south
     - Metal2
     - x 39.84
     - 8.333 ns to its synchronizer (max delay)
     - sg13g2_buf_4
   * - ``scan_en``
     - input
     - south
     - Metal2
     - x 40.80
     - held at 0 (case analysis)
     - sg13g2_buf_4
   * - ``scan_in[7:0]``
     - input
     - south
     - Metal2
     - x 43.68 to 909.60
     - 3.75 ns input, clk
     - sg13g2_buf_4
   * - ``scan_out[7:0]``
     - output
     - south
     - Metal2
     - x 44.64 to 903.84
     - 3.30 ns output, clk
     - 20 fF
   * - ``test_mode``
     - input
     - south
     - Metal2
     - x 897.12
     - held at 0 (case analysis)
     - sg13g2_buf_4
   * - ``scan_out[8]``
     - output
     - south
     - Metal2
     - x 898.08
     - 20.00 ns output, apb_clk
     - 20 fF
   * - ``scan_in[8]``
     - input
     - south
     - Metal2
     - x 904.80
     - 20.00 ns input, apb_clk
     - sg13g2_buf_4
   * - ``apb_prdata[31:0]``
     - output
     - east
     - Metal3
     - y 834.54 to 906.78
     - 20.00 ns output, apb_clk
     - 20 fF
   * - ``apb_pwdata[31:0]``
     - input
     - east
     - Metal3
     - y 835.38 to 907.62
     - 20.00 ns input, apb_clk
     - sg13g2_buf_4
   * - ``apb_paddr[11:0]``
     - input
     - east
     - Metal3
     - y 839.58 to 912.66
     - 20.00 ns input, apb_clk
     - sg13g2_buf_4
   * - ``apb_pwrite``
     - input
     - east
     - Metal3
     - y 843.78
     - 20.00 ns input, apb_clk
     - sg13g2_buf_4
   * - ``apb_penable``
     - input
     - east
     - Metal3
     - y 850.50
     - 20.00 ns input, apb_clk
     - sg13g2_buf_4
   * - ``apb_psel``
     - input
     - east
     - Metal3
     - y 853.02
     - 20.00 ns input, apb_clk
     - sg13g2_buf_4
   * - ``res_ready``
     - input
     - east
     - Metal3
     - y 860.58
     - 3.30 ns input, clk
     - sg13g2_buf_4
   * - ``apb_pslverr``
     - output
     - east
     - Metal3
     - y 868.14
     - 20.00 ns output, apb_clk
     - 20 fF
   * - ``apb_pready``
     - output
     - east
     - Metal3
     - y 880.74
     - 20.00 ns output, apb_clk
     - 20 fF
   * - ``apb_rst_n``
     - input
     - east
     - Metal3
     - y 889.14
     - 8.333 ns to its synchronizer (max delay)
     - sg13g2_buf_4
   * - ``res_data[63:0]``
     - output
     - east
     - Metal3
     - y 890.82 to 1118.46
     - 3.30 ns output, clk
     - 20 fF
   * - ``res_valid``
     - output
     - east
     - Metal3
     - y 900.90
     - 3.30 ns output, clk
     - 20 fF
   * - ``apb_clk``
     - input
     - east
     - Metal3
     - y 908.46
     - clock apb_clk, 40.000 ns
     - sg13g2_buf_8

Generated from the abstract and the boundary constraints of mode func at the slow corner (closing-3).

.. end of pin table

Timing
------

The timing models were written by ``write_timing_model`` in one OpenROAD session for each mode and corner, from the routed database and the corner's SPEF, with the sign-off constraints less their ``set_driving_cell`` lines. With a driving cell on the clock port the tool would count it into every arc. The clock's path inside the block is part of each model, from the clock port on. The scan flops' checks do not depend on ``scan_en``, so the models of the two modes differ by less than 0.01 ns except at ``rst_n`` and ``apb_rst_n``, which reach the registers directly in mode ``shift`` because ``test_mode`` bypasses the synchronizers there. The Liberty of the standard cells is the flow's, as sign-off reads it. The SRAMs have no view at -40 C, so their -55 C view stands for the fast corner, as in sign-off.

The boundary constraints keep everything of the sign-off constraints except the reference pins. Each input or output delay is moved by the reference register's late clock arrival for ``-max`` and its early one for ``-min``, which is how the timer applies a reference pin. When the block was timed with a boundary file in place of the sign-off constraints, the worst setup and hold slack of every constrained port (598 figures) stayed within 0.1 ps of its sign-off value. This was compared for mode ``func`` at all three corners and for mode ``shift`` at the slow and fast corners, not at the typical one (views-1, on eco-3's views; not repeated on release-1.0's).

Clocks
------

``clk`` enters at x = 20.16 um on the south edge (Metal2) and ``apb_clk`` at y = 844.62 um on the east edge (Metal3). The two clocks are asynchronous, and the block times their crossings itself. Insertion is the latest rising arrival at a register or SRAM clock pin, and skew the spread of those arrivals, without derates.

.. table:: Clock insertion and skew (release-1.1)

   =======  =====================  ==========  ==========  ============================  ============
   Corner   ``clk`` insertion      ``clk``     ``clk``     ``apb_clk`` insertion         ``apb_clk``
            (ns)                   skew (ns)   mean (ns)   (ns)                          skew (ns)
   =======  =====================  ==========  ==========  ============================  ============
   slow     2.949                  0.321       2.777       1.489                         0.538
   typical  1.991                  0.331       1.832       1.044                         0.421
   fast     1.435                  0.313       1.291       0.776                         0.344
   =======  =====================  ==========  ==========  ============================  ============

The figures are ``scripts/clock_skew.tcl``'s on release-1.1 build 4's database; the means are over all ``clk`` sinks. The specification's limits are 3.0 ns of insertion and 0.6 ns of skew at every corner. The APB registers sit in two groups about 420 um apart, which gives ``apb_clk`` its spread.

The chip's tree must deliver ``clk`` to the block's pin earlier than to the chip's own registers that exchange data with the block, by the block's mean insertion (2.777 ns at the slow corner). The port budgets count from that mean, so any difference between the chip's registers and it comes out of the budgets. The models carry the insertion as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, from which a tree builder that reads them can balance the pin. The same applies to ``apb_clk`` with its mean of 1.29 ns. The block's insertion falls from slow to fast by 1.51 ns, so a chip tree of similar cells and wire tracks it best.

Resets
------

``rst_n`` and ``apb_rst_n`` are active low and asserted asynchronously. Each is released through a two-stage synchronizer in its own domain, bypassed while ``test_mode`` is 1. The constraints require each assertion to reach its synchronizer within 8.333 ns of the pin.

.. table:: Resets

   =============  ==============  ===================================================================================
   Reset          Minimum length  What it does alone
   =============  ==============  ===================================================================================
   ``rst_n``      4 ``clk``       The core logic returns to its reset state (disabled, FIFO empty, counters, sticky bits and ``DONE`` zero, perfusion idle), the stream is ignored and ``res_valid`` is low. The core takes the first snapshot after the reset as its configuration and the next one as its command baseline, so no ARM or CLEAR is replayed. Until that baseline is taken, at most 24 ``apb_clk`` cycles after the release, a write that sets ARM or CLEAR waits with ``apb_pready`` low.
   ``apb_rst_n``  4 ``apb_clk``   The registers return to their reset values, so the core is disabled and takes the default settings at its next ensemble boundary. ``apb_pready`` stays low until the core's command sequence has come back. The core's counters and perfusion state are kept.
   =============  ==============  ===================================================================================

An ARM or CLEAR that the core has not yet accepted when either reset is asserted is dropped, and software writes it again.

Scan
----

Every flip-flop of the block is a scan flop, on one of nine chains. Chains never mix clocks.

.. table:: Scan chains (release-1.1)

   =======  ================  =================  ===========  ================
   Chains   In                Out                Clock        Length
   =======  ================  =================  ===========  ================
   0 to 7   ``scan_in[7:0]``  ``scan_out[7:0]``  ``clk``      1,063 or 1,064 flops
   8        ``scan_in[8]``    ``scan_out[8]``    ``apb_clk``  137 flops
   =======  ================  =================  ===========  ================

In shift mode ``scan_en`` and ``test_mode`` are 1, both clocks run at 25 MHz and every scan port has a budget of 20 ns against its chain's clock (``tarboro_cfp_shift_*``). In function ``scan_en`` and ``test_mode`` must be held at 0. The shift check flushed every chain in a simulation without delays and checked every flop at its place in the stitch step's order (release-1.1 build 4), so chain order and connectivity are shown and shift hold is shown only by the timing of mode ``shift``.

Power
-----

The supplies are ``VDD`` and ``VSS``, each with 41 pin shapes on TopMetal1, 2.20 um wide and running north to south. Each has 36 straps over the full core height every 75.6 um, the ``VSS`` strap 4.4 um west of its ``VDD`` strap, and five shorter straps near the east edge. TopMetal2 carries nothing of the block. The chip's grid feeds the block by TopMetal2 stripes running east to west over it, joined to each TopMetal1 strap by TopVia2 where they cross, as a macro grid of connections only. Every strap of a supply must be reached, because the drop below was computed with all of them fed.

.. table:: Power (release-1.1 build 4)

   ==============================  ============================  ========================
   Figure                          Measured                      Specification
   ==============================  ============================  ========================
   static drop on ``VDD``          0.089% (1.06 mV)              3% per rail
   static drop on ``VSS``          0.075% (0.90 mV)              3% per rail
   power, sustained workload       81.18 mW at the typical       90 mW
                                   corner over the stream
                                   window, 29.81 mW in the
                                   SRAMs
   DC current density, workload    0.401 of the limit at worst   technology LEF limits
                                   (Via1 to Via4)
   ==============================  ============================  ========================

The drop was computed with ideal supplies at the 41 pin shapes of each rail, so the chip's grid and its drop come on top. The power window runs from the workload run's first stream word to its last (2,070 to 206,875 ns of the run's 262,375 ns), so the configuration over APB before the stream and the idle cycles after it are left out. Release 1.0 gave 130.09 mW averaged over its whole run, window and all.

Reserved Metal5 tracks
----------------------

The chip routes beamformer-to-host nets over the block on Metal5. The block's Metal5 track grid has the LEF pitch of 0.42 um from the core origin at y = 11.34 um, and tracks 0, 4, 8 and so on of it are the chip's. In the block's coordinates they lie at y = 1.26 + 1.68 k um, k = 0 to 1022, 1023 tracks across the full width of the die. A wire on one must be of minimum width (0.20 um) and centred on the track.

The abstract's Metal5 obstruction is a band of 1.00 um between each two reserved tracks, which leaves 0.24 um to a minimum-width wire on the track, the wide-wire spacing that a router applies to the band. The block's own Metal5 shapes keep at least 0.21 um to such a wire, and the straps, which are 1.00 um wide at most, keep 0.24 um (compliance rule c, 0 exceptions in release-1.0). Signal wires of the block on the tracks next to a reserved one reach 0.02 um beyond the band, at 0.22 um from the reserved wire, which the narrow-wire spacing allows. The abstract leaves that sliver out. ``scripts/abstract_tracks.py`` reads the abstract and passes only when every reserved track over the block is free of obstruction by this spacing and TopMetal2 has no obstruction. It passed on release-1.0's abstract (1023 of 1023 tracks free) and failed, as it must, on the abstract of a copy of the block with a Metal5 shape on track 0 (``make views-bad``).

.. table:: Layers over the block

   ===============  =============================================================================
   Layer            For the chip
   ===============  =============================================================================
   Metal1 to 4      obstructed, apart from a pitch of clearance around the signal pins
   Metal5           the reserved tracks only
   TopMetal1        obstructed outside the supply pins, with a clearance of 3.28 um around each
   TopMetal2        free, for the supply grid and any routing
   ===============  =============================================================================

What was not checked
--------------------

The following rest on an estimate or on a check that was not made.

- DRC ran the kit's main deck only (590 rules, no marker). The deck's extra rules were left out, as at release, and density was not checked (release-1.1 build 4).
- The SRAMs are black boxes to DRC and LVS. Their layout is the kit's, merged into the GDS but not checked inside.
- Equivalence was compared with ``scan_en`` and ``test_mode`` at 0, without ``scan_out``. In release-1.1 build 4 the final netlist was proved equal to the synthesized one at every compare point, but its match with the RTL left 13 of 28,953 compare points (in the estimator's ``meta_q``) on 20,000 random cycles rather than a proof.
- Power is taken at the typical corner only, on the SRAMs' typical Liberty, and from an activity run without cell delays, so glitch power is left out.
- The drop of 0.089% on VDD and 0.075% on VSS is static, with ideal supplies at the block's pins, and the SRAMs enter it as the abstracts that the layout database holds, without their inner grids (release-1.1 build 4).
- SRAM timing in every model and sign-off rests on the kit's Liberty. At the fast corner it is the -55 C view beside cells at -40 C.
- The abstract has no antenna values, like any abstract OpenROAD writes. Nets across the block's edge can then break the antenna rule in the chip's GDS while the router's check passes, so the chip should place a diode beside each input of the block and each gate that the block drives.
- DC current density was judged at the sustained workload's activity, from sign-off's IR currents. At the timer's default activity the rail stacks' Via1 cuts would carry several times their limit, so a use of the block at a much higher activity than the workload needs the figure again.
- The timing models were not compared with flat timing of the block inside the chip. The boundary constraints of mode ``shift`` at the typical corner were not compared with sign-off.
