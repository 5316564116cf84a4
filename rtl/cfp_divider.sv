// Pipelined restoring divider, floor(dividend / divisor) saturated at
// 2^QUOTIENT_WIDTH - 1. The first stage tests the quotient for overflow and
// makes its top bit, and each later stage makes one more bit. The quotient
// bits enter at the bottom of the word whose dividend bits leave at the top.
module cfp_divider #(
  parameter int DIVIDEND_WIDTH = 34,
  parameter int DIVISOR_WIDTH = 19,
  parameter int QUOTIENT_WIDTH = 14
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  localparam int STAGES = QUOTIENT_WIDTH;

  typedef struct packed {
    logic [DIVISOR_WIDTH:0]    remainder;
    logic [QUOTIENT_WIDTH-1:0] bits;
    logic [DIVISOR_WIDTH-1:0]  divisor;
    logic                      overflow;
  } state_t;

  // one quotient bit; the remainder stays below the divisor unless overflow
  function automatic state_t bit_step(state_t s);
    state_t result;
    logic [DIVISOR_WIDTH:0] shifted;
    result = s;
    shifted = {s.remainder[DIVISOR_WIDTH-1:0], s.bits[QUOTIENT_WIDTH-1]};
    result.bits = s.bits << 1;
    if (shifted >= (DIVISOR_WIDTH+1)'(s.divisor)) begin
      result.remainder = shifted - (DIVISOR_WIDTH+1)'(s.divisor);
      result.bits[0] = 1'b1;
    end else begin
      result.remainder = shifted;
    end
    return result;
  endfunction

  state_t start;
  state_t stage_out [STAGES];
  state_t stage_q [STAGES];

  // overflow test on the high part of the dividend
  always_comb begin
    start.remainder = (DIVISOR_WIDTH+1)'(dividend[DIVIDEND_WIDTH-1:QUOTIENT_WIDTH]);
    start.bits = dividend[QUOTIENT_WIDTH-1:0];
    start.divisor = divisor;
    start.overflow = dividend[DIVIDEND_WIDTH-1:QUOTIENT_WIDTH] >= (DIVIDEND_WIDTH-QUOTIENT_WIDTH)'(divisor);
  end

  always_comb begin
    stage_out[0] = bit_step(start);
    for (int s = 1; s < STAGES; s++) begin
      stage_out[s] = bit_step(stage_q[s-1]);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int s = 0; s < STAGES; s++) begin
        stage_q[s] <= '0;
      end
    end else begin
      for (int s = 0; s < STAGES; s++) begin
        stage_q[s] <= stage_out[s];
      end
    end
  end

  assign quotient = stage_q[STAGES-1].overflow ? '1 : stage_q[STAGES-1].bits;

endmodule
