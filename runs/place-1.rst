place-1 and place-2: carry map and the first placed timing
==========================================================

Both runs took the RTL of the working tree at the time (not a commit) through synthesis, floorplan, grid, scan and placement in a scratch build, and timed the placed design at the slow corner with placement parasitics and no timing repair.

place-1 used ``SYNTH_OPERATIONS_ARGS = -booth``, which also drops the flow's carry-lookahead adder map, so every adder was mapped as a ripple chain before ABC.

.. code-block:: text

   WNS -10.610 ns, TNS -3008 ns
   u_estimator/u_divider stage_out -> stage_q            -10.61   depth 57
   u_perfusion/u_accumulator sample -> sums               -5.10   depth 53
   u_result_port read_pointer -> res_data                 -2.86   depth 18
   u_stream_in lane_depth -> lane_data                    -2.07   depth 20

The lanes, whose trees are written out as carry-save logic, were at about -0.95 ns, while every path through a plain ``+`` was far out. place-2 mapped adders with Yosys's Sklansky prefix adder (``-extra-map +/choices/sklansky.v``). Kogge-Stone and Han-Carlson maps ran past 60 s on a 24-bit test adder and were dropped. The divider and perfusion RTL also changed between the two runs, so the gain is not the map's alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Adder map
     - WNS (ns)
     - TNS (ns)
     - Cells
   * - place-1
     - ripple
     - -10.610
     - -3008
     - 82,261
   * - place-2
     - Sklansky
     - -5.312
     - -2168
     - 83,311

place-2's picture showed lanes 0 and 1 spread west of the inner column and lane 2 drawn into the inner column's south band, so the next run placed each lane's cells under a band guide.
