// Line-order check of the perfusion unit: an ensemble's line must be below N
// and equal to (previous line + 1) mod N. The modulo is a restoring one over
// two stages, so a result comes two cycles after its ensemble's first word.
module cfp_line_check (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       check,
  input  logic       flush,
  input  logic [5:0] previous_line,
  input  logic [5:0] line,
  input  logic [6:0] lines_per_frame,
  output logic       error,
  output logic       error_current
);

  // v - N * 2^i when that is not negative, for v below 128
  function automatic logic [6:0] reduce(logic [6:0] value, logic [6:0] modulus, int i);
    logic [13:0] scaled;
    scaled = 14'(modulus) << i;
    return (14'(value) >= scaled) ? 7'(14'(value) - scaled) : value;
  endfunction

  logic       first_valid;
  logic       first_current;
  logic [6:0] first_value;
  logic [5:0] first_line;
  logic [6:0] first_modulus;
  logic [6:0] high_reduced;
  logic [6:0] expected;

  always_comb begin
    high_reduced = 7'(previous_line) + 7'd1;
    for (int i = 6; i >= 3; i--) begin
      high_reduced = reduce(high_reduced, lines_per_frame, i);
    end
    expected = first_value;
    for (int i = 2; i >= 0; i--) begin
      expected = reduce(expected, first_modulus, i);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_valid <= 1'b0;
      first_current <= 1'b0;
      first_value <= '0;
      first_line <= '0;
      first_modulus <= '0;
      error <= 1'b0;
      error_current <= 1'b0;
    end else begin
      first_valid <= check;
      first_current <= check && !flush;
      first_value <= high_reduced;
      first_line <= line;
      first_modulus <= lines_per_frame;
      error <= first_valid && (7'(first_line) >= first_modulus || 7'(first_line) != expected);
      error_current <= first_current && !flush && (7'(first_line) >= first_modulus || 7'(first_line) != expected);
    end
  end

endmodule
