// Clock-gate enables of the lanes, the estimator, the perfusion unit and the result FIFO, bound to every
// clock-gate cell
`timescale 1ns/1ps

module cfp_gate_check (
  input logic CLK,
  input logic GATE
);

  typedef enum int {
    UNIT_LANE,
    UNIT_ESTIMATOR,
    UNIT_PERFUSION,
    UNIT_ACCUMULATOR,
    UNIT_PIXEL_CAPTURE,
    UNIT_READOUT,
    UNIT_ENTRY,
    UNIT_UNKNOWN
  } unit_t;

  // The lanes must be shut once the stream has been quiet long enough for a sweep to have started and
  // shown words, and the result port has been empty since.
  localparam int LANE_QUIET_CYCLES = 128;
  localparam int LANE_EMPTY_CYCLES = 32;

  // An estimator word takes the accumulator's edge of its own and seven more, through its last stage.
  localparam int ACCUMULATOR_EDGES = 7;

  string path;
  unit_t unit;
  int    entry;
  int    edges_since_word;

  function automatic int find(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return i;
      end
    end
    return -1;
  endfunction

  // unit from the instance path, and the entry number of a result FIFO gate
  initial begin
    path = $sformatf("%m");
    entry = -1;
    if (find(path, "u_lane.u_") >= 0) begin
      unit = UNIT_LANE;
    end else if (find(path, "u_estimator.u_clock_gate") >= 0) begin
      unit = UNIT_ESTIMATOR;
    end else if (find(path, "u_perfusion.u_clock_gate") >= 0) begin
      unit = UNIT_PERFUSION;
    end else if (find(path, "u_perfusion.u_accumulator.u_clock_gate") >= 0) begin
      unit = UNIT_ACCUMULATOR;
    end else if (find(path, "u_perfusion.u_capture_clock_gate") >= 0) begin
      unit = UNIT_PIXEL_CAPTURE;
    end else if (find(path, "u_perfusion.u_readout_clock_gate") >= 0) begin
      unit = UNIT_READOUT;
    end else if (find(path, "u_result_port.g_entry[") >= 0) begin
      unit = UNIT_ENTRY;
      entry = path.substr(find(path, "g_entry[") + 8, path.len() - 1).atoi();
    end else begin
      unit = UNIT_UNKNOWN;
    end
    #1;
    case (unit)
      UNIT_LANE: begin
        tarboro_cfp_tb.u_tracker.lane_gates_bound++;
      end
      UNIT_ESTIMATOR: begin
        tarboro_cfp_tb.u_tracker.estimator_gates_bound++;
      end
      UNIT_PERFUSION, UNIT_ACCUMULATOR, UNIT_PIXEL_CAPTURE, UNIT_READOUT: begin
        tarboro_cfp_tb.u_tracker.perfusion_gates_bound++;
      end
      UNIT_ENTRY: begin
        tarboro_cfp_tb.u_tracker.entry_gates_bound++;
      end
      default: begin
        tarboro_cfp_tb.fail($sformatf("%s: clock gate of no known unit", path));
      end
    endcase
  end

  // Enables are judged in the middle of the cycle, when the tracker's model of the cycle is complete. Every gate
  // is on the free clock, so each is judged in every cycle.
  always @(negedge CLK) begin
    if (!tarboro_cfp_tb.rst_n || tarboro_cfp_tb.u_tracker.estimator_write()) begin
      edges_since_word = 0;
    end else if (GATE) begin
      edges_since_word++;
    end
    if (tarboro_cfp_tb.judging && tarboro_cfp_tb.rst_n && tarboro_cfp_tb.u_tracker.released_cycles > 16) begin
      case (unit)
        UNIT_LANE: begin
          if (GATE && tarboro_cfp_tb.u_tracker.quiet_cycles >= LANE_QUIET_CYCLES
              && tarboro_cfp_tb.u_tracker.empty_cycles >= LANE_EMPTY_CYCLES) begin
            tarboro_cfp_tb.fail($sformatf("%s: lane clock open with the stream and the result port idle", path));
          end
        end
        UNIT_ESTIMATOR: begin
          if (!GATE && tarboro_cfp_tb.u_tracker.estimator_due) begin
            tarboro_cfp_tb.fail($sformatf("%s: estimator clock closed with %0d words in flight and no stall", path,
                                          tarboro_cfp_tb.u_tracker.words_in_flight));
          end
          if (GATE && !tarboro_cfp_tb.u_tracker.estimator_due) begin
            tarboro_cfp_tb.fail($sformatf("%s: estimator clock open with %0d words in flight, stall %0b", path,
                                          tarboro_cfp_tb.u_tracker.words_in_flight,
                                          tarboro_cfp_tb.u_tracker.stalled));
          end
        end
        UNIT_PERFUSION: begin
          if (GATE && tarboro_cfp_tb.u_tracker.arm_write_time < tarboro_cfp_tb.u_tracker.core_reset_start) begin
            tarboro_cfp_tb.fail($sformatf("%s: perfusion clock open with no ARM since the core reset", path));
          end
        end
        UNIT_ACCUMULATOR: begin
          if (GATE && edges_since_word > ACCUMULATOR_EDGES) begin
            tarboro_cfp_tb.fail($sformatf("%s: accumulator clock open %0d edges after the last estimator word", path,
                                          edges_since_word));
          end
        end
        UNIT_PIXEL_CAPTURE: begin
          if (GATE && !tarboro_cfp_tb.u_tracker.pixel_read_previous) begin
            tarboro_cfp_tb.fail($sformatf("%s: pixel capture clock open with no pixel read in the cycle before", path));
          end
        end
        UNIT_READOUT: begin
          if (GATE && !tarboro_cfp_tb.dut.status_readout) begin
            tarboro_cfp_tb.fail($sformatf("%s: read-out clock open outside the drain and the read-out", path));
          end
        end
        UNIT_ENTRY: begin
          if (GATE && !tarboro_cfp_tb.u_tracker.entry_due(entry)) begin
            tarboro_cfp_tb.fail($sformatf("%s: result FIFO entry %0d clock open without a push to it", path, entry));
          end
          if (!GATE && tarboro_cfp_tb.u_tracker.entry_due(entry)) begin
            tarboro_cfp_tb.fail($sformatf("%s: result FIFO entry %0d clock closed at a push to it", path, entry));
          end
        end
        default: begin
        end
      endcase

      // The perfusion unit's other gates carry no term of its gate, whose clock keeps the pixel memories in
      // step with them, so each must be shut whenever that gate is.
      if (GATE && !tarboro_cfp_tb.dut.u_perfusion.gate_enable
          && (unit == UNIT_ACCUMULATOR || unit == UNIT_PIXEL_CAPTURE || unit == UNIT_READOUT)) begin
        tarboro_cfp_tb.fail($sformatf("%s: clock open with the perfusion unit's clock shut", path));
      end
    end
  end

endmodule
