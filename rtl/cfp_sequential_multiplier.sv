// Right-shift sequential multiplier with a shared product and multiplier
// register, after M. Funes, "Multiplicacion secuencial en dispositivos logicos
// programables", Section 3.2 (Figure 3.2): each cycle adds the multiplicand to
// the upper half when the register's low bit is set, then shifts the sum and
// its carry right by one, so the product is complete after Y_WIDTH cycles.
module cfp_sequential_multiplier #(
  parameter int X_WIDTH = 29,
  parameter int Y_WIDTH = 7
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       start,
  input  logic [X_WIDTH-1:0]         multiplicand,
  input  logic [Y_WIDTH-1:0]         multiplier,
  output logic                       busy,
  output logic [X_WIDTH+Y_WIDTH-1:0] product
);

  localparam int COUNT_WIDTH = $clog2(Y_WIDTH + 1);

  logic [X_WIDTH-1:0]         operand;
  logic [X_WIDTH+Y_WIDTH-1:0] partial;
  logic [COUNT_WIDTH-1:0]     remaining;
  logic [X_WIDTH:0]           sum;

  // add, with the carry kept as the new top bit
  assign sum = {1'b0, partial[X_WIDTH+Y_WIDTH-1:Y_WIDTH]} + (partial[0] ? {1'b0, operand} : '0);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      operand <= '0;
      partial <= '0;
      remaining <= '0;
    end else if (start) begin
      operand <= multiplicand;
      partial <= {{X_WIDTH{1'b0}}, multiplier};
      remaining <= COUNT_WIDTH'(Y_WIDTH);
    end else if (remaining != '0) begin
      partial <= {sum, partial[Y_WIDTH-1:1]};
      remaining <= remaining - 1'b1;
    end
  end

  assign busy = remaining != '0;
  assign product = partial;

endmodule
