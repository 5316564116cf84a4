// Pixel accumulation of the perfusion unit. Per lane, the powers of D depths
// are summed and rounded into a pixel power, which is added into the pixel's
// S0 and U by a read-modify-write of its pixel memory. The stages move only
// on a step, which in acquisition is the estimator pipeline's advance, so the
// memory accesses keep the estimator's cadence: a read at step s and its
// write at step s + 3, with the next update of the same memory two steps
// after or four and more.
module cfp_pixel_accumulator #(
  parameter int NUM_LANES = 4
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        step,
  input  logic        item_valid,
  input  logic [1:0]  item_lane,
  input  logic [7:0]  item_depth,
  input  logic [23:0] item_power,
  input  logic [5:0]  item_line,
  input  logic        item_first_frame,
  input  logic [2:0]  decimation_log2,
  input  logic [63:0] pixel_data [2],
  output logic        read_request,
  output logic        read_select,
  output logic [8:0]  read_address,
  output logic        write_request,
  output logic        write_select,
  output logic [8:0]  write_address,
  output logic [63:0] write_data,
  output logic        busy
);

  localparam logic [40:0] SUM_LIMIT = '1;

  typedef struct packed {
    logic        valid;
    logic [1:0]  lane;
    logic [7:0]  depth;
    logic [5:0]  line;
    logic        first_frame;
    logic [40:0] power;
  } sample_t;

  typedef struct packed {
    logic        valid;
    logic [1:0]  lane;
    logic [7:0]  group;
    logic [5:0]  line;
    logic        first_frame;
    logic [40:0] sum;
  } group_t;

  typedef struct packed {
    logic        valid;
    logic        select;
    logic [8:0]  address;
    logic        first_frame;
    logic [22:0] power;
  } update_t;

  typedef struct packed {
    logic        valid;
    logic        select;
    logic [8:0]  address;
    logic [63:0] data;
  } write_t;

  sample_t              sample;
  group_t               group;
  update_t              update;
  update_t              waiting;
  update_t              adding;
  write_t               writing;
  logic [40:0]          sums [NUM_LANES];
  logic [49:0]          shifted_power;
  logic [40:0]          full_power;
  logic [7:0]           depth_mask;
  logic                 group_start;
  logic                 group_end;
  logic [41:0]          added;
  logic [40:0]          group_sum;
  logic [41:0]          rounded;
  logic [41:0]          pixel_shifted;
  logic [22:0]          pixel_power;
  logic [7:0]           row_base;
  logic [63:0]          old_pixel;
  logic [28:0]          new_s0;
  logic [34:0]          new_u;

  // R0 << exp, limited to 41 bits; every sum at or above 2^40 reads full scale
  assign shifted_power = 50'(item_power[18:0]) << item_power[23:19];
  assign full_power = (shifted_power[49:41] != '0) ? SUM_LIMIT : shifted_power[40:0];

  // group sums, cleared at each group's first depth
  assign depth_mask = 8'((9'd1 << decimation_log2) - 9'd1);
  assign group_start = (sample.depth & depth_mask) == '0;
  assign group_end = (sample.depth & depth_mask) == depth_mask;
  assign added = {1'b0, sums[sample.lane]} + {1'b0, sample.power};
  assign group_sum = group_start ? sample.power : (added[41] ? SUM_LIMIT : added[40:0]);

  // pixel power, (sum + 2^(s-1)) >> s with s = 11 + log2(D)
  assign rounded = {1'b0, group.sum} + (42'd1 << (5'd10 + 5'(decimation_log2)));
  assign pixel_shifted = rounded >> (5'd11 + 5'(decimation_log2));
  assign pixel_power = (pixel_shifted[41:23] != '0) ? '1 : pixel_shifted[22:0];

  // address bits 7:0 are (line G + group) mod 256
  assign row_base = 8'(group.line << (4'd8 - 4'(decimation_log2)));

  // new S0 and U; frame 0 is written without a read
  assign old_pixel = pixel_data[adding.select];
  assign new_s0 = adding.first_frame ? 29'(adding.power) : old_pixel[63:35] + 29'(adding.power);
  assign new_u = adding.first_frame ? 35'(adding.power) : old_pixel[34:0] + 35'(old_pixel[63:35]) + 35'(adding.power);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample <= '0;
      group <= '0;
      update <= '0;
      waiting <= '0;
      adding <= '0;
      writing <= '0;
      for (int k = 0; k < NUM_LANES; k++) begin
        sums[k] <= '0;
      end
    end else if (step) begin
      sample.valid <= item_valid;
      sample.lane <= item_lane;
      sample.depth <= item_depth;
      sample.line <= item_line;
      sample.first_frame <= item_first_frame;
      sample.power <= full_power;

      if (sample.valid) begin
        sums[sample.lane] <= group_sum;
      end
      group.valid <= sample.valid && group_end;
      group.lane <= sample.lane;
      group.group <= sample.depth >> decimation_log2;
      group.line <= sample.line;
      group.first_frame <= sample.first_frame;
      group.sum <= group_sum;

      update.valid <= group.valid;
      update.select <= group.lane[0];
      update.address <= {group.lane[1], row_base + group.group};
      update.first_frame <= group.first_frame;
      update.power <= pixel_power;

      waiting <= update;
      adding <= waiting;

      writing.valid <= adding.valid;
      writing.select <= adding.select;
      writing.address <= adding.address;
      writing.data <= {new_s0, new_u};
    end
  end

  assign read_request = step && update.valid && !update.first_frame;
  assign read_select = update.select;
  assign read_address = update.address;
  assign write_request = step && writing.valid;
  assign write_select = writing.select;
  assign write_address = writing.address;
  assign write_data = writing.data;
  assign busy = sample.valid || group.valid || update.valid || waiting.valid || adding.valid || writing.valid;

endmodule
