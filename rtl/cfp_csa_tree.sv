// Dadda reduction of ROWS addends to a sum and a carry word with 3:2 and 2:2
// compressors, modulo 2^WIDTH. OCCUPIED marks the bits of each row that can
// be nonzero (row r in bits r*WIDTH +: WIDTH); the others are not wired, so a
// caller must keep its rows inside the mask. Each stage compresses a column
// only as far as the next Dadda height (2, 3, 4, 6, 9, 13, 19, ...) needs.
module cfp_csa_tree #(
  parameter int                      ROWS = 18,
  parameter int                      WIDTH = 36,
  parameter logic [ROWS*WIDTH-1:0]   OCCUPIED = '1
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  localparam int HEIGHT = 0;
  localparam int FULL_ADDERS = 1;
  localparam int HALF_ADDERS = 2;
  localparam int CARRIES_IN = 3;

  function automatic int initial_height(int column);
    int count;
    count = 0;
    for (int row = 0; row < ROWS; row++) begin
      count += int'(OCCUPIED[row*WIDTH+column]);
    end
    return count;
  endfunction

  // k-th occupied row of a column
  function automatic int occupied_row(int column, int index);
    int count;
    count = 0;
    for (int row = 0; row < ROWS; row++) begin
      if (OCCUPIED[row*WIDTH+column]) begin
        if (count == index) begin
          return row;
        end
        count++;
      end
    end
    return 0;
  endfunction

  function automatic int dadda_height(int index);
    int height;
    height = 2;
    for (int step = 1; step < index; step++) begin
      height = height * 3 / 2;
    end
    return height;
  endfunction

  function automatic int stage_count();
    int tallest;
    int count;
    tallest = 0;
    for (int column = 0; column < WIDTH; column++) begin
      if (initial_height(column) > tallest) begin
        tallest = initial_height(column);
      end
    end
    count = 0;
    while (dadda_height(count + 1) < tallest) begin
      count++;
    end
    return count;
  endfunction

  localparam int STAGES = stage_count();

  // Height of a column before a stage, or the adders it gets in that stage
  // and the carries it receives from the column below.
  function automatic int plan(int stage, int column, int item);
    int height [WIDTH];
    int next [WIDTH];
    int carries;
    int excess;
    int full_adders;
    int half_adders;

    for (int j = 0; j < WIDTH; j++) begin
      height[j] = initial_height(j);
    end
    for (int step = 0; step <= stage && step < STAGES; step++) begin
      carries = 0;
      for (int j = 0; j < WIDTH; j++) begin
        excess = height[j] + carries - dadda_height(STAGES - step);
        full_adders = excess > 0 ? excess / 2 : 0;
        half_adders = excess > 0 ? excess % 2 : 0;
        if (step == stage && j == column) begin
          case (item)
            FULL_ADDERS: return full_adders;
            HALF_ADDERS: return half_adders;
            CARRIES_IN: return carries;
            default: return height[j];
          endcase
        end
        next[j] = height[j] - 2 * full_adders - half_adders + carries;
        carries = full_adders + half_adders;
      end
      for (int j = 0; j < WIDTH; j++) begin
        height[j] = next[j];
      end
    end
    return height[column];
  endfunction

  wire [WIDTH-1:0][ROWS-1:0] input_bits;

  // columns of the input rows
  for (genvar column = 0; column < WIDTH; column++) begin : g_input
    localparam int COUNT = initial_height(column);
    for (genvar index = 0; index < ROWS; index++) begin : g_slot
      if (index < COUNT) begin : g_bit
        assign input_bits[column][index] = rows[occupied_row(column, index)][column];
      end else begin : g_empty
        assign input_bits[column][index] = 1'b0;
      end
    end
  end

  // Output slots of a column: full-adder sums, half-adder sums, bits passed
  // on, then carries from the column below.
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    wire [WIDTH-1:0][ROWS-1:0] prior;
    wire [WIDTH-1:0][ROWS-1:0] bits;

    if (stage == 0) begin : g_first
      assign prior = input_bits;
    end else begin : g_later
      assign prior = g_stage[stage-1].bits;
    end

    for (genvar column = 0; column < WIDTH; column++) begin : g_column
      localparam int FULL = plan(stage, column, FULL_ADDERS);
      localparam int HALF = plan(stage, column, HALF_ADDERS);
      localparam int PASSED = plan(stage, column, HEIGHT) - 3 * FULL - 2 * HALF;
      localparam int NEXT_HEIGHT = plan(stage + 1, column, HEIGHT);
      localparam int ABOVE_FULL = column + 1 < WIDTH ? plan(stage, column + 1, FULL_ADDERS) : 0;
      localparam int ABOVE_HALF = column + 1 < WIDTH ? plan(stage, column + 1, HALF_ADDERS) : 0;
      localparam int ABOVE_PASSED = column + 1 < WIDTH ? plan(stage, column + 1, HEIGHT) - 3 * ABOVE_FULL - 2 * ABOVE_HALF : 0;
      localparam int CARRY_SLOT = ABOVE_FULL + ABOVE_HALF + ABOVE_PASSED;

      // 3:2 compressors
      for (genvar index = 0; index < FULL; index++) begin : g_full
        wire a = prior[column][3*index];
        wire b = prior[column][3*index+1];
        wire c = prior[column][3*index+2];

        assign bits[column][index] = a ^ b ^ c;
        if (column + 1 < WIDTH) begin : g_carry
          assign bits[column+1][CARRY_SLOT+index] = (a & b) | (a & c) | (b & c);
        end
      end

      // 2:2 compressors
      for (genvar index = 0; index < HALF; index++) begin : g_half
        wire a = prior[column][3*FULL+2*index];
        wire b = prior[column][3*FULL+2*index+1];

        assign bits[column][FULL+index] = a ^ b;
        if (column + 1 < WIDTH) begin : g_carry
          assign bits[column+1][CARRY_SLOT+FULL+index] = a & b;
        end
      end

      for (genvar index = 0; index < PASSED; index++) begin : g_pass
        assign bits[column][FULL+HALF+index] = prior[column][3*FULL+2*HALF+index];
      end

      for (genvar index = NEXT_HEIGHT; index < ROWS; index++) begin : g_empty
        assign bits[column][index] = 1'b0;
      end
    end
  end

  wire [WIDTH-1:0][ROWS-1:0] result;

  if (STAGES == 0) begin : g_no_stage
    assign result = input_bits;
  end else begin : g_last
    assign result = g_stage[STAGES-1].bits;
  end

  for (genvar column = 0; column < WIDTH; column++) begin : g_output
    assign sum[column] = result[column][0];
    assign carry[column] = result[column][1];
  end

endmodule
