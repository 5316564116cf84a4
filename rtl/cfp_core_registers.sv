// Core side of the register handshake. It answers each configuration snapshot
// from the APB side with a status snapshot, applies the configuration, turns
// changed ARM and CLEAR sequence bits into one-cycle commands, and keeps the
// error and drop counters and the sticky status bits.
//
// After its own reset the core ignores the sequence bits of the first snapshot
// that it captures, because that snapshot may have been loaded before the reset
// and before a command written just ahead of it. It takes the sequence bits of
// the next snapshot marked valid as its baseline and acts on none of them, so a
// reset of the core alone never replays a command. The APB side holds command
// writes from the reset until that baseline is set, which command_ready
// shows, so a command written after the release acts. It also holds off its first
// acknowledge for 32 cycles: an acknowledge cut short by the reset may still be
// on its way through the APB side's synchronizer, and the status snapshot must
// not change until that side has either taken it or missed it.
module cfp_core_registers (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        request,
  input  logic        snapshot_enable,
  input  logic [4:0]  snapshot_ensemble_length,
  input  logic [6:0]  snapshot_decimation,
  input  logic [6:0]  snapshot_lines_per_frame,
  input  logic [6:0]  snapshot_frame_count,
  input  logic        snapshot_arm,
  input  logic        snapshot_clear,
  input  logic        snapshot_sequence_valid,
  output logic        acknowledge,
  output logic [12:0] returned_status,
  output logic [15:0] returned_error_count,
  output logic [15:0] returned_drop_count,
  output logic        returned_arm,
  output logic        returned_clear,
  output logic        returned_baseline,
  output logic        command_ready,
  output logic        cfg_enable,
  output logic [4:0]  cfg_ensemble_length,
  output logic [6:0]  cfg_decimation,
  output logic [6:0]  cfg_lines_per_frame,
  output logic [6:0]  cfg_frame_count,
  output logic        arm,
  input  logic        status_enabled,
  input  logic        status_armed,
  input  logic        status_readout,
  input  logic        status_done,
  input  logic [5:0]  status_frame,
  input  logic        error_pulse,
  input  logic        drop_valid,
  input  logic [10:0] drop_count,
  input  logic        line_error
);

  logic        request_sync;
  logic [4:0]  holdoff;
  logic        capture;
  logic        baseline;
  logic        first_capture;
  logic        arm_accepted;
  logic        clear_accepted;
  logic        baseline_next;
  logic        arm_next;
  logic        clear_next;
  logic        clear;
  logic [15:0] error_count;
  logic [15:0] drops;
  logic [16:0] drops_sum;
  logic        overrun;
  logic        stream_error;
  logic        line_error_seen;

  cfp_sync_bit u_sync_bit (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign capture = request_sync && !acknowledge && holdoff == '1;

  assign command_ready = baseline;

  // sequence bits after this snapshot
  always_comb begin
    baseline_next = baseline;
    arm_next = arm_accepted;
    clear_next = clear_accepted;
    if (snapshot_sequence_valid) begin
      baseline_next = !first_capture;
      arm_next = snapshot_arm;
      clear_next = snapshot_clear;
    end
  end

  // handshake and commands
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      holdoff <= '0;
      acknowledge <= 1'b0;
      baseline <= 1'b0;
      first_capture <= 1'b1;
      arm_accepted <= 1'b0;
      clear_accepted <= 1'b0;
      arm <= 1'b0;
      clear <= 1'b0;
      cfg_enable <= 1'b0;
      cfg_ensemble_length <= 5'd8;
      cfg_decimation <= 7'd8;
      cfg_lines_per_frame <= 7'd8;
      cfg_frame_count <= 7'd16;
    end else begin
      if (holdoff != '1) begin
        holdoff <= holdoff + 5'd1;
      end
      arm <= capture && baseline && snapshot_sequence_valid && snapshot_arm != arm_accepted;
      clear <= capture && baseline && snapshot_sequence_valid && snapshot_clear != clear_accepted;
      if (capture) begin
        acknowledge <= 1'b1;
        first_capture <= 1'b0;
        baseline <= baseline_next;
        arm_accepted <= arm_next;
        clear_accepted <= clear_next;
        cfg_enable <= snapshot_enable;
        cfg_ensemble_length <= snapshot_ensemble_length;
        cfg_decimation <= snapshot_decimation;
        cfg_lines_per_frame <= snapshot_lines_per_frame;
        cfg_frame_count <= snapshot_frame_count;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // status snapshot, loaded only as the acknowledge rises and never reset
  always_ff @(posedge clk) begin
    if (capture) begin
      returned_status <= {status_frame, line_error_seen, stream_error, overrun, status_done, status_readout,
                          status_armed, status_enabled};
      returned_error_count <= error_count;
      returned_drop_count <= drops;
      returned_arm <= arm_next;
      returned_clear <= clear_next;
      returned_baseline <= baseline_next;
    end
  end

  // counters and sticky bits; an event in the cycle of a clear counts after it
  assign drops_sum = (clear ? 17'd0 : {1'b0, drops}) + 17'(drop_count);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      error_count <= '0;
      drops <= '0;
      overrun <= 1'b0;
      stream_error <= 1'b0;
      line_error_seen <= 1'b0;
    end else begin
      if (clear) begin
        error_count <= '0;
        drops <= '0;
        overrun <= 1'b0;
        stream_error <= 1'b0;
        line_error_seen <= 1'b0;
      end

      if (error_pulse) begin
        stream_error <= 1'b1;
        if (clear) begin
          error_count <= 16'd1;
        end else if (error_count != '1) begin
          error_count <= error_count + 16'd1;
        end
      end

      if (drop_valid) begin
        overrun <= 1'b1;
        drops <= drops_sum[16] ? '1 : drops_sum[15:0];
      end

      if (line_error) begin
        line_error_seen <= 1'b1;
      end
    end
  end

endmodule
