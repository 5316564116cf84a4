// Wallace reduction of ROWS addends to a sum and a carry word, modulo
// 2^WIDTH. Each level takes the rows three at a time through a row of 3:2
// compressors on whole words and passes the one or two rows left over, until
// two rows remain. OCCUPIED marks the bits of each row that can be nonzero
// (row r in bits r*WIDTH +: WIDTH); the others are cleared at the input, so
// synthesis sees the constant zeros and a caller must keep its rows inside
// the mask.
module cfp_csa_tree #(
  parameter int                      ROWS = 18,
  parameter int                      WIDTH = 36,
  parameter logic [ROWS*WIDTH-1:0]   OCCUPIED = '1
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // rows left after a number of levels
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count / 3 * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  if (ROWS < 2) begin : g_too_few
    $error("cfp_csa_tree needs at least two rows");
  end

  logic [ROWS-1:0][WIDTH-1:0] occupied_rows;

  assign occupied_rows = rows & OCCUPIED;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    logic [COUNT-1:0][WIDTH-1:0] prior;
    logic [rows_after(level+1)-1:0][WIDTH-1:0] next;

    if (level == 0) begin : g_first
      assign prior = occupied_rows;
    end else begin : g_later
      assign prior = g_level[level-1].next;
    end

    // 3:2 compressors
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      wire [WIDTH-1:0] a = prior[3*group];
      wire [WIDTH-1:0] b = prior[3*group+1];
      wire [WIDTH-1:0] c = prior[3*group+2];

      assign next[2*group] = a ^ b ^ c;
      assign next[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    // rows passed on
    for (genvar index = 3 * GROUPS; index < COUNT; index++) begin : g_pass
      assign next[index-GROUPS] = prior[index];
    end
  end

  if (LEVELS == 0) begin : g_no_level
    assign sum = occupied_rows[0];
    assign carry = occupied_rows[1];
  end else begin : g_last
    assign sum = g_level[LEVELS-1].next[0];
    assign carry = g_level[LEVELS-1].next[1];
  end

endmodule
