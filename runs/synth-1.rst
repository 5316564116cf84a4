synth-1: cell count and lane count
==================================

The first full synthesis of every unit through the flow (``make synth``, with the Sklansky carry map of place-2) gave these counts, from ``build/flow/cells_by_unit.txt``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Buffers
     - Flip-flops
     - Area (um2, typical Liberty)
   * - each ``cfp_lane`` (4)
     - 13,532
     - 1,615
     - 600
     - 145,281
   * - ``cfp_estimator``
     - 16,778
     - 566
     - 2,898
     - 268,367
   * - ``cfp_perfusion``
     - 6,982
     - 565
     - 1,045
     - 103,993
   * - ``cfp_result_port``
     - 3,927
     - 488
     - 1,102
     - 88,221
   * - ``cfp_apb_regs``
     - 1,052
     - 60
     - 255
     - 20,482
   * - ``cfp_stream_in``
     - 581
     - 26
     - 196
     - 14,196
   * - total
     - 83,437
     - 8,174
     - 7,900
     - 1,076,803

The cells column leaves the buffers out, so the block is 83,437 logic cells, about 2.7 times the 31,000 of the plan. Flip-flops (7,900) are close to the planned 7,000, so the excess is combinational. A separate synthesis of one lane alone (Yosys and ABC at the clock period, 9,553 cells) puts about 4,600 cells in the three carry-save trees (about five cells per full adder, since the kit has no full-adder cell), 1,200 in the Booth selection and 1,400 in the block-floating-point add and rounding. That is the outcome that review row R14 warned of. The estimator holds the CORDIC and divider pipelines, one iteration or step a stage.

Lane count
----------

Four lanes give 83,437 logic cells and three would give about 69,900. Three is nearer 31,000, yet both are about twice the plan, so the lane count alone cannot bring the block to its planned size. We keep ``NUM_LANES`` at 4 for the trial. Dropping a lane costs a quarter of the throughput and two of the ten macros of the requirement for a 16% smaller block, while the excess comes from the lane and estimator logic. The area items that remain are the carry-save trees (a leaner reduction), the estimator pipeline registers, and the 16-entry result FIFO held in flip-flops (1,100 of them). The cell count stays open in ``signoff/pending`` until this is settled.
