// APB registers of the block and the APB side of the register handshake. A
// free-running four-phase handshake carries a snapshot of the configuration
// and of the ARM and CLEAR sequence bits to the core and brings a status
// snapshot back; snapshot registers load only as a handshake starts and are
// never reset.
//
// After apb_rst_n this side first waits until the synchronized acknowledge
// has been low for three cycles, so a capture that the reset cut short in the
// core ends before a new snapshot loads. Its snapshots carry sequence_valid = 0
// and apb_pready stays low until a status snapshot returns; it then takes the
// core's accepted sequence bits as its own (or keeps its reset bits if the
// core has no baseline yet), so a reset of this side alone never replays a
// command. After a reset of the core, a write that sets ARM or CLEAR waits
// with apb_pready low until the core has taken its command baseline. The
// synchronizer of that state is reset by rst_n synchronized to apb_clk, so
// the hold starts as soon as rst_n is asserted.
module cfp_apb_regs (
  input  logic        apb_clk,
  input  logic        apb_reset_n,
  input  logic        core_reset_apb_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        reset_n,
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

  localparam logic [31:0] BLOCK_ID = 32'h43465031;

  // registers
  logic        enable;
  logic [4:0]  ensemble_length;
  logic [6:0]  decimation;
  logic [6:0]  lines_per_frame;
  logic [6:0]  frame_count;
  logic        arm_sequence;
  logic        clear_sequence;
  logic [12:0] status;
  logic [15:0] error_count;
  logic [15:0] drops;
  logic        arm_accepted;
  logic        clear_accepted;
  logic        baseline;
  logic        pending;

  // handshake
  logic        request;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic [1:0]  quiet;
  logic        started;
  logic        snapshot_enable;
  logic [4:0]  snapshot_ensemble_length;
  logic [6:0]  snapshot_decimation;
  logic [6:0]  snapshot_lines_per_frame;
  logic [6:0]  snapshot_frame_count;
  logic        snapshot_arm;
  logic        snapshot_clear;
  logic        snapshot_sequence_valid;
  logic [12:0] returned_status;
  logic [15:0] returned_error_count;
  logic [15:0] returned_drop_count;
  logic        returned_arm;
  logic        returned_clear;
  logic        returned_baseline;
  logic        command_ready;
  logic        command_ready_sync;

  // access decode
  logic [9:0]  index;
  logic        mapped;
  logic        legal;
  logic        command;
  logic        blocked;
  logic        complete;
  logic [31:0] read_value;

  cfp_core_registers u_core_registers (
    .clk                      (clk),
    .reset_n                  (reset_n),
    .request                  (request),
    .snapshot_enable          (snapshot_enable),
    .snapshot_ensemble_length (snapshot_ensemble_length),
    .snapshot_decimation      (snapshot_decimation),
    .snapshot_lines_per_frame (snapshot_lines_per_frame),
    .snapshot_frame_count     (snapshot_frame_count),
    .snapshot_arm             (snapshot_arm),
    .snapshot_clear           (snapshot_clear),
    .snapshot_sequence_valid  (snapshot_sequence_valid),
    .acknowledge              (acknowledge),
    .returned_status          (returned_status),
    .returned_error_count     (returned_error_count),
    .returned_drop_count      (returned_drop_count),
    .returned_arm             (returned_arm),
    .returned_clear           (returned_clear),
    .returned_baseline        (returned_baseline),
    .command_ready            (command_ready),
    .cfg_enable               (cfg_enable),
    .cfg_ensemble_length      (cfg_ensemble_length),
    .cfg_decimation           (cfg_decimation),
    .cfg_lines_per_frame      (cfg_lines_per_frame),
    .cfg_frame_count          (cfg_frame_count),
    .arm                      (arm),
    .status_enabled           (status_enabled),
    .status_armed             (status_armed),
    .status_readout           (status_readout),
    .status_done              (status_done),
    .status_frame             (status_frame),
    .error_pulse              (error_pulse),
    .drop_valid               (drop_valid),
    .drop_count               (drop_count),
    .line_error               (line_error)
  );

  cfp_sync_bit u_sync_bit (
    .clk      (apb_clk),
    .reset_n  (apb_reset_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  cfp_sync_bit u_ready_sync (
    .clk      (apb_clk),
    .reset_n  (core_reset_apb_n),
    .data_in  (command_ready),
    .data_out (command_ready_sync)
  );

  // request, and the settling wait after reset
  always_ff @(posedge apb_clk or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      request <= 1'b0;
      quiet <= '0;
      started <= 1'b0;
    end else begin
      if (acknowledge_sync) begin
        quiet <= '0;
      end else if (quiet != 2'd3) begin
        quiet <= quiet + 2'd1;
      end
      if (quiet == 2'd3) begin
        started <= 1'b1;
      end
      if (!request && !acknowledge_sync && (started || quiet == 2'd3)) begin
        request <= 1'b1;
      end else if (request && acknowledge_sync) begin
        request <= 1'b0;
      end
    end
  end

  // configuration snapshot, loaded only as a request starts and never reset
  always_ff @(posedge apb_clk) begin
    if (!request && !acknowledge_sync && (started || quiet == 2'd3)) begin
      snapshot_enable <= enable;
      snapshot_ensemble_length <= ensemble_length;
      snapshot_decimation <= decimation;
      snapshot_lines_per_frame <= lines_per_frame;
      snapshot_frame_count <= frame_count;
      snapshot_arm <= arm_sequence;
      snapshot_clear <= clear_sequence;
      snapshot_sequence_valid <= baseline;
    end
  end

  assign pending = arm_sequence != arm_accepted || clear_sequence != clear_accepted;

  // access decode, with the write legality of each register
  assign index = apb_paddr[11:2];
  assign mapped = index <= 10'd8;

  always_comb begin
    case (index)
      10'd2:   legal = apb_pwdata inside {32'd4, 32'd6, 32'd8, 32'd10, 32'd12, 32'd14, 32'd16};
      10'd3:   legal = apb_pwdata inside {32'd1, 32'd2, 32'd4, 32'd8, 32'd16, 32'd32, 32'd64};
      10'd4:   legal = apb_pwdata >= 32'd1 && apb_pwdata <= 32'd64;
      10'd5:   legal = apb_pwdata >= 32'd2 && apb_pwdata <= 32'd64;
      default: legal = mapped;
    endcase
  end

  assign command = apb_pwrite && index == 10'd1 && (apb_pwdata[1] || apb_pwdata[2]);
  assign blocked = !baseline || (command && (pending || !command_ready_sync));
  assign complete = apb_psel && apb_penable && apb_pready;

  always_comb begin
    case (index)
      10'd0:   read_value = BLOCK_ID;
      10'd1:   read_value = {31'd0, enable};
      10'd2:   read_value = {27'd0, ensemble_length};
      10'd3:   read_value = {25'd0, decimation};
      10'd4:   read_value = {25'd0, lines_per_frame};
      10'd5:   read_value = {25'd0, frame_count};
      10'd6:   read_value = {18'd0, status[12:7], pending, status[6:0]};
      10'd7:   read_value = {16'd0, error_count};
      10'd8:   read_value = {16'd0, drops};
      default: read_value = '0;
    endcase
  end

  // zero wait states, except after either reset and for a command behind another
  always_ff @(posedge apb_clk or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      apb_pready <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else if (apb_psel && !complete && !blocked) begin
      apb_pready <= 1'b1;
      apb_prdata <= (apb_pwrite || !mapped) ? '0 : read_value;
      apb_pslverr <= apb_pwrite ? !legal : !mapped;
    end else begin
      apb_pready <= 1'b0;
    end
  end

  // register writes and returned status
  always_ff @(posedge apb_clk or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      enable <= 1'b0;
      ensemble_length <= 5'd8;
      decimation <= 7'd8;
      lines_per_frame <= 7'd8;
      frame_count <= 7'd16;
      arm_sequence <= 1'b0;
      clear_sequence <= 1'b0;
      status <= '0;
      error_count <= '0;
      drops <= '0;
      arm_accepted <= 1'b0;
      clear_accepted <= 1'b0;
      baseline <= 1'b0;
    end else begin
      if (request && acknowledge_sync) begin
        status <= returned_status;
        error_count <= returned_error_count;
        drops <= returned_drop_count;
        arm_accepted <= returned_arm;
        clear_accepted <= returned_clear;
        baseline <= 1'b1;
        if (!baseline && returned_baseline) begin
          arm_sequence <= returned_arm;
          clear_sequence <= returned_clear;
        end
      end

      if (complete && apb_pwrite && legal) begin
        case (index)
          10'd1: begin
            enable <= apb_pwdata[0];
            arm_sequence <= arm_sequence ^ apb_pwdata[1];
            clear_sequence <= clear_sequence ^ apb_pwdata[2];
          end
          10'd2: ensemble_length <= apb_pwdata[4:0];
          10'd3: decimation <= apb_pwdata[6:0];
          10'd4: lines_per_frame <= apb_pwdata[6:0];
          10'd5: frame_count <= apb_pwdata[6:0];
          default: begin
          end
        endcase
      end
    end
  end

endmodule
