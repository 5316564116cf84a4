// Rounds full-precision sums into the block-floating-point sums word. Adding
// 2^(e-1) before the shift is done as the shifted value plus bit e-1. The
// correlation mantissas are clamped, using the bits above the mantissa
// checked against the sign rather than a wider shifter.
module cfp_sums_round (
  input  logic [35:0] power,
  input  logic [35:0] real_part,
  input  logic [35:0] imag_part,
  input  logic [4:0]  exponent,
  output logic [63:0] word
);

  logic [16:0] above_mantissa;
  logic [19:0] power_shifted;
  logic [19:0] power_rounded;
  logic [18:0] power_mantissa;
  logic [19:0] real_mantissa;
  logic [19:0] imag_mantissa;

  // bit 19 + i lies above the mantissa when i >= e
  always_comb begin
    for (int i = 0; i < 17; i++) begin
      above_mantissa[i] = 5'(i) >= exponent;
    end
  end

  function automatic logic [19:0] round_signed(input logic [35:0] value,
                                               input logic [4:0] shift,
                                               input logic [16:0] above);
    logic [20:0] shifted;
    logic [20:0] rounded;
    logic        out_of_range;

    shifted = 21'($signed({value, 1'b0}) >>> shift);
    rounded = {shifted[20], shifted[20:1]} + {20'd0, shifted[0]};
    out_of_range = |((value[35:19] ^ {17{value[35]}}) & above);

    if (out_of_range) begin
      return value[35] ? 20'h80000 : 20'h7ffff;
    end else if (rounded[20] != rounded[19]) begin
      return 20'h7ffff;
    end else begin
      return rounded[19:0];
    end
  endfunction

  // power mantissa, saturated after the round-up
  assign power_shifted = 20'({power, 1'b0} >> exponent);
  assign power_rounded = {1'b0, power_shifted[19:1]} + {19'd0, power_shifted[0]};
  assign power_mantissa = power_rounded[19] ? 19'h7ffff : power_rounded[18:0];

  assign real_mantissa = round_signed(real_part, exponent, above_mantissa);
  assign imag_mantissa = round_signed(imag_part, exponent, above_mantissa);

  assign word = {exponent, power_mantissa, real_mantissa, imag_mantissa};

endmodule
