// Perfusion unit: after an arm it follows frames and lines in the estimator
// words, sums pixel powers into S0 and U per pixel over F frames, then reads
// every pixel out with its replenishment fit. Control runs on the free clock
// and the pixel memories on the unit's gated clock. The accumulation, the
// capture of the pixel read data and the read-out each have a gate of their
// own on the free clock, open only while the unit's gate is open, and in
// acquisition the accumulation steps with the estimator. Each ARM drops the
// accumulator's items and zeroes both pixel memories, alongside the first
// ensemble if it comes during the clear.
module cfp_perfusion #(
  parameter int NUM_LANES = 4
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        arm,
  input  logic [6:0]  cfg_decimation,
  input  logic [6:0]  cfg_lines_per_frame,
  input  logic [6:0]  cfg_frame_count,
  input  logic        advance,
  input  logic        item_valid,
  input  logic        item_bad,
  input  logic [1:0]  item_lane,
  input  logic [7:0]  item_depth,
  input  logic [23:0] item_power,
  input  logic [5:0]  item_line,
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready,
  output logic        status_armed,
  output logic        status_readout,
  output logic        status_done,
  output logic [5:0]  status_frame,
  output logic        line_error
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    ACQUIRE,
    DRAIN,
    READOUT
  } state_t;

  state_t      state;
  logic        gate_enable;
  logic        unit_clk;
  logic [2:0]  decimation_log2;
  logic [6:0]  lines_per_frame;
  logic [6:0]  frame_count;
  logic [5:0]  frame_index;
  logic [5:0]  frames_started;
  logic [5:0]  previous_line;
  logic [5:0]  current_line;
  logic        ensemble_accumulate;
  logic        acquisition_bad;
  logic        take;
  logic        first_word;
  logic        last_word;
  logic        new_frame;
  logic        final_frame;
  logic        ends_acquisition;
  logic        line_in_range;
  logic        accumulate;
  logic        first_frame;
  logic        check;
  logic        check_error;
  logic        check_error_current;
  logic        step;
  logic [2:0]  arm_decimation_log2;
  logic        accumulator_busy;
  logic        readout_start;
  logic        readout_finished;
  logic [63:0] pixel_data [2];
  logic [63:0] read_data [2];
  logic        accumulator_read;
  logic        accumulator_read_select;
  logic [8:0]  accumulator_read_address;
  logic        accumulator_write;
  logic        accumulator_write_select;
  logic [8:0]  accumulator_write_address;
  logic [63:0] accumulator_write_data;
  logic        readout_read;
  logic        readout_read_select;
  logic [8:0]  readout_read_address;
  logic [9:0]  clear_count;
  logic        clearing;
  logic [1:0]  accessed;
  logic [1:0]  clear_needed;
  logic [1:0]  clear_write;
  logic        clear_advance;
  logic [1:0][1:0]      row_written;
  logic [1:0][1:0][7:0] last_row;
  logic        settled;

  cfp_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  // item decode
  assign take = advance && item_valid;
  assign first_word = item_lane == 2'd0 && item_depth == 8'd0;
  assign last_word = item_lane == 2'(NUM_LANES - 1) && item_depth == 8'd255;
  assign new_frame = item_line == 6'd0;
  assign final_frame = 7'(frame_index) == frame_count - 7'd1;
  assign line_in_range = 7'(item_line) < lines_per_frame;

  // the ensemble that starts frame F ends the acquisition
  assign ends_acquisition = state == ACQUIRE && take && first_word && new_frame && final_frame;

  always_comb begin
    accumulate = 1'b0;
    first_frame = frame_index == '0;
    if (state == WAIT) begin
      accumulate = take && first_word && new_frame;
      first_frame = 1'b1;
    end else if (state == ACQUIRE) begin
      if (first_word) begin
        accumulate = take && line_in_range && !(new_frame && final_frame);
        if (new_frame) begin
          first_frame = 1'b0;
        end
      end else begin
        accumulate = take && ensemble_accumulate;
      end
    end
  end

  // An ensemble seen in the cycle of an ARM belongs to the acquisition that the ARM abandons, so its line is
  // still checked for STATUS. The line check flushes on the same ARM, which keeps the mark out of the new
  // acquisition.
  assign check = state == ACQUIRE && take && first_word;

  always_comb begin
    arm_decimation_log2 = '0;
    for (int i = 1; i < 7; i++) begin
      if (cfg_decimation[i]) begin
        arm_decimation_log2 = 3'(i);
      end
    end
  end

  // arm, frames and lines
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      decimation_log2 <= 3'd3;
      lines_per_frame <= 7'd8;
      frame_count <= 7'd16;
      frame_index <= '0;
      frames_started <= '0;
      previous_line <= '0;
      current_line <= '0;
      ensemble_accumulate <= 1'b0;
      acquisition_bad <= 1'b0;
      status_done <= 1'b0;
    end else if (arm) begin
      state <= WAIT;
      decimation_log2 <= arm_decimation_log2;
      lines_per_frame <= cfg_lines_per_frame;
      frame_count <= cfg_frame_count;
      frame_index <= '0;
      frames_started <= '0;
      ensemble_accumulate <= 1'b0;
      acquisition_bad <= 1'b0;
      status_done <= 1'b0;
    end else begin
      if (check_error_current) begin
        acquisition_bad <= 1'b1;
      end

      case (state)
        WAIT: begin
          if (take && first_word && new_frame) begin
            state <= ACQUIRE;
            frame_index <= '0;
            frames_started <= 6'd1;
            previous_line <= '0;
            current_line <= '0;
            ensemble_accumulate <= accumulate;
            if (accumulate && item_bad) begin
              acquisition_bad <= 1'b1;
            end
          end
        end

        ACQUIRE: begin
          if (take && first_word) begin
            previous_line <= item_line;
            current_line <= item_line;
            ensemble_accumulate <= accumulate;
            // only the first ensemble may meet the clear, so a later one marks the acquisition
            if (accumulate && (item_bad || clearing)) begin
              acquisition_bad <= 1'b1;
            end
            if (ends_acquisition) begin
              state <= DRAIN;
            end else if (new_frame) begin
              frame_index <= frame_index + 6'd1;
              if (frames_started != 6'd63) begin
                frames_started <= frames_started + 6'd1;
              end
            end
          end else if (take && last_word && ensemble_accumulate && 7'(current_line) == lines_per_frame - 7'd1 && final_frame) begin
            state <= DRAIN;
            ensemble_accumulate <= 1'b0;
          end
        end

        DRAIN: begin
          if (settled) begin
            state <= READOUT;
          end
        end

        READOUT: begin
          if (readout_finished) begin
            state <= IDLE;
            status_done <= 1'b1;
          end
        end

        default: begin
        end
      endcase
    end
  end

  assign readout_start = state == DRAIN && settled && !arm;

  cfp_line_check u_line_check (
    .clk             (clk),
    .reset_n         (reset_n),
    .check           (check),
    .flush           (arm),
    .previous_line   (previous_line),
    .line            (item_line),
    .lines_per_frame (lines_per_frame),
    .error           (check_error),
    .error_current   (check_error_current)
  );

  assign line_error = check_error;

  // the unit's clock runs from an arm until the read-out has ended
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= arm || state != IDLE || accumulator_busy;
    end
  end

  // Pixel clear. After an ARM both memories are written with zero at one
  // address a cycle, while the first ensemble may already be summed. An
  // access of the accumulator to a memory comes first, and the clear waits.
  // Frame 0 writes the rows of each memory and half in rising order from row
  // 0, so a row at or below the last one written is skipped, since it holds
  // this acquisition's power. Bit 9 of the count is set when no clear is due.
  assign clearing = !clear_count[9];
  assign settled = !clearing && !accumulator_busy;

  for (genvar j = 0; j < 2; j++) begin : g_clear
    logic half;

    assign half = clear_count[8];
    assign accessed[j] = (accumulator_read && accumulator_read_select == 1'(j))
                      || (accumulator_write && accumulator_write_select == 1'(j));
    assign clear_needed[j] = clearing && !(row_written[j][half] && clear_count[7:0] <= last_row[j][half]);
    assign clear_write[j] = clear_needed[j] && !accessed[j];
  end

  assign clear_advance = clearing && !(clear_needed[0] && accessed[0]) && !(clear_needed[1] && accessed[1]);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      clear_count <= 10'h200;
      row_written <= '0;
      last_row <= '0;
    end else if (arm) begin
      clear_count <= '0;
      row_written <= '0;
    end else begin
      if (clear_advance) begin
        clear_count <= clear_count + 10'd1;
      end
      if (clearing && accumulator_write) begin
        row_written[accumulator_write_select][accumulator_write_address[8]] <= 1'b1;
        last_row[accumulator_write_select][accumulator_write_address[8]] <= accumulator_write_address[7:0];
      end
    end
  end

  // In acquisition the accumulation steps with the estimator, otherwise it
  // drains freely.
  assign step = (state == WAIT || state == ACQUIRE) ? advance : 1'b1;

  // The accumulator's gate needs no term of the unit's gate. Its items come
  // only in the wait and acquire states, which follow an ARM or themselves,
  // and it is busy only after an item, so the unit's gate is open in every
  // cycle in which the accumulator's is.
  cfp_pixel_accumulator #(
    .NUM_LANES (NUM_LANES)
  ) u_accumulator (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .step             (step),
    .flush            (arm),
    .item_valid       (accumulate && !arm),
    .item_lane        (item_lane),
    .item_depth       (item_depth),
    .item_power       (item_power),
    .item_line        (item_line),
    .item_first_frame (first_frame),
    .decimation_log2  (decimation_log2),
    .pixel_data       (pixel_data),
    .read_request     (accumulator_read),
    .read_select      (accumulator_read_select),
    .read_address     (accumulator_read_address),
    .write_request    (accumulator_write),
    .write_select     (accumulator_write_select),
    .write_address    (accumulator_write_address),
    .write_data       (accumulator_write_data),
    .busy             (accumulator_busy)
  );

  // The read-out starts in the drain state and ends, or is abandoned by an
  // ARM, in the drain or read-out state, so it takes no edge outside them.
  // Both states follow a state other than idle, in which the unit's gate
  // opens for the next edge.
  logic readout_open;
  logic readout_clk;

  assign readout_open = state == DRAIN || state == READOUT;

  cfp_clock_gate u_readout_clock_gate (
    .clk       (clk),
    .enable    (readout_open),
    .scan_en   (scan_en),
    .gated_clk (readout_clk)
  );

  cfp_perfusion_readout #(
    .NUM_LANES (NUM_LANES)
  ) u_readout (
    .clk             (readout_clk),
    .reset_n         (reset_n),
    .start           (readout_start),
    .abort           (arm),
    .decimation_log2 (decimation_log2),
    .lines_per_frame (lines_per_frame),
    .frame_count     (frame_count),
    .bad             (acquisition_bad),
    .pixel_data      (pixel_data),
    .read_request    (readout_read),
    .read_select     (readout_read_select),
    .read_address    (readout_read_address),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_ready       (out_ready),
    .finished        (readout_finished)
  );

  // The read data of both pixel memories is captured only after a read, and
  // the output of a memory holds until its next read. A read comes only from
  // a busy accumulator or from the read-out in the drain or read-out state,
  // so the unit's gate is open at the capture edge.
  logic capture_open;
  logic capture_clk;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture_open <= 1'b0;
    end else begin
      capture_open <= accumulator_read || readout_read;
    end
  end

  cfp_clock_gate u_capture_clock_gate (
    .clk       (clk),
    .enable    (capture_open),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  // pixel memories, selected by lane bit 0 with four lanes
  for (genvar j = 0; j < 2; j++) begin : g_pixel
    logic       accumulator_reads;
    logic       accumulator_writes;
    logic       readout_reads;
    logic [8:0] address;

    assign accumulator_reads = accumulator_read && accumulator_read_select == 1'(j);
    assign accumulator_writes = accumulator_write && accumulator_write_select == 1'(j);
    assign readout_reads = readout_read && readout_read_select == 1'(j);
    assign address = accumulator_writes ? accumulator_write_address
                   : accumulator_reads ? accumulator_read_address
                   : clear_write[j] ? clear_count[8:0]
                   : readout_read_address;

    cfp_sram_512x64 u_pixel_ram (
      .clk        (unit_clk),
      .enable     (accumulator_reads || accumulator_writes || clear_write[j] || readout_reads),
      .write      (accumulator_writes || clear_write[j]),
      .address    (address),
      .write_data (accumulator_writes ? accumulator_write_data : '0),
      .write_mask ('1),
      .read_data  (read_data[j])
    );

    // capture of the memory output, with no logic ahead of the flop
    always_ff @(posedge capture_clk or negedge reset_n) begin
      if (!reset_n) begin
        pixel_data[j] <= '0;
      end else begin
        pixel_data[j] <= read_data[j];
      end
    end

    // the accumulation cadence never puts two accesses on one memory
    assert property (@(posedge unit_clk) disable iff (!reset_n) !(accumulator_reads && accumulator_writes));
    assert property (@(posedge unit_clk) disable iff (!reset_n) !(readout_reads && (accumulator_reads || accumulator_writes || clear_write[j])));
  end

  assign status_armed = state == WAIT || state == ACQUIRE;
  assign status_readout = state == DRAIN || state == READOUT;
  assign status_frame = frames_started;

endmodule
