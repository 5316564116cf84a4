// Product of the CORDIC magnitude and the constant C[P] of the decorrelation
// rate, in two stages: partial products reduced to carry-save form, then one
// carry-propagate add.
module cfp_decorrelation_product (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [20:0] magnitude,
  input  logic [3:0]  pairs,
  output logic [33:0] scaled_product
);

  logic [16:0]       constant;
  logic [16:0][37:0] rows;
  logic [37:0]       sum;
  logic [37:0]       carry;
  logic [37:0]       sum_q;
  logic [37:0]       carry_q;
  logic [33:0]       scaled;

  // C[P] = round(65536 K P / (P - 1))
  always_comb begin
    case (pairs)
      4'd2:    constant = 17'd79594;
      4'd3:    constant = 17'd59695;
      4'd4:    constant = 17'd53063;
      4'd5:    constant = 17'd49746;
      4'd6:    constant = 17'd47756;
      4'd7:    constant = 17'd46430;
      4'd8:    constant = 17'd45482;
      default: constant = 17'd0;
    endcase
  end

  // partial products
  always_comb begin
    for (int j = 0; j < 17; j++) begin
      rows[j] = constant[j] ? (38'(magnitude) << j) : '0;
    end
  end

  cfp_csa_tree #(
    .ROWS  (17),
    .WIDTH (38)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

  // floor(M C[P] / 16), so that the divider divides by r0 alone
  assign scaled = 34'((sum_q + carry_q) >> 4);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sum_q <= '0;
      carry_q <= '0;
      scaled_product <= '0;
    end else begin
      sum_q <= sum;
      carry_q <= carry;
      scaled_product <= scaled;
    end
  end

endmodule
