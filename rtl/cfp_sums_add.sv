// Carry-propagate adds of the three carry-save sums and their common exponent,
// set by the bit length of the power so that its mantissa fits 19 bits.
module cfp_sums_add (
  input  logic [35:0] power_sum,
  input  logic [35:0] power_carry,
  input  logic [35:0] real_sum,
  input  logic [35:0] real_carry,
  input  logic [35:0] imag_sum,
  input  logic [35:0] imag_carry,
  output logic [35:0] power,
  output logic [35:0] real_part,
  output logic [35:0] imag_part,
  output logic [4:0]  exponent
);

  // prefix-tree adds, as all three are among the lane's slowest paths
  cfp_prefix_adder #(.WIDTH(36)) u_power_adder (
    .augend (power_sum),
    .addend (power_carry),
    .sum    (power)
  );

  cfp_prefix_adder #(.WIDTH(36)) u_real_adder (
    .augend (real_sum),
    .addend (real_carry),
    .sum    (real_part)
  );

  cfp_prefix_adder #(.WIDTH(36)) u_imag_adder (
    .augend (imag_sum),
    .addend (imag_carry),
    .sum    (imag_part)
  );

  always_comb begin
    exponent = '0;
    for (int bit_index = 19; bit_index < 36; bit_index++) begin
      if (power[bit_index]) begin
        exponent = 5'(bit_index - 18);
      end
    end
  end

endmodule
