// Vectoring CORDIC on (r1_re, r1_im) as written in the interface specification:
// a quadrant pre-rotation, then fifteen shift-add iterations, one per stage.
// The first stage folds the pre-rotation into iteration 0, so each of its
// outputs is one signed sum of the operands. The stages keep only the
// rotation directions; the angle z, in units of 2 pi / 65536, is their sum of
// table angles after the last stage. Both come fifteen cycles after the
// operands.
module cfp_cordic (
  input  logic               clk,
  input  logic               reset_n,
  input  logic signed [19:0] real_part,
  input  logic signed [19:0] imag_part,
  output logic        [20:0] magnitude,
  output logic signed [16:0] angle
);

  localparam int STAGES = 15;

  typedef struct packed {
    logic signed [21:0] x;
    logic signed [21:0] y;
    logic [STAGES:0]    turns;
  } vector_t;

  // A[i] = round(atan(2^-i) * 65536 / (2 pi))
  function automatic logic signed [16:0] step_angle(int i);
    case (i)
      0:       return 17'sd8192;
      1:       return 17'sd4836;
      2:       return 17'sd2555;
      3:       return 17'sd1297;
      4:       return 17'sd651;
      5:       return 17'sd326;
      6:       return 17'sd163;
      7:       return 17'sd81;
      8:       return 17'sd41;
      9:       return 17'sd20;
      10:      return 17'sd10;
      11:      return 17'sd5;
      12:      return 17'sd3;
      default: return 17'sd1;
    endcase
  endfunction

  // one iteration; turns[i] records a rotation by +A[i]
  function automatic vector_t rotate(vector_t v, int i);
    vector_t result;
    result.turns = v.turns;
    result.turns[i] = !v.y[21];
    if (!v.y[21]) begin
      result.x = v.x + (v.y >>> i);
      result.y = v.y - (v.x >>> i);
    end else begin
      result.x = v.x - (v.y >>> i);
      result.y = v.y + (v.x >>> i);
    end
    return result;
  endfunction

  vector_t stage_out [STAGES];
  vector_t stage_q [STAGES];

  // +-a +-b, with each negation as an inverted operand and a carry-in
  function automatic logic signed [21:0] signed_sum(logic signed [19:0] a, logic negate_a, logic signed [19:0] b,
                                                   logic negate_b);
    return (22'(a) ^ {22{negate_a}}) + (22'(b) ^ {22{negate_b}}) + 22'(negate_a) + 22'(negate_b);
  endfunction

  // Pre-rotation and iteration 0 give x = |re| + |im| and y = (+-re) + (+-im).
  // turns[0] is the direction of iteration 0 and turns[STAGES] marks a
  // pre-rotation, whose sign is the same.
  always_comb begin
    stage_out[0].x = signed_sum(real_part, real_part < 0, imag_part, imag_part < 0);
    stage_out[0].y = signed_sum(real_part, imag_part >= 0, imag_part, real_part < 0);
    stage_out[0].turns = '0;
    stage_out[0].turns[0] = imag_part >= 0;
    stage_out[0].turns[STAGES] = real_part < 0;
    for (int s = 1; s < STAGES; s++) begin
      stage_out[s] = rotate(stage_q[s-1], s);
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

  // z = +-16384 for a pre-rotation, plus +-A[i] for each iteration
  always_comb begin
    angle = '0;
    if (stage_q[STAGES-1].turns[STAGES]) begin
      angle = stage_q[STAGES-1].turns[0] ? 17'sd16384 : -17'sd16384;
    end
    for (int i = 0; i < STAGES; i++) begin
      angle = angle + (stage_q[STAGES-1].turns[i] ? step_angle(i) : -step_angle(i));
    end
  end

  // x stays non-negative after the pre-rotation and below 2^21
  assign magnitude = stage_q[STAGES-1].x[20:0];

endmodule
