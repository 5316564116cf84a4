place-3: placed trial with scan, grid and manufacturability rules
=================================================================

``make place`` on the committed RTL: synthesis, the outline from 50% utilization, macros by query, pins by edge, the Metal5/TopMetal1 grid with jogged rail stacks, scan replacement and stitching, padding, the reserved Metal5 tracks, and global and detailed placement. The picture is ``placed_trial.png``.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Cells after synthesis
     - 83,437 (8,174 of them buffers), 7,900 flip-flops
   * - Core
     - 2676.00 x 1674.54 um, 50.3% utilization at the floorplan
   * - Lane bands
     - 336.42 um high, 64% density
   * - Middle bands
     - 295.24 um high, estimator 324,000 um2 and perfusion with result port and APB 262,000 um2, 1.50 and 1.21 of their 784-um bands, so both spill into the western strip
   * - Grid
     - 12,384 rail stacks (longest jog 0.84 um), 258 SRAM straps, 1,010 reserved-track blockages
   * - Scan
     - 9 chains, 968 or 969 flip-flops on each ``clk`` chain, 133 on the ``apb_clk`` chain, none ending on a synchronizer's first stage
   * - Gates
     - ``make ci-flow`` and ``make check-floorplan`` pass; ``make check-floorplan-bad`` and ``make ci-checks-bad`` fail as they must

.. code-block:: text

   == tarboro_cfp_func.sdc on 3_place.odb, slow corner, placement parasitics
   WNS -5.859 ns, TNS -3592.778 ns
   u_perfusion/u_accumulator/adding -> write_data                 -5.859   67
   u_estimator/u_divider/stage_q -> stage_q                       -3.885   54
   u_result_port/read_pointer -> res_data                         -3.671   18
   u_estimator/u_sweep_control/pipe_enable -> u_result_port/entries  -3.642   16
   u_stream_in/lane_depth -> lane_data                            -3.109   22
   g_lane[0].u_lane/use_old -> imag_sum                           -1.708   38

The worst paths are RTL depth, not placement: the perfusion accumulator does its group add, rounding and pixel add in one stage, and a divider stage holds more than one restoring step. The result FIFO's read mux, the sweep enable's fan-out into the FIFO and the sequencer's fan-out to four lanes across the die are wire-bound and want duplicated or retimed registers. The slack target for this stage, -0.42 ns, is not met. ``signoff run --early`` on the placed database gives SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passing, once the scan ports have their functional-mode budgets in ``signoff/tarboro_cfp.toml``.
