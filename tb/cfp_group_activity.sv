// Cycles in which each register group of the gated units takes a new value, bound into the bench of the
// activity run
`timescale 1ns/1ps

module cfp_group_activity (
  input logic clk,
  input logic rst_n
);

  localparam int LANES = 4;
  localparam int ENTRIES = 16;
  localparam int META_STAGES = 32;
  localparam int CORDIC_STAGES = 15;
  localparam int DIVIDER_STAGES = 14;
  localparam int WIDE = 4096;

  typedef logic [WIDE-1:0] wide_t;

  // snapshot of one group, built field by field
  wide_t  snapshot;
  int     width;
  longint cycles = 0;

  function automatic void start();
    snapshot = '0;
    width = 0;
  endfunction

  function automatic void put(input logic [127:0] value, input int bits);
    snapshot = snapshot | (wide_t'(value & ((128'd1 << bits) - 128'd1)) << width);
    width = width + bits;
  endfunction

  always @(negedge clk) begin
    if (rst_n) begin
      cycles++;
    end
  end

  // estimator pipeline
  wide_t  estimator_before = '0;
  int     estimator_bits = 0;
  longint estimator_loads = 0;

  always @(negedge clk) begin
    start();
    put(tarboro_cfp_tb.dut.u_estimator.sums_q, 40);
    for (int s = 0; s < META_STAGES; s++) begin
      put(tarboro_cfp_tb.dut.u_estimator.meta_q[s], $bits(tarboro_cfp_tb.dut.u_estimator.meta_q[s]));
    end
    put(tarboro_cfp_tb.dut.u_estimator.word_valid, 1);
    put(tarboro_cfp_tb.dut.u_estimator.word_data, 64);
    put(tarboro_cfp_tb.dut.u_estimator.word_line, 6);
    for (int s = 0; s < CORDIC_STAGES; s++) begin
      put(tarboro_cfp_tb.dut.u_estimator.u_cordic.stage_q[s], $bits(tarboro_cfp_tb.dut.u_estimator.u_cordic.stage_q[s]));
    end
    put(tarboro_cfp_tb.dut.u_estimator.u_product.sum_q, 38);
    put(tarboro_cfp_tb.dut.u_estimator.u_product.carry_q, 38);
    put(tarboro_cfp_tb.dut.u_estimator.u_product.scaled_product, 34);
    for (int s = 0; s < DIVIDER_STAGES; s++) begin
      put(tarboro_cfp_tb.dut.u_estimator.u_divider.stage_q[s],
          $bits(tarboro_cfp_tb.dut.u_estimator.u_divider.stage_q[s]));
    end
    estimator_bits = width;
    if (rst_n && snapshot != estimator_before) begin
      estimator_loads++;
    end
    estimator_before = snapshot;
  end

  // result FIFO entries
  logic [63:0] entry_before [ENTRIES];
  longint      entry_loads [ENTRIES];

  initial begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_before[i] = '0;
      entry_loads[i] = 0;
    end
  end

  always @(negedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (rst_n && tarboro_cfp_tb.dut.u_result_port.entries[i] != entry_before[i]) begin
        entry_loads[i]++;
      end
      entry_before[i] = tarboro_cfp_tb.dut.u_result_port.entries[i];
    end
  end

  // lane stages A to F (edges A to A+5) without their valid bits, which form a group of their own
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    wide_t  stage_before [7];
    int     stage_bits [7];
    longint stage_loads [7];
    longint stage_needs [7];
    bit     need [7];

    initial begin
      for (int s = 0; s < 7; s++) begin
        stage_before[s] = '0;
        stage_bits[s] = 0;
        stage_loads[s] = 0;
        stage_needs[s] = 0;
      end
    end

    function automatic void judge(input int stage);
      stage_bits[stage] = width;
      if (rst_n && snapshot != stage_before[stage]) begin
        stage_loads[stage]++;
      end
      stage_before[stage] = snapshot;
    endfunction

    // cycles whose edge a stage's data must take: a valid sample entering it, or a sweep capture; the
    // residual stage also clears its two pulse-3 marks, and the valid bits clear themselves
    always @(negedge clk) begin
      need[0] = tarboro_cfp_tb.dut.g_lane[k].u_lane.lane_valid;
      need[1] = tarboro_cfp_tb.dut.g_lane[k].u_lane.valid_a && tarboro_cfp_tb.dut.g_lane[k].u_lane.inverted_a;
      need[2] = tarboro_cfp_tb.dut.g_lane[k].u_lane.valid_b || tarboro_cfp_tb.dut.g_lane[k].u_lane.sweep_pending;
      need[3] = tarboro_cfp_tb.dut.g_lane[k].u_lane.valid_c || tarboro_cfp_tb.dut.g_lane[k].u_lane.valid_d;
      need[4] = (tarboro_cfp_tb.dut.g_lane[k].u_lane.valid_d && tarboro_cfp_tb.dut.g_lane[k].u_lane.sums_write_d)
                || tarboro_cfp_tb.dut.g_lane[k].u_lane.early;
      need[5] = tarboro_cfp_tb.dut.g_lane[k].u_lane.valid_e;
      need[6] = tarboro_cfp_tb.dut.g_lane[k].u_lane.lane_valid || tarboro_cfp_tb.dut.g_lane[k].u_lane.sweep_read
                || tarboro_cfp_tb.dut.g_lane[k].u_lane.valid_a || tarboro_cfp_tb.dut.g_lane[k].u_lane.valid_b
                || tarboro_cfp_tb.dut.g_lane[k].u_lane.valid_c || tarboro_cfp_tb.dut.g_lane[k].u_lane.valid_d
                || tarboro_cfp_tb.dut.g_lane[k].u_lane.valid_e || tarboro_cfp_tb.dut.g_lane[k].u_lane.valid_f
                || tarboro_cfp_tb.dut.g_lane[k].u_lane.sweep_pending;
      for (int s = 0; s < 7; s++) begin
        if (rst_n && need[s]) begin
          stage_needs[s]++;
        end
      end
    end

    always @(negedge clk) begin
      start();
      put(tarboro_cfp_tb.dut.g_lane[k].u_lane.sample_a, 32);
      put(tarboro_cfp_tb.dut.g_lane[k].u_lane.depth_a, 8);
      put(tarboro_cfp_tb.dut.g_lane[k].u_lane.inverted_a, 1);
      put(tarboro_cfp_tb.dut.g_lane[k].u_lane.sums_write_a, 1);
      put(tarboro_cfp_tb.dut.g_lane[k].u_lane.sums_first_a, 1);
      judge(0);

      start();
      put(tarboro_cfp_tb.dut.g_lane[k].u_lane.sample_b, 32);
      put(tarboro_cfp_tb.dut.g_lane[k].u_lane.depth_b, 8);
      put(tarboro_cfp_tb.dut.g_lane[k].u_lane.sums_write_b, 1);
      put(tarboro_cfp_tb.dut.g_lane[k].u_lane.sums_first_b, 1);
      judge(1);

      start();
      put(tarboro_cfp_tb.dut.g_lane[k].u_lane.state_captured, 64);
      put(tarboro_cfp_tb.dut.g_lane[k].u_lane.sums_captured, 64);
      judge(2);

      start();
      put(tarboro_cfp_tb.dut.g_lane[k].u_lane.residual_re, 16);
      put(tarboro_cfp_tb.dut.g_lane[k].u_lane.residual_im, 16);
      put(tarboro_cfp_tb.dut.g_lane[k].u_lane.depth_d, 8);
      put(tarboro_cfp_tb.dut.g_lane[k].u_lane.sums_write_d, 1);
      put(tarboro_cfp_tb.dut.g_lane[k].u_lane.use_old, 1);
      put(tarboro_cfp_tb.dut.g_lane[k].u_lane.square_previous, 1);
      judge(3);

      start();
      put(tarboro_cfp_tb.dut.g_lane[k].u_lane.power_sum, 36);
      put(tarboro_cfp_tb.dut.g_lane[k].u_lane.power_carry, 36);
      put(tarboro_cfp_tb.dut.g_lane[k].u_lane.real_sum, 36);
      put(tarboro_cfp_tb.dut.g_lane[k].u_lane.real_carry, 36);
      put(tarboro_cfp_tb.dut.g_lane[k].u_lane.imag_sum, 36);
      put(tarboro_cfp_tb.dut.g_lane[k].u_lane.imag_carry, 36);
      judge(4);

      start();
      put(tarboro_cfp_tb.dut.g_lane[k].u_lane.new_power, 36);
      put(tarboro_cfp_tb.dut.g_lane[k].u_lane.new_real, 36);
      put(tarboro_cfp_tb.dut.g_lane[k].u_lane.new_imag, 36);
      put(tarboro_cfp_tb.dut.g_lane[k].u_lane.new_exponent, 5);
      put(tarboro_cfp_tb.dut.g_lane[k].u_lane.depth_f, 8);
      judge(5);

      start();
      put(tarboro_cfp_tb.dut.g_lane[k].u_lane.valid_a, 1);
      put(tarboro_cfp_tb.dut.g_lane[k].u_lane.valid_b, 1);
      put(tarboro_cfp_tb.dut.g_lane[k].u_lane.valid_c, 1);
      put(tarboro_cfp_tb.dut.g_lane[k].u_lane.valid_d, 1);
      put(tarboro_cfp_tb.dut.g_lane[k].u_lane.valid_e, 1);
      put(tarboro_cfp_tb.dut.g_lane[k].u_lane.valid_f, 1);
      put(tarboro_cfp_tb.dut.g_lane[k].u_lane.sweep_pending, 1);
      judge(6);
    end

    final begin
      for (int s = 0; s < 7; s++) begin
        $display("ACTIVITY group lane%0d.%s %0d %0d %0d %0d", k, s == 6 ? "valid" : $sformatf("%c", 8'(65 + s)),
                 stage_bits[s], stage_loads[s], cycles, stage_needs[s]);
      end
    end
  end

  // perfusion unit: accumulation stages, pixel read data and read-out
  wide_t  perfusion_before [3];
  int     perfusion_bits [3];
  longint perfusion_loads [3];

  initial begin
    for (int g = 0; g < 3; g++) begin
      perfusion_before[g] = '0;
      perfusion_bits[g] = 0;
      perfusion_loads[g] = 0;
    end
  end

  function automatic void judge_perfusion(input int part);
    perfusion_bits[part] = width;
    if (rst_n && snapshot != perfusion_before[part]) begin
      perfusion_loads[part]++;
    end
    perfusion_before[part] = snapshot;
  endfunction

  always @(negedge clk) begin
    start();
    put(tarboro_cfp_tb.dut.u_perfusion.u_accumulator.sample, $bits(tarboro_cfp_tb.dut.u_perfusion.u_accumulator.sample));
    put(tarboro_cfp_tb.dut.u_perfusion.u_accumulator.partial,
        $bits(tarboro_cfp_tb.dut.u_perfusion.u_accumulator.partial));
    put(tarboro_cfp_tb.dut.u_perfusion.u_accumulator.group, $bits(tarboro_cfp_tb.dut.u_perfusion.u_accumulator.group));
    put(tarboro_cfp_tb.dut.u_perfusion.u_accumulator.update, $bits(tarboro_cfp_tb.dut.u_perfusion.u_accumulator.update));
    put(tarboro_cfp_tb.dut.u_perfusion.u_accumulator.waiting,
        $bits(tarboro_cfp_tb.dut.u_perfusion.u_accumulator.waiting));
    put(tarboro_cfp_tb.dut.u_perfusion.u_accumulator.adding, $bits(tarboro_cfp_tb.dut.u_perfusion.u_accumulator.adding));
    put(tarboro_cfp_tb.dut.u_perfusion.u_accumulator.writing,
        $bits(tarboro_cfp_tb.dut.u_perfusion.u_accumulator.writing));
    for (int k = 0; k < LANES; k++) begin
      put(tarboro_cfp_tb.dut.u_perfusion.u_accumulator.sums[k], 41);
    end
    judge_perfusion(0);

    start();
    put(tarboro_cfp_tb.dut.u_perfusion.pixel_data[0], 64);
    put(tarboro_cfp_tb.dut.u_perfusion.pixel_data[1], 64);
    judge_perfusion(1);

    start();
    put(tarboro_cfp_tb.dut.u_perfusion.u_readout.state, 4);
    put(tarboro_cfp_tb.dut.u_perfusion.u_readout.line, 6);
    put(tarboro_cfp_tb.dut.u_perfusion.u_readout.group, 8);
    put(tarboro_cfp_tb.dut.u_perfusion.u_readout.lane, 2);
    put(tarboro_cfp_tb.dut.u_perfusion.u_readout.denominator, 18);
    put(tarboro_cfp_tb.dut.u_perfusion.u_readout.s0, 29);
    put(tarboro_cfp_tb.dut.u_perfusion.u_readout.twice_u, 36);
    put(tarboro_cfp_tb.dut.u_perfusion.u_readout.difference, 37);
    put(tarboro_cfp_tb.dut.u_perfusion.u_readout.negative, 1);
    put(tarboro_cfp_tb.dut.u_perfusion.u_readout.magnitude, 36);
    put(tarboro_cfp_tb.dut.u_perfusion.u_readout.out_valid, 1);
    put(tarboro_cfp_tb.dut.u_perfusion.u_readout.out_data, 64);
    judge_perfusion(2);
  end

  final begin
    $display("ACTIVITY group estimator %0d %0d %0d", estimator_bits, estimator_loads, cycles);
    for (int i = 0; i < ENTRIES; i++) begin
      $display("ACTIVITY group entry%0d 64 %0d %0d", i, entry_loads[i], cycles);
    end
    $display("ACTIVITY group perfusion.accumulator %0d %0d %0d", perfusion_bits[0], perfusion_loads[0], cycles);
    $display("ACTIVITY group perfusion.capture %0d %0d %0d", perfusion_bits[1], perfusion_loads[1], cycles);
    $display("ACTIVITY group perfusion.readout %0d %0d %0d", perfusion_bits[2], perfusion_loads[2], cycles);
  end

endmodule
