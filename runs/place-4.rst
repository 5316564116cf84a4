place-4: timing-driven placement and shorter stages
===================================================

place-3 missed the placed-slack target of -0.42 ns by far (WNS -5.859 ns). Two things changed for this run.

- ``GPL_TIMING_DRIVEN = 1``. On the place-3 netlist alone it took WNS from -5.859 to -0.753 ns and TNS from -3593 to -141 ns, with the scan chains intact. The placer's own resizing and buffering of the wire-bound paths (the result FIFO's read mux, the sweep enable's fan-out, the sequencer's fan-out to the lanes) did most of it.
- The two deep stages left were split in the RTL. The divider does one restoring step a stage (14 stages), and the perfusion accumulator adds a group in two steps, rounds in a shorter order, and adds U + S0 + power through one 3:2 row. Unplaced, the divider stage went from 6.28 to 3.58 ns and the accumulator's worst stage from 9.15 to 6.57 ns.

``make place FLOW_BUILD=build/lead_flow NUM_CORES=6`` on the committed RTL (30 min, 11 of them in timing-driven global placement):

.. code-block:: text

   == tarboro_cfp_func.sdc on 3_place.odb, slow corner, placement parasitics
   WNS 0.038 ns, TNS 0.000 ns
   g_lane[1].u_lane/power_carry -> new_exponent               0.038   50
   u_perfusion/g_pixel[1].u_pixel_ram/u_macro/A_DOUT -> pixel_data  0.100   3
   g_lane[2].u_lane/imag_carry -> new_imag                    0.238   46
   u_estimator/u_divider/stage_out -> stage_q                 0.869   32
   u_result_port/read_pointer -> res_data                     1.130   20

.. list-table::
   :header-rows: 1

   * - Item
     - place-3
     - place-4
   * - WNS (ns)
     - -5.859
     - +0.038
   * - TNS (ns)
     - -3593
     - 0.000
   * - Cells after synthesis
     - 83,437
     - 86,012
   * - Flip-flops
     - 7,900
     - 8,543
   * - Core (um)
     - 2676.00 x 1674.54
     - 2709.60 x 1697.22
   * - Lane band density
     - 0.64
     - 0.67 to 0.68

``make check-floorplan`` passes every item on this database: outline 1.596:1, utilization 0.503 on the scan-replaced floorplan netlist, ten SRAMs in R0 or MX in the planned columns, channels of 40 um or more, pins on their edges, nine chains of 133 to 1051 flip-flops with clocks never mixed, and 1023 reserved Metal5 tracks blocked.

The slack comes from placement parasitics and ideal clocks. The lanes' sums stage (50 levels) and the pixel memory's read path are the closest, and the clock tree and extraction will move both. The lane bands reach 0.67 to 0.68 density, a little over the 65% that the plan aims at. The divider split cost about 560 more pipeline flip-flops in the estimator.
