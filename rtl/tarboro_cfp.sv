// Tarboro-CFP: harmonic contrast Doppler and perfusion estimator
module tarboro_cfp #(
  parameter int NUM_LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bf_valid,
  input  logic [127:0] bf_data,
  input  logic         bf_polarity,
  input  logic [7:0]   bf_depth,
  input  logic         bf_first,
  input  logic [5:0]   bf_line,
  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic         res_ready,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic                    reset_n;
  logic                    apb_reset_n;
  logic                    core_reset_apb_n;

  // configuration and status
  logic                    cfg_enable;
  logic [4:0]              cfg_ensemble_length;
  logic [6:0]              cfg_decimation;
  logic [6:0]              cfg_lines_per_frame;
  logic [6:0]              cfg_frame_count;
  logic                    arm;
  logic                    status_enabled;
  logic                    status_armed;
  logic                    status_readout;
  logic                    status_done;
  logic [5:0]              status_frame;
  logic                    error_pulse;
  logic                    drop_valid;
  logic [10:0]             drop_count;
  logic                    line_error;

  // sequencer to estimator
  logic                    end_valid;
  logic [3:0]              end_pairs;
  logic                    end_bad;
  logic [5:0]              end_line;
  logic                    sums_claim;

  // sequencer to lanes
  logic                    lane_wake;
  logic                    lane_valid;
  logic [127:0]            lane_data;
  logic [7:0]              lane_depth;
  logic                    lane_inverted;
  logic                    lane_sums_write;
  logic                    lane_sums_first;
  logic [1:0]              lane_age;

  // sweep
  logic [NUM_LANES-1:0]    sweep_read;
  logic [NUM_LANES-1:0]    sweep_soon;
  logic [7:0]              sweep_depth;
  logic [NUM_LANES*64-1:0] sweep_data;

  // estimator words and result port
  logic                    advance;
  logic                    word_valid;
  logic [63:0]             word_data;
  logic [5:0]              word_line;
  logic                    estimator_busy;
  logic                    almost_full;
  logic                    perfusion_valid;
  logic [63:0]             perfusion_data;
  logic                    perfusion_ready;

  cfp_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (reset_n)
  );

  cfp_reset_sync u_apb_reset (
    .clk         (apb_clk),
    .reset_in_n  (apb_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (apb_reset_n)
  );

  // the core's reset on apb_clk, which holds commands on the APB side while the core has no baseline
  cfp_reset_sync u_apb_core_reset (
    .clk         (apb_clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_apb_n)
  );

  cfp_stream_in u_stream_in (
    .clk                 (clk),
    .reset_n             (reset_n),
    .bf_valid            (bf_valid),
    .bf_data             (bf_data),
    .bf_polarity         (bf_polarity),
    .bf_depth            (bf_depth),
    .bf_first            (bf_first),
    .bf_line             (bf_line),
    .cfg_enable          (cfg_enable),
    .cfg_ensemble_length (cfg_ensemble_length),
    .status_enabled      (status_enabled),
    .end_valid           (end_valid),
    .end_pairs           (end_pairs),
    .end_bad             (end_bad),
    .end_line            (end_line),
    .sums_claim          (sums_claim),
    .error_pulse         (error_pulse),
    .lane_wake           (lane_wake),
    .lane_valid          (lane_valid),
    .lane_data           (lane_data),
    .lane_depth          (lane_depth),
    .lane_inverted       (lane_inverted),
    .lane_sums_write     (lane_sums_write),
    .lane_sums_first     (lane_sums_first),
    .lane_age            (lane_age)
  );

  for (genvar k = 0; k < NUM_LANES; k++) begin : g_lane
    cfp_lane u_lane (
      .clk             (clk),
      .reset_n         (reset_n),
      .scan_en         (scan_en),
      .lane_index      (2'(k)),
      .lane_wake       (lane_wake),
      .lane_valid      (lane_valid),
      .lane_data       (lane_data),
      .lane_depth      (lane_depth),
      .lane_inverted   (lane_inverted),
      .lane_sums_write (lane_sums_write),
      .lane_sums_first (lane_sums_first),
      .lane_age        (lane_age),
      .sweep_read      (sweep_read[k]),
      .sweep_soon      (sweep_soon[k]),
      .sweep_depth     (sweep_depth),
      .sweep_data      (sweep_data[k*64 +: 64])
    );
  end

  cfp_estimator #(
    .NUM_LANES (NUM_LANES)
  ) u_estimator (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .end_valid   (end_valid),
    .end_pairs   (end_pairs),
    .end_bad     (end_bad),
    .end_line    (end_line),
    .sums_claim  (sums_claim),
    .sweep_read  (sweep_read),
    .sweep_soon  (sweep_soon),
    .sweep_depth (sweep_depth),
    .sweep_data  (sweep_data),
    .almost_full (almost_full),
    .advance     (advance),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_line   (word_line),
    .busy        (estimator_busy),
    .drop_valid  (drop_valid),
    .drop_count  (drop_count)
  );

  cfp_perfusion #(
    .NUM_LANES (NUM_LANES)
  ) u_perfusion (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .arm                 (arm),
    .cfg_decimation      (cfg_decimation),
    .cfg_lines_per_frame (cfg_lines_per_frame),
    .cfg_frame_count     (cfg_frame_count),
    .advance             (advance),
    .item_valid          (word_valid),
    .item_bad            (word_data[62]),
    .item_lane           (word_data[61:60]),
    .item_depth          (word_data[59:52]),
    .item_power          (word_data[23:0]),
    .item_line           (word_line),
    .out_valid           (perfusion_valid),
    .out_data            (perfusion_data),
    .out_ready           (perfusion_ready),
    .status_armed        (status_armed),
    .status_readout      (status_readout),
    .status_done         (status_done),
    .status_frame        (status_frame),
    .line_error          (line_error)
  );

  cfp_result_port u_result_port (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .estimator_write (word_valid && advance),
    .estimator_data  (word_data),
    .estimator_busy  (estimator_busy),
    .perfusion_valid (perfusion_valid),
    .perfusion_data  (perfusion_data),
    .perfusion_ready (perfusion_ready),
    .readout_active  (status_readout),
    .readout_abandon (arm && status_readout),
    .almost_full     (almost_full),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_ready       (res_ready)
  );

  cfp_apb_regs u_apb_regs (
    .apb_clk             (apb_clk),
    .apb_reset_n         (apb_reset_n),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .core_reset_apb_n    (core_reset_apb_n),
    .clk                 (clk),
    .reset_n             (reset_n),
    .cfg_enable          (cfg_enable),
    .cfg_ensemble_length (cfg_ensemble_length),
    .cfg_decimation      (cfg_decimation),
    .cfg_lines_per_frame (cfg_lines_per_frame),
    .cfg_frame_count     (cfg_frame_count),
    .arm                 (arm),
    .status_enabled      (status_enabled),
    .status_armed        (status_armed),
    .status_readout      (status_readout),
    .status_done         (status_done),
    .status_frame        (status_frame),
    .error_pulse         (error_pulse),
    .drop_valid          (drop_valid),
    .drop_count          (drop_count),
    .line_error          (line_error)
  );

  // scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
