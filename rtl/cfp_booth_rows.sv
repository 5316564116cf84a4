// Partial-product rows of a signed 16 x 16 radix-4 Booth multiplier. The
// digits come from cfp_booth_encoder (sign select, M. Olivieri, "Design of
// synchronous and asynchronous variable-latency pipelined multipliers",
// Section II). Swapping plus and minus at the instance negates the product.
// Each row has its sign bit inverted, so the sum of the rows is the product
// plus 2^16 * (1 + 4 + ... + 4^7); the caller subtracts that as a constant and
// adds last_minus at bit 14.
module cfp_booth_rows #(
  parameter int WIDTH = 36
) (
  input  logic [15:0]            multiplicand,
  input  logic [7:0]             single,
  input  logic [7:0]             plus,
  input  logic [7:0]             minus,
  output logic [7:0][WIDTH-1:0]  rows,
  output logic                   last_minus
);

  logic [16:0] once;
  logic [16:0] twice;

  assign once = {multiplicand[15], multiplicand};
  assign twice = {multiplicand, 1'b0};

  logic [8*WIDTH-1:0] flat_rows;

  always_comb begin
    logic [16:0] selected;
    logic [16:0] digit_bits;

    flat_rows = '0;
    for (int digit = 0; digit < 8; digit++) begin
      selected = single[digit] ? once : twice;
      digit_bits = (selected & {17{plus[digit]}}) | (~selected & {17{minus[digit]}});
      flat_rows[digit*WIDTH+2*digit +: 17] = {~digit_bits[16], digit_bits[15:0]};

      // two's complement increment of the row above, in its empty low bits
      if (digit > 0) begin
        flat_rows[digit*WIDTH+2*digit-2] = minus[digit-1];
      end
    end
  end

  assign rows = flat_rows;

  assign last_minus = minus[7];

endmodule
