// Estimator: sweeps the lanes' sums memories after each ensemble and turns each
// sums word into velocity, decorrelation rate and power. The sweep control runs
// on the free clock; the arithmetic pipeline (capture, CORDIC, product,
// divider, formatting) runs on its own gated clock, which is open only while a
// word is in the pipeline and stops under the result port's registered stall,
// so that no word already read is lost. Advance, the stall as the perfusion
// unit and the result port see it, stays high whenever the port is not full.
module cfp_estimator #(
  parameter int NUM_LANES = 4
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    end_valid,
  input  logic [3:0]              end_pairs,
  input  logic                    end_bad,
  input  logic [5:0]              end_line,
  input  logic                    sums_claim,
  output logic [NUM_LANES-1:0]    sweep_read,
  output logic [NUM_LANES-1:0]    sweep_soon,
  output logic [7:0]              sweep_depth,
  input  logic [NUM_LANES*64-1:0] sweep_data,
  input  logic                    almost_full,
  output logic                    advance,
  output logic                    word_valid,
  output logic [63:0]             word_data,
  output logic [5:0]              word_line,
  output logic                    busy,
  output logic                    drop_valid,
  output logic [10:0]             drop_count
);

  // metadata stage of each unit's output, from the capture stage 0
  localparam int CORDIC_END = 15;
  localparam int PRODUCT_END = CORDIC_END + 2;
  localparam int DIVIDER_END = PRODUCT_END + 14;
  localparam int STAGES = DIVIDER_END + 1;

  typedef struct packed {
    logic        valid;
    logic        bad;
    logic [1:0]  lane;
    logic [7:0]  depth;
    logic [5:0]  line;
    logic [3:0]  pairs;
    logic        zero;
    logic [13:0] velocity;
    logic [23:0] power;
  } meta_t;

  logic               pipe_open;
  logic               pipe_clk;
  logic               data_valid;
  logic [1:0]         data_lane;
  logic [7:0]         data_depth;
  logic [3:0]         data_pairs;
  logic               data_bad;
  logic [5:0]         data_line;
  logic               sweep_busy;
  logic [63:0]        lane_word;
  logic [39:0]        sums_q;
  meta_t              meta_in;
  meta_t              meta_q [STAGES];
  logic [STAGES-1:0]  stage_valid;
  logic [20:0]        magnitude;
  logic signed [16:0] angle;
  logic [13:0]        velocity;
  logic [33:0]        product;
  logic [13:0]        quotient;
  logic signed [14:0] difference;
  logic [13:0]        decorrelation;

  cfp_sweep_control #(
    .NUM_LANES    (NUM_LANES),
    .FLIGHT_EDGES (STAGES + 1)
  ) u_sweep_control (
    .clk         (clk),
    .reset_n     (reset_n),
    .end_valid   (end_valid),
    .end_pairs   (end_pairs),
    .end_bad     (end_bad),
    .end_line    (end_line),
    .sums_claim  (sums_claim),
    .almost_full (almost_full),
    .sweep_read  (sweep_read),
    .sweep_soon  (sweep_soon),
    .sweep_depth (sweep_depth),
    .data_valid  (data_valid),
    .data_lane   (data_lane),
    .data_depth  (data_depth),
    .data_pairs  (data_pairs),
    .data_bad    (data_bad),
    .data_line   (data_line),
    .advance     (advance),
    .pipe_open   (pipe_open),
    .busy        (sweep_busy),
    .drop_valid  (drop_valid),
    .drop_count  (drop_count)
  );

  cfp_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (pipe_open),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  // lane read-data mux into the capture stage
  always_comb begin
    lane_word = sweep_data[63:0];
    for (int k = 1; k < NUM_LANES; k++) begin
      if (data_lane == 2'(k)) begin
        lane_word = sweep_data[k*64 +: 64];
      end
    end
  end

  always_comb begin
    meta_in = '0;
    meta_in.valid = data_valid;
    meta_in.bad = data_bad;
    meta_in.lane = data_lane;
    meta_in.depth = data_depth;
    meta_in.line = data_line;
    meta_in.pairs = data_pairs;
    meta_in.zero = lane_word[39:0] == '0;
    meta_in.power = lane_word[63:40];
  end

  cfp_cordic u_cordic (
    .clk       (pipe_clk),
    .reset_n   (reset_n),
    .real_part (sums_q[39:20]),
    .imag_part (sums_q[19:0]),
    .magnitude (magnitude),
    .angle     (angle)
  );

  cfp_decorrelation_product u_product (
    .clk            (pipe_clk),
    .reset_n        (reset_n),
    .magnitude      (magnitude),
    .pairs          (meta_q[CORDIC_END].pairs),
    .scaled_product (product)
  );

  cfp_divider #(
    .DIVIDEND_WIDTH (34),
    .DIVISOR_WIDTH  (19),
    .QUOTIENT_WIDTH (14)
  ) u_divider (
    .clk      (pipe_clk),
    .reset_n  (reset_n),
    .dividend (product),
    .divisor  (meta_q[PRODUCT_END].power[18:0]),
    .quotient (quotient)
  );

  // velocity, phase in units of pi / 8192
  assign velocity = 14'((angle + 17'sd2) >>> 2);

  // decorrelation rate, 4096 - q clamped to 14 bits
  assign difference = 15'sd4096 - $signed({1'b0, quotient});

  always_comb begin
    if (meta_q[DIVIDER_END].power[18:0] == '0) begin
      decorrelation = '0;
    end else if (difference < -15'sd8192) begin
      decorrelation = 14'h2000;
    end else begin
      decorrelation = difference[13:0];
    end
  end

  // capture, metadata and formatting stages
  always_ff @(posedge pipe_clk or negedge reset_n) begin
    if (!reset_n) begin
      sums_q <= '0;
      for (int s = 0; s < STAGES; s++) begin
        meta_q[s] <= '0;
      end
      word_valid <= 1'b0;
      word_data <= '0;
      word_line <= '0;
    end else begin
      sums_q <= lane_word[39:0];
      meta_q[0] <= meta_in;
      for (int s = 1; s < STAGES; s++) begin
        meta_q[s] <= meta_q[s-1];
      end
      meta_q[CORDIC_END+1].velocity <= meta_q[CORDIC_END].zero ? '0 : velocity;

      word_valid <= meta_q[DIVIDER_END].valid;
      word_data <= {1'b0, meta_q[DIVIDER_END].bad, meta_q[DIVIDER_END].lane, meta_q[DIVIDER_END].depth,
                    meta_q[DIVIDER_END].velocity, decorrelation, meta_q[DIVIDER_END].power};
      word_line <= meta_q[DIVIDER_END].line;
    end
  end

  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      stage_valid[s] = meta_q[s].valid;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else begin
      busy <= sweep_busy || (|stage_valid) || word_valid;
    end
  end

endmodule
