// Radix-4 Booth digits of a signed 16-bit multiplier, in the sign-select form
// of M. Olivieri, "Design of synchronous and asynchronous variable-latency
// pipelined multipliers", Section II, Table 1.
module cfp_booth_encoder (
  input  logic [15:0] multiplier,
  output logic [7:0]  single,
  output logic [7:0]  plus,
  output logic [7:0]  minus
);

  logic [16:0] padded;

  assign padded = {multiplier, 1'b0};

  // digit from bits 2i+1, 2i, 2i-1
  always_comb begin
    for (int digit = 0; digit < 8; digit++) begin
      single[digit] = padded[2*digit+1] ^ padded[2*digit];
      plus[digit] = ~padded[2*digit+2] & (padded[2*digit+1] | padded[2*digit]);
      minus[digit] = padded[2*digit+2] & ~(padded[2*digit+1] & padded[2*digit]);
    end
  end

endmodule
