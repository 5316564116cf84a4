// Folded partial-product rows of the square of a signed 16-bit value. Cross
// terms a_i a_j (i < j < 15) are counted once at weight 2^(i+j+1), and the
// sign column enters as ~(a_i a_15) at 2^(i+16), which leaves a constant of
// 2^16 - 2^31 for the caller. Terms of one distance j - i share a row, and an
// odd distance (even weights) is paired with an even one (odd weights).
module cfp_squarer_rows #(
  parameter int WIDTH = 36
) (
  input  logic [15:0]            value,
  output logic [7:0][WIDTH-1:0]  rows,
  output logic                   low_sign_term
);

  localparam int ROW1 = WIDTH;
  localparam int ROW7 = 7 * WIDTH;

  logic [8*WIDTH-1:0] flat_rows;

  always_comb begin
    flat_rows = '0;

    // diagonal with distance 2
    for (int i = 0; i < 15; i++) begin
      flat_rows[2*i] = value[i];
    end
    flat_rows[30] = value[15];
    for (int i = 0; i <= 12; i++) begin
      flat_rows[2*i+3] = value[i] & value[i+2];
    end

    // distances 2m-1 and 2m+2
    for (int m = 1; m <= 6; m++) begin
      for (int i = 0; i <= 15 - 2*m; i++) begin
        flat_rows[m*ROW1+2*i+2*m] = value[i] & value[i+2*m-1];
      end
      for (int i = 0; i <= 12 - 2*m; i++) begin
        flat_rows[m*ROW1+2*i+2*m+3] = value[i] & value[i+2*m+2];
      end
    end

    // distance 13 and the sign column above bit 16
    flat_rows[ROW7+14] = value[0] & value[13];
    flat_rows[ROW7+16] = value[1] & value[14];
    for (int i = 1; i < 15; i++) begin
      flat_rows[ROW7+i+16] = ~(value[i] & value[15]);
    end
  end

  assign rows = flat_rows;

  // the caller adds ~low_sign_term at bit 16
  assign low_sign_term = value[0] & value[15];

endmodule
