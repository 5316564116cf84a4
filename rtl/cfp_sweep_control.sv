// Sweep of the lanes' sums memories after each ensemble, on the free clock so
// that the start and the cut-off act during a stall. Reads go out one per
// cycle while the registered stall is low, and the stall reaches the
// arithmetic pipeline two cycles later, with the read data. The pipeline's
// clock gate opens only while a word is between the capture stage and the
// output word, and never under the stall.
module cfp_sweep_control #(
  parameter int NUM_LANES = 4,
  parameter int FLIGHT_EDGES = 33
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 end_valid,
  input  logic [3:0]           end_pairs,
  input  logic                 end_bad,
  input  logic [5:0]           end_line,
  input  logic                 sums_claim,
  input  logic                 almost_full,
  output logic [NUM_LANES-1:0] sweep_read,
  output logic [7:0]           sweep_depth,
  output logic                 data_valid,
  output logic [1:0]           data_lane,
  output logic [7:0]           data_depth,
  output logic [3:0]           data_pairs,
  output logic                 data_bad,
  output logic [5:0]           data_line,
  output logic [NUM_LANES-1:0] sweep_soon,
  output logic                 advance,
  output logic                 pipe_open,
  output logic                 busy,
  output logic                 drop_valid,
  output logic [10:0]          drop_count
);

  localparam int TOTAL = 256 * NUM_LANES;
  localparam int SWEEP_DELAY = 9;

  typedef struct packed {
    logic       valid;
    logic [1:0] lane;
    logic [7:0] depth;
    logic [3:0] pairs;
    logic       bad;
    logic [5:0] line;
  } read_t;

  logic        pending;
  logic [3:0]  delay;
  logic [3:0]  pending_pairs;
  logic        pending_bad;
  logic [5:0]  pending_line;
  logic        active;
  logic [3:0]  sweep_pairs;
  logic        sweep_bad;
  logic [5:0]  sweep_line;
  logic [1:0]  lane;
  logic [7:0]  depth;
  logic [10:0] issued;
  logic        cut;
  logic        start;
  logic        issue;
  logic [1:0]  quiet;
  logic        stall;
  logic        stall_delayed;
  read_t       read_q;
  read_t       read_d1;
  read_t       read_d2;
  logic [5:0]  flight;
  logic [5:0]  next_flight;

  assign cut = sums_claim | end_valid;
  assign start = pending && delay == 4'd1 && !cut;
  // A sweep's first read follows at least three empty read slots. Without a
  // stall the gap is hundreds of cycles; under a stall this keeps two sweeps'
  // pixel updates in the perfusion unit four or more pipeline steps apart.
  assign issue = (active || start) && !cut && !almost_full && (issued != '0 || quiet == 2'd3);

  // delay, start and cut-off
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending <= 1'b0;
      delay <= '0;
      pending_pairs <= '0;
      pending_bad <= 1'b0;
      pending_line <= '0;
      active <= 1'b0;
      sweep_pairs <= '0;
      sweep_bad <= 1'b0;
      sweep_line <= '0;
      drop_valid <= 1'b0;
      drop_count <= '0;
    end else begin
      drop_valid <= cut && (active || pending);
      drop_count <= active ? 11'(TOTAL) - issued : 11'(TOTAL);

      if (pending) begin
        delay <= delay - 4'd1;
      end

      if (start) begin
        pending <= 1'b0;
        active <= 1'b1;
        sweep_pairs <= pending_pairs;
        sweep_bad <= pending_bad;
        sweep_line <= pending_line;
      end

      if (issue && issued == 11'(TOTAL - 1)) begin
        active <= 1'b0;
      end

      if (cut) begin
        pending <= 1'b0;
        active <= 1'b0;
      end

      if (end_valid) begin
        pending <= 1'b1;
        delay <= 4'(SWEEP_DELAY - 1);
        pending_pairs <= end_pairs;
        pending_bad <= end_bad;
        pending_line <= end_line;
      end
    end
  end

  // read position, lane inside depth
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lane <= '0;
      depth <= '0;
      issued <= '0;
    end else if (end_valid) begin
      lane <= '0;
      depth <= '0;
      issued <= '0;
    end else if (issue) begin
      issued <= issued + 11'd1;
      if (lane == 2'(NUM_LANES - 1)) begin
        lane <= '0;
        depth <= depth + 8'd1;
      end else begin
        lane <= lane + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      quiet <= 2'd3;
    end else if (issue) begin
      quiet <= '0;
    end else if (!almost_full && quiet != 2'd3) begin
      quiet <= quiet + 2'd1;
    end
  end

  // read strobes and the two-cycle read latency
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sweep_read <= '0;
      sweep_depth <= '0;
      read_q <= '0;
      read_d1 <= '0;
      read_d2 <= '0;
    end else begin
      for (int k = 0; k < NUM_LANES; k++) begin
        sweep_read[k] <= issue && lane == 2'(k);
      end
      if (issue) begin
        sweep_depth <= depth;
      end
      read_q.valid <= issue;
      read_q.lane <= lane;
      read_q.depth <= depth;
      read_q.pairs <= start ? pending_pairs : sweep_pairs;
      read_q.bad <= start ? pending_bad : sweep_bad;
      read_q.line <= start ? pending_line : sweep_line;
      read_d1 <= read_q;
      read_d2 <= read_d1;
    end
  end

  assign data_valid = read_d2.valid;
  assign data_lane = read_d2.lane;
  assign data_depth = read_d2.depth;
  assign data_pairs = read_d2.pairs;
  assign data_bad = read_d2.bad;
  assign data_line = read_d2.line;

  // A lane may be read in the next cycle. This leaves out the stall and the
  // cut-off, which would put the result port's count on the path to the
  // lanes' clock-gate flops; the lane clock then opens in some stalled cycles
  // of a sweep without a read.
  for (genvar k = 0; k < NUM_LANES; k++) begin : g_soon
    assign sweep_soon[k] = (active || start) && lane == 2'(k);
  end

  // Reads stop in the cycle after almost-full and the pipeline stops
  // advancing two cycles later, so every edge that is skipped would only have
  // taken a bubble, and every read is captured two cycles after it was made.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stall <= 1'b0;
      stall_delayed <= 1'b0;
      advance <= 1'b1;
    end else begin
      stall <= almost_full;
      stall_delayed <= stall;
      advance <= !stall_delayed;
    end
  end

  // Open edges still owed to the words past the capture stage: a word taken
  // at an open edge needs FLIGHT_EDGES more, through the last stage, into the
  // output word and out of it.
  always_comb begin
    next_flight = flight;
    if (pipe_open) begin
      if (read_d2.valid) begin
        next_flight = 6'(FLIGHT_EDGES);
      end else if (flight != '0) begin
        next_flight = flight - 6'd1;
      end
    end
  end

  // The gate opens in the cycle of the capture edge of a read word, two
  // cycles after its read strobe, and stays open until the word has left the
  // output stage; it is shut in every stalled cycle.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      flight <= '0;
      pipe_open <= 1'b0;
    end else begin
      flight <= next_flight;
      pipe_open <= !stall_delayed && (read_d1.valid || next_flight != '0);
    end
  end

  assign busy = pending || active || read_q.valid || read_d1.valid || read_d2.valid;

endmodule
