// Port-stream tracker of the internal memory and clock-gate checks, bound into the bench
`timescale 1ns/1ps

module cfp_stream_tracker (
  input logic        clk,
  input logic        rst_n,
  input logic        bf_valid,
  input logic        bf_first,
  input logic        bf_polarity,
  input logic [7:0]  bf_depth,
  input logic        res_valid,
  input logic        apb_clk,
  input logic        apb_rst_n,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pwrite,
  input logic [11:0] apb_paddr,
  input logic [31:0] apb_pwdata,
  input logic        apb_pready,
  input logic        apb_pslverr,
  input real         period_ns,
  input int          lanes
);

  localparam logic [9:0] ADDR_CONTROL         = 10'h001;
  localparam logic [9:0] ADDR_ENSEMBLE_LENGTH = 10'h002;

  // A tracked ensemble is clean when the block is known to be enabled with a known length and no word of it
  // was dropped. word_pulse is -1 for a word of no clean ensemble.
  localparam int SETTLED_CYCLES = 2000;

  realtime     word_time [256];
  int          word_pulse [256];
  bit          track_in;
  bit          track_clean;
  bit          track_window;
  realtime     window_open_time;
  int          track_pulse;
  int          track_length;
  bit          previous_valid;
  longint      quiet_cycles;
  longint      empty_cycles;
  longint      released_cycles;
  bit          written_enable;
  int          written_length;
  realtime     settings_time;
  realtime     arm_write_time;
  realtime     core_reset_start;
  int          sums_checks_bound;
  int          lane_gates_bound;
  int          estimator_gates_bound;
  int          perfusion_gates_bound;
  int          entry_gates_bound;

  // estimator words and result FIFO pushes, from the strobes between the units
  localparam int FIFO_DEPTH = 16;
  localparam int LANE_GATES = 4;
  localparam int PERFUSION_GATES = 4;

  bit          read_previous;
  int          words_in_flight;
  bit [2:0]    almost_full_history;
  bit          stalled;
  bit          estimator_due;
  int          write_index;
  bit          pixel_read_previous;

  initial begin
    core_reset_start = 0.0;
    sums_checks_bound = 0;
    lane_gates_bound = 0;
    estimator_gates_bound = 0;
    perfusion_gates_bound = 0;
    entry_gates_bound = 0;
    read_previous = 1'b0;
    words_in_flight = 0;
    almost_full_history = '0;
    stalled = 1'b0;
    estimator_due = 1'b0;
    write_index = 0;
    pixel_read_previous = 1'b0;
    arm_write_time = -1.0;
    settings_time = 0.0;
    written_enable = 1'b0;
    written_length = 8;
    track_in = 1'b0;
    track_clean = 1'b0;
    track_window = 1'b0;
    window_open_time = 0.0;
    previous_valid = 1'b0;
    released_cycles = 0;
    quiet_cycles = 0;
    empty_cycles = 0;
    for (int d = 0; d < 256; d++) begin
      word_time[d] = -1000.0;
      word_pulse[d] = -1;
    end
    #10;
    if (sums_checks_bound != lanes) begin
      tarboro_cfp_tb.fail($sformatf("%0d sums-memory checks bound, expected %0d", sums_checks_bound, lanes));
    end
    if (lane_gates_bound != LANE_GATES * lanes || estimator_gates_bound != 1 || perfusion_gates_bound != PERFUSION_GATES
        || entry_gates_bound != FIFO_DEPTH) begin
      tarboro_cfp_tb.fail($sformatf("clock-gate checks bound: %0d lane, %0d estimator, %0d perfusion, %0d result FIFO entry, expected %0d, 1, %0d and %0d",
                                    lane_gates_bound, estimator_gates_bound, perfusion_gates_bound, entry_gates_bound,
                                    LANE_GATES * lanes, PERFUSION_GATES, FIFO_DEPTH));
    end
  end

  function automatic bit estimator_write();
    return tarboro_cfp_tb.dut.word_valid && tarboro_cfp_tb.dut.advance;
  endfunction

  function automatic bit push();
    return estimator_write() || (tarboro_cfp_tb.dut.perfusion_valid && tarboro_cfp_tb.dut.perfusion_ready);
  endfunction

  // the result FIFO entry that a push in this cycle writes
  function automatic bit entry_due(input int entry);
    return push() && write_index == entry;
  endfunction

  // A word read from a sums memory reaches the estimator's capture stage two cycles after the read strobe and
  // leaves the estimator in the cycle of its write to the result port. The stall reaches the estimator three
  // cycles after almost-full.
  always @(posedge clk) begin
    if (!rst_n) begin
      read_previous = 1'b0;
      words_in_flight = 0;
      almost_full_history = '0;
      write_index = 0;
    end else begin
      words_in_flight = words_in_flight + int'(read_previous) - int'(estimator_write());
      read_previous = |tarboro_cfp_tb.dut.sweep_read;
      almost_full_history = {almost_full_history[1:0], tarboro_cfp_tb.dut.almost_full};
      write_index = (write_index + int'(push())) % FIFO_DEPTH;
    end
    pixel_read_previous = rst_n && (tarboro_cfp_tb.dut.u_perfusion.accumulator_read
                                    || tarboro_cfp_tb.dut.u_perfusion.readout_read);
    stalled = almost_full_history[2];
    estimator_due = words_in_flight > 0 && !stalled;
  end

  always @(negedge rst_n) begin
    core_reset_start = $realtime;
  end

  function automatic void track_word();
    int pulse;
    pulse = -1;
    if (bf_first && bf_depth == 8'd0 && !bf_polarity && !previous_valid) begin
      track_in = 1'b1;
      track_pulse = 0;
      track_window = 1'b0;
      track_length = written_length;
      track_clean = written_enable && released_cycles > SETTLED_CYCLES
                    && $realtime - settings_time > SETTLED_CYCLES * period_ns;
    end else if (track_in) begin
      if (previous_valid) begin
        track_clean = 1'b0;
      end else if (bf_depth == 8'd0) begin
        if (track_pulse + 1 == track_length) begin
          track_in = 1'b0;
          track_window = 1'b0;
        end else begin
          track_pulse++;
        end
      end
    end
    if (track_in && track_clean) begin
      pulse = track_pulse;
      if (track_pulse == 3 && !track_window) begin
        track_window = 1'b1;
        window_open_time = $realtime;
      end
      if (track_pulse == track_length - 1 && bf_depth == 8'd255) begin
        track_in = 1'b0;
        track_window = 1'b0;
      end
    end
    word_time[bf_depth] = $realtime;
    word_pulse[bf_depth] = pulse;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      track_in = 1'b0;
      track_window = 1'b0;
      previous_valid = 1'b0;
      released_cycles = 0;
      quiet_cycles = 0;
      empty_cycles = 0;
    end else begin
      released_cycles++;
      quiet_cycles = bf_valid ? 0 : quiet_cycles + 1;
      empty_cycles = res_valid ? 0 : empty_cycles + 1;
      if (bf_valid) begin
        track_word();
      end
      previous_valid = bf_valid;
    end
  end

  // Settings count from the end of a transfer that was not refused, and an ARM from its setup phase, before
  // the core can see it.
  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      written_enable = 1'b0;
      written_length = 8;
      settings_time = $realtime;
    end else if (apb_psel && apb_pwrite) begin
      if (apb_paddr[11:2] == ADDR_CONTROL && apb_pwdata[1]) begin
        arm_write_time = $realtime;
      end
      if (apb_penable && apb_pready && !apb_pslverr) begin
        if (apb_paddr[11:2] == ADDR_CONTROL) begin
          written_enable = apb_pwdata[0];
          settings_time = $realtime;
        end else if (apb_paddr[11:2] == ADDR_ENSEMBLE_LENGTH) begin
          written_length = int'(apb_pwdata[4:0]);
          settings_time = $realtime;
        end
      end
    end
  end

endmodule
