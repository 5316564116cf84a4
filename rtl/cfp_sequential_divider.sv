// Restoring divider, one quotient bit per cycle. The dividend shifts out of
// the top of its register while the quotient shifts in at the bottom, so the
// full quotient is in that register after DIVIDEND_WIDTH cycles.
module cfp_sequential_divider #(
  parameter int DIVIDEND_WIDTH = 39,
  parameter int DIVISOR_WIDTH = 18
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      start,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic                      busy,
  output logic [DIVIDEND_WIDTH-1:0] quotient
);

  localparam int COUNT_WIDTH = $clog2(DIVIDEND_WIDTH + 1);

  logic [DIVISOR_WIDTH-1:0]  operand;
  logic [DIVISOR_WIDTH-1:0]  remainder;
  logic [DIVIDEND_WIDTH-1:0] shifter;
  logic [COUNT_WIDTH-1:0]    remaining;
  logic [DIVISOR_WIDTH:0]    shifted;
  logic [DIVISOR_WIDTH:0]    trial;

  assign shifted = {remainder, shifter[DIVIDEND_WIDTH-1]};
  assign trial = shifted - {1'b0, operand};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      operand <= '0;
      remainder <= '0;
      shifter <= '0;
      remaining <= '0;
    end else if (start) begin
      operand <= divisor;
      remainder <= '0;
      shifter <= dividend;
      remaining <= COUNT_WIDTH'(DIVIDEND_WIDTH);
    end else if (remaining != '0) begin
      remaining <= remaining - 1'b1;
      if (!trial[DIVISOR_WIDTH]) begin
        remainder <= trial[DIVISOR_WIDTH-1:0];
        shifter <= {shifter[DIVIDEND_WIDTH-2:0], 1'b1};
      end else begin
        remainder <= shifted[DIVISOR_WIDTH-1:0];
        shifter <= {shifter[DIVIDEND_WIDTH-2:0], 1'b0};
      end
    end
  end

  assign busy = remaining != '0;
  assign quotient = shifter;

endmodule
