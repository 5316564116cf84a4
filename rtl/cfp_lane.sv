// One lane of the correlator. Each inverted sample reads its pending positive
// sample and the previous residual from the state memory, forms the residual,
// and from pulse 3 on adds the power and lag-one correlation terms into the
// block-floating-point word of the sums memory. Stage registers load at edge
// A (lane input), A+1 (memory read), A+2 (read data), A+3 (residual), A+4
// (carry-save products) and A+5 (full-precision sums), and the rounded word is
// written at A+6. Accepted samples are at least two cycles apart and arrive
// aligned so that memory reads fall on one clock phase and writes on the other.
// The lane clock runs the memories, the valid bits and the narrow stages; the
// read capture, the products and the sums each have a gate of their own, open
// only for the edge that loads them.
module cfp_lane (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [1:0]   lane_index,
  input  logic         lane_wake,
  input  logic         lane_valid,
  input  logic [127:0] lane_data,
  input  logic [7:0]   lane_depth,
  input  logic         lane_inverted,
  input  logic         lane_sums_write,
  input  logic         lane_sums_first,
  input  logic [1:0]   lane_age,
  input  logic         sweep_read,
  input  logic         sweep_soon,
  input  logic [7:0]   sweep_depth,
  output logic [63:0]  sweep_data
);

  localparam int WIDTH = 36;

  // two Booth products in one tree: sign constant 2 * 2^16 * (4^8 - 1) / 3
  localparam logic [WIDTH-1:0] PRODUCT_CONSTANT = WIDTH'(-(64'd2 * 64'd65536 * 64'd21845));

  // bits of the partial-product rows that can be nonzero, for the trees
  function automatic logic [WIDTH-1:0] booth_occupancy(int digit);
    logic [WIDTH-1:0] mask;
    mask = '0;
    mask[2*digit +: 17] = '1;
    if (digit > 0) begin
      mask[2*digit-2] = 1'b1;
    end
    return mask;
  endfunction

  function automatic logic [WIDTH-1:0] square_occupancy(int row);
    logic [WIDTH-1:0] mask;
    mask = '0;
    if (row == 0) begin
      for (int i = 0; i < 15; i++) mask[2*i] = 1'b1;
      for (int i = 0; i <= 12; i++) mask[2*i+3] = 1'b1;
      mask[30] = 1'b1;
    end else if (row < 7) begin
      for (int i = 0; i <= 15 - 2*row; i++) mask[2*i+2*row] = 1'b1;
      for (int i = 0; i <= 12 - 2*row; i++) mask[2*i+2*row+3] = 1'b1;
    end else begin
      mask[14] = 1'b1;
      mask[30:16] = '1;
    end
    return mask;
  endfunction

  function automatic logic [18*WIDTH-1:0] product_occupancy();
    logic [18*WIDTH-1:0] mask;
    for (int row = 0; row < 8; row++) begin
      mask[2*row*WIDTH +: WIDTH] = booth_occupancy(row);
      mask[(2*row+1)*WIDTH +: WIDTH] = booth_occupancy(row);
    end
    mask[16*WIDTH +: WIDTH] = PRODUCT_CONSTANT | WIDTH'(36'h0_0000_C000);
    mask[17*WIDTH +: WIDTH] = '1;
    return mask;
  endfunction

  function automatic logic [19*WIDTH-1:0] power_occupancy();
    logic [19*WIDTH-1:0] mask;
    for (int row = 0; row < 8; row++) begin
      mask[2*row*WIDTH +: WIDTH] = square_occupancy(row);
      mask[(2*row+1)*WIDTH +: WIDTH] = square_occupancy(row);
    end
    mask[16*WIDTH +: WIDTH] = WIDTH'(36'hF_0007_0000);
    mask[17*WIDTH +: WIDTH] = '1;
    mask[18*WIDTH +: WIDTH] = '1;
    return mask;
  endfunction

  localparam logic [18*WIDTH-1:0] PRODUCT_OCCUPANCY = product_occupancy();
  localparam logic [19*WIDTH-1:0] POWER_OCCUPANCY = power_occupancy();

  logic        gated_clk;
  logic        gate_next;
  logic        gate_open;
  logic        capture_clk;
  logic        capture_open;
  logic        products_clk;
  logic        products_open;
  logic        sums_clk;
  logic        sums_open;
  logic        sweep_pending;

  logic        valid_a;
  logic        valid_b;
  logic        valid_c;
  logic        valid_d;
  logic        valid_e;
  logic        valid_f;

  logic [31:0] sample_a;
  logic [7:0]  depth_a;
  logic        inverted_a;
  logic        sums_write_a;
  logic        sums_first_a;
  logic [3:0]  age_a;

  logic [31:0] sample_b;
  logic [7:0]  depth_b;
  logic        sums_write_b;
  logic        sums_first_b;
  logic [3:0]  age_b;

  logic [63:0] state_read_data;
  logic [63:0] sums_read_data;

  logic [15:0] residual_re;
  logic [15:0] residual_im;
  logic [7:0]  depth_d;
  logic        sums_write_d;
  logic        use_old;
  logic [3:0]  age_d;
  logic        square_previous;

  logic [WIDTH-1:0] power_sum;
  logic [WIDTH-1:0] power_carry;
  logic [WIDTH-1:0] real_sum;
  logic [WIDTH-1:0] real_carry;
  logic [WIDTH-1:0] imag_sum;
  logic [WIDTH-1:0] imag_carry;

  logic [WIDTH-1:0] new_power;
  logic [WIDTH-1:0] new_real;
  logic [WIDTH-1:0] new_imag;
  logic [4:0]  new_exponent;
  logic [63:0] sums_word;
  logic [7:0]  depth_f;
  logic [3:0]  age_f;

  // The gate opens for a cycle in which a word may reach the lane input flop,
  // a stage holds a valid sample, or the sweep reads or captures. Each term
  // is that condition's value one cycle ahead, so that the enable comes from
  // one flop.
  assign gate_next = lane_wake
                   | sweep_soon
                   | sweep_read
                   | lane_valid
                   | (valid_a & inverted_a)
                   | valid_b
                   | valid_c
                   | (valid_d & sums_write_d)
                   | valid_e;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      gate_open <= 1'b0;
    end else begin
      gate_open <= gate_next;
    end
  end

  cfp_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_open),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Stage gates, each enable one cycle ahead of the edge it opens: the read
  // capture at A+2 of an inverted sample and after a sweep read, the products
  // at A+4 and the early squares at A+3 of pulse 3, the sums at A+5. The
  // valid bits are low whenever the lane clock is shut, so the terms also
  // hold in the cycle after a shut one.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture_open <= 1'b0;
      products_open <= 1'b0;
      sums_open <= 1'b0;
    end else begin
      capture_open <= (valid_a & inverted_a) | sweep_read;
      products_open <= (valid_c & sums_write_b) | (valid_b & sums_first_b);
      sums_open <= valid_d & sums_write_d;
    end
  end

  cfp_clock_gate u_capture_clock_gate (
    .clk       (clk),
    .enable    (capture_open),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  cfp_clock_gate u_products_clock_gate (
    .clk       (clk),
    .enable    (products_open),
    .scan_en   (scan_en),
    .gated_clk (products_clk)
  );

  cfp_clock_gate u_sums_clock_gate (
    .clk       (clk),
    .enable    (sums_open),
    .scan_en   (scan_en),
    .gated_clk (sums_clk)
  );

  // lane input flop, loaded at every open edge
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_a <= 1'b0;
      sample_a <= '0;
      depth_a <= '0;
      inverted_a <= 1'b0;
      sums_write_a <= 1'b0;
      sums_first_a <= 1'b0;
      age_a <= '0;
    end else begin
      valid_a <= lane_valid;
      sample_a <= lane_data[32*lane_index +: 32];
      depth_a <= lane_depth;
      inverted_a <= lane_inverted;
      sums_write_a <= lane_sums_write;
      sums_first_a <= lane_sums_first;
      age_a <= {2'b00, lane_age};
    end
  end

  // memory read stage, edge A+1
  logic state_write_pending;
  logic state_write_residual;
  logic sums_read;
  logic sums_write;

  assign state_write_pending = valid_a & ~inverted_a;
  assign state_write_residual = valid_d;
  assign sums_read = valid_a & sums_write_a & ~sums_first_a;
  assign sums_write = valid_f;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_b <= 1'b0;
      sample_b <= '0;
      depth_b <= '0;
      sums_write_b <= 1'b0;
      sums_first_b <= 1'b0;
      age_b <= '0;
    end else begin
      valid_b <= valid_a & inverted_a;
      if (valid_a & inverted_a) begin
        sample_b <= sample_a;
        depth_b <= depth_a;
        sums_write_b <= sums_write_a;
        sums_first_b <= sums_first_a;
        age_b <= age_a + 4'd1;
      end
    end
  end

  // state memory: pending I and Q low, previous residual high
  cfp_sram_256x64 u_state_ram (
    .clk        (gated_clk),
    .enable     (valid_a | state_write_residual),
    .write      (state_write_pending | state_write_residual),
    .address    (state_write_residual ? depth_d : depth_a),
    .write_data ({residual_im, residual_re, sample_a}),
    .write_mask (state_write_residual ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}}),
    .read_data  (state_read_data)
  );

  // sums memory, also read by the estimator's sweep
  logic [7:0] sums_address;

  always_comb begin
    if (sweep_read) begin
      sums_address = sweep_depth;
    end else if (sums_write) begin
      sums_address = depth_f;
    end else begin
      sums_address = depth_a;
    end
  end

  cfp_sram_256x64 u_sums_ram (
    .clk        (gated_clk),
    .enable     (sweep_read | sums_read | sums_write),
    .write      (sums_write),
    .address    (sums_address),
    .write_data (sums_word),
    .write_mask ({64{1'b1}}),
    .read_data  (sums_read_data)
  );

  // read data straight into flops, edge A+2, held until the next capture
  logic [63:0] state_captured;
  logic [63:0] sums_captured;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_c <= 1'b0;
      sweep_pending <= 1'b0;
    end else begin
      valid_c <= valid_b;
      sweep_pending <= sweep_read;
    end
  end

  always_ff @(posedge capture_clk or negedge reset_n) begin
    if (!reset_n) begin
      state_captured <= '0;
      sums_captured <= '0;
    end else begin
      state_captured <= state_read_data;
      sums_captured <= sums_read_data;
    end
  end

  assign sweep_data = sums_captured;

  // residual, edge A+3
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic [15:0] next_residual_re;
  logic [15:0] next_residual_im;

  assign sum_re = $signed({state_captured[15], state_captured[15:0]}) + $signed({sample_b[15], sample_b[15:0]});
  assign sum_im = $signed({state_captured[31], state_captured[31:16]}) + $signed({sample_b[31], sample_b[31:16]});

  always_comb begin
    if (sum_re[16] != sum_re[15]) begin
      next_residual_re = sum_re[16] ? 16'h8000 : 16'h7fff;
    end else begin
      next_residual_re = sum_re[15:0];
    end
    if (sum_im[16] != sum_im[15]) begin
      next_residual_im = sum_im[16] ? 16'h8000 : 16'h7fff;
    end else begin
      next_residual_im = sum_im[15:0];
    end
  end

  // previous residual, held in the capture flops until A+4
  logic [15:0] previous_re;
  logic [15:0] previous_im;

  assign previous_re = state_captured[47:32];
  assign previous_im = state_captured[63:48];

  // Booth digits of the previous residual, each set used by two multipliers
  logic [7:0] single_re;
  logic [7:0] plus_re;
  logic [7:0] minus_re;
  logic [7:0] single_im;
  logic [7:0] plus_im;
  logic [7:0] minus_im;

  cfp_booth_encoder u_encoder_re (
    .multiplier (previous_re),
    .single     (single_re),
    .plus       (plus_re),
    .minus      (minus_re)
  );

  cfp_booth_encoder u_encoder_im (
    .multiplier (previous_im),
    .single     (single_im),
    .plus       (plus_im),
    .minus      (minus_im)
  );

  // At pulse 3 the real multipliers square the previous residual one cycle
  // ahead of the products, while they are otherwise idle. The real tree's
  // carry-save flops take the squares at A+3 and hand them to the power tree
  // at A+4, before they load the products.
  logic early;
  logic [15:0] real_operand_re;
  logic [15:0] real_operand_im;

  assign early = valid_c & sums_first_b;
  assign real_operand_re = early ? previous_re : residual_re;
  assign real_operand_im = early ? previous_im : residual_im;

  // four Booth multipliers
  logic [7:0][WIDTH-1:0] rows_re_re;
  logic [7:0][WIDTH-1:0] rows_im_im;
  logic [7:0][WIDTH-1:0] rows_im_re;
  logic [7:0][WIDTH-1:0] rows_re_im;
  logic last_re_re;
  logic last_im_im;
  logic last_im_re;
  logic last_re_im;

  cfp_booth_rows #(.WIDTH(WIDTH)) u_multiplier_re_re (
    .multiplicand (real_operand_re),
    .single       (single_re),
    .plus         (plus_re),
    .minus        (minus_re),
    .rows         (rows_re_re),
    .last_minus   (last_re_re)
  );

  cfp_booth_rows #(.WIDTH(WIDTH)) u_multiplier_im_im (
    .multiplicand (real_operand_im),
    .single       (single_im),
    .plus         (plus_im),
    .minus        (minus_im),
    .rows         (rows_im_im),
    .last_minus   (last_im_im)
  );

  cfp_booth_rows #(.WIDTH(WIDTH)) u_multiplier_im_re (
    .multiplicand (residual_im),
    .single       (single_re),
    .plus         (plus_re),
    .minus        (minus_re),
    .rows         (rows_im_re),
    .last_minus   (last_im_re)
  );

  // a_k b_(k-1) enters Im(R1) negated: plus and minus swapped
  cfp_booth_rows #(.WIDTH(WIDTH)) u_multiplier_re_im (
    .multiplicand (residual_re),
    .single       (single_im),
    .plus         (minus_im),
    .minus        (plus_im),
    .rows         (rows_re_im),
    .last_minus   (last_re_im)
  );

  // two squarers
  logic [7:0][WIDTH-1:0] rows_square_re;
  logic [7:0][WIDTH-1:0] rows_square_im;
  logic low_sign_re;
  logic low_sign_im;

  cfp_squarer_rows #(.WIDTH(WIDTH)) u_squarer_re (
    .value         (residual_re),
    .rows          (rows_square_re),
    .low_sign_term (low_sign_re)
  );

  cfp_squarer_rows #(.WIDTH(WIDTH)) u_squarer_im (
    .value         (residual_im),
    .rows          (rows_square_im),
    .low_sign_term (low_sign_im)
  );

  // old sums expanded from the captured word, zero unless read this time
  logic [4:0]  old_exponent;
  logic [18:0] old_power_mantissa;
  logic [19:0] old_real_mantissa;
  logic [19:0] old_imag_mantissa;
  logic [WIDTH-1:0] old_power;
  logic [WIDTH-1:0] old_real;
  logic [WIDTH-1:0] old_imag;

  // the exponent is gated too, so that a never-read word cannot shift in X
  assign old_exponent = sums_captured[63:59] & {5{use_old}};
  assign old_power_mantissa = sums_captured[58:40] & {19{use_old}};
  assign old_real_mantissa = sums_captured[39:20] & {20{use_old}};
  assign old_imag_mantissa = sums_captured[19:0] & {20{use_old}};
  assign old_power = {17'd0, old_power_mantissa} << old_exponent;
  assign old_real = {{16{old_real_mantissa[19]}}, old_real_mantissa} << old_exponent;
  assign old_imag = {{16{old_imag_mantissa[19]}}, old_imag_mantissa} << old_exponent;

  // correction rows: sign constants and the last increments
  logic [WIDTH-1:0] real_correction;
  logic [WIDTH-1:0] imag_correction;
  logic [WIDTH-1:0] power_correction;

  always_comb begin
    real_correction = PRODUCT_CONSTANT;
    real_correction[14] = last_re_re ^ last_im_im;
    real_correction[15] = last_re_re & last_im_im;

    imag_correction = PRODUCT_CONSTANT;
    imag_correction[14] = last_im_re ^ last_re_im;
    imag_correction[15] = last_im_re & last_re_im;

    // 2 (2^16 - 2^31) plus the two low sign terms at bit 16
    power_correction = '0;
    power_correction[WIDTH-1:32] = '1;
    power_correction[16] = low_sign_re ^ low_sign_im;
    power_correction[17] = low_sign_re | low_sign_im;
    power_correction[18] = ~(low_sign_re | low_sign_im);
  end

  // three carry-save trees
  logic [17:0][WIDTH-1:0] real_rows;
  logic [17:0][WIDTH-1:0] imag_rows;
  logic [18:0][WIDTH-1:0] power_rows;
  logic [WIDTH-1:0] real_tree_sum;
  logic [WIDTH-1:0] real_tree_carry;
  logic [WIDTH-1:0] imag_tree_sum;
  logic [WIDTH-1:0] imag_tree_carry;
  logic [WIDTH-1:0] power_tree_sum;
  logic [WIDTH-1:0] power_tree_carry;

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      real_rows[2*row] = rows_re_re[row];
      real_rows[2*row+1] = rows_im_im[row];
      imag_rows[2*row] = rows_im_re[row];
      imag_rows[2*row+1] = rows_re_im[row];
      power_rows[2*row] = rows_square_re[row];
      power_rows[2*row+1] = rows_square_im[row];
    end
    real_rows[16] = real_correction;
    real_rows[17] = old_real;
    imag_rows[16] = imag_correction;
    imag_rows[17] = old_imag;
    power_rows[16] = power_correction;
    power_rows[17] = (real_sum & {WIDTH{square_previous}}) | old_power;
    power_rows[18] = real_carry & {WIDTH{square_previous}};
  end

  cfp_csa_tree #(.ROWS(18), .WIDTH(WIDTH), .OCCUPIED(PRODUCT_OCCUPANCY)) u_real_tree (
    .rows  (real_rows),
    .sum   (real_tree_sum),
    .carry (real_tree_carry)
  );

  cfp_csa_tree #(.ROWS(18), .WIDTH(WIDTH), .OCCUPIED(PRODUCT_OCCUPANCY)) u_imag_tree (
    .rows  (imag_rows),
    .sum   (imag_tree_sum),
    .carry (imag_tree_carry)
  );

  cfp_csa_tree #(.ROWS(19), .WIDTH(WIDTH), .OCCUPIED(POWER_OCCUPANCY)) u_power_tree (
    .rows  (power_rows),
    .sum   (power_tree_sum),
    .carry (power_tree_carry)
  );

  // residual, edge A+3
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_d <= 1'b0;
      residual_re <= '0;
      residual_im <= '0;
      depth_d <= '0;
      sums_write_d <= 1'b0;
      use_old <= 1'b0;
      square_previous <= 1'b0;
      age_d <= '0;
    end else begin
      valid_d <= valid_c;
      use_old <= valid_c & sums_write_b & ~sums_first_b;
      residual_re <= next_residual_re;
      residual_im <= next_residual_im;
      square_previous <= early;
      if (valid_c) begin
        depth_d <= depth_b;
        sums_write_d <= sums_write_b;
        age_d <= age_b + 4'd2;
      end
    end
  end

  // carry-save products, edge A+4, and early squares, edge A+3
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_e <= 1'b0;
    end else begin
      valid_e <= valid_d & sums_write_d;
    end
  end

  always_ff @(posedge products_clk or negedge reset_n) begin
    if (!reset_n) begin
      power_sum <= '0;
      power_carry <= '0;
      real_sum <= '0;
      real_carry <= '0;
      imag_sum <= '0;
      imag_carry <= '0;
    end else begin
      power_sum <= power_tree_sum;
      power_carry <= power_tree_carry;
      real_sum <= real_tree_sum;
      real_carry <= real_tree_carry;
      imag_sum <= imag_tree_sum;
      imag_carry <= imag_tree_carry;
    end
  end

  // full-precision sums and exponent, edge A+5
  logic [WIDTH-1:0] next_power;
  logic [WIDTH-1:0] next_real;
  logic [WIDTH-1:0] next_imag;
  logic [4:0]  next_exponent;

  cfp_sums_add u_add (
    .power_sum   (power_sum),
    .power_carry (power_carry),
    .real_sum    (real_sum),
    .real_carry  (real_carry),
    .imag_sum    (imag_sum),
    .imag_carry  (imag_carry),
    .power       (next_power),
    .real_part   (next_real),
    .imag_part   (next_imag),
    .exponent    (next_exponent)
  );

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_f <= 1'b0;
    end else begin
      valid_f <= valid_e;
    end
  end

  always_ff @(posedge sums_clk or negedge reset_n) begin
    if (!reset_n) begin
      new_power <= '0;
      new_real <= '0;
      new_imag <= '0;
      new_exponent <= '0;
      depth_f <= '0;
      age_f <= '0;
    end else begin
      new_power <= next_power;
      new_real <= next_real;
      new_imag <= next_imag;
      new_exponent <= next_exponent;
      depth_f <= depth_d;
      age_f <= age_d + 4'd2;
    end
  end

  // Rounding sits between the A+5 flops and the sums memory's data pins,
  // whose setup time is negative, so that the write stays at A+6.
  cfp_sums_round u_round (
    .power     (new_power),
    .real_part (new_real),
    .imag_part (new_imag),
    .exponent  (new_exponent),
    .word      (sums_word)
  );

  // Write edge, port slots and tree masks. The age tag counts edges since the
  // port flops took the sample; it feeds only these checks.
  always_ff @(posedge gated_clk) begin
    if (sums_write) begin
      assert (age_f + 4'd1 <= 4'd8);
      assert (!sums_read && !sweep_read);
    end
    if (sums_read) begin
      assert (!sweep_read);
    end
    if (valid_a) begin
      assert (!state_write_residual);
    end
    if (valid_d || early) begin
      assert ((real_rows & ~PRODUCT_OCCUPANCY) == '0);
      assert ((imag_rows & ~PRODUCT_OCCUPANCY) == '0);
      assert ((power_rows & ~POWER_OCCUPANCY) == '0);
    end
  end

endmodule
