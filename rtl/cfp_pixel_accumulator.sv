// Pixel accumulation of the perfusion unit. Per lane, the powers of D depths
// are summed and rounded into a pixel power, which is added into the pixel's
// S0 and U by a read-modify-write of its pixel memory. The stages move only
// on a step, which in acquisition is the estimator pipeline's advance, so the
// memory accesses keep the estimator's cadence: a read at step s and its
// write at step s + 3, with the next update of the same memory two steps
// after or four and more. The group add takes two steps, low half then high
// half, which is safe because a lane's next depth comes four or more steps
// later. The stage registers have their own clock gate, open on a step that
// brings an item or finds one in the stages, and on a flush, which drops
// every item in them.
module cfp_pixel_accumulator #(
  parameter int NUM_LANES = 4
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        step,
  input  logic        flush,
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

  // With an odd number of lanes, lane bit 0 alone puts two lanes' updates on one memory in adjacent steps,
  // and at one depth per group a read then meets a write. The row's bit 0 then also flips the memory, so
  // that the updates alternate between the memories as they do with four lanes.
  localparam bit ROW_SELECT = NUM_LANES % 2 != 0;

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
    logic [7:0]  depth;
    logic        group_end;
    logic [5:0]  line;
    logic        first_frame;
    logic [19:0] base_high;
    logic [19:0] power_high;
    logic        carry;
    logic [20:0] low;
  } partial_t;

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
  partial_t             partial;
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
  logic [40:0]          base;
  logic [21:0]          low_added;
  logic [20:0]          high_added;
  logic [40:0]          group_sum;
  logic [30:0]          halves;
  logic [23:0]          rounded;
  logic [22:0]          pixel_power;
  logic [7:0]           row_base;
  logic [7:0]           row;
  logic [63:0]          old_pixel;
  logic [28:0]          new_s0;
  logic [34:0]          u_sum_bits;
  logic [33:0]          u_carry_bits;
  logic [34:0]          new_u;
  logic                 stage_open;
  logic                 stage_clk;

  // R0 << exp, limited to 41 bits; every sum at or above 2^40 reads full scale
  assign shifted_power = 50'(item_power[18:0]) << item_power[23:19];
  assign full_power = (shifted_power[49:41] != '0) ? SUM_LIMIT : shifted_power[40:0];

  // group sums, cleared at each group's first depth
  assign depth_mask = 8'((9'd1 << decimation_log2) - 9'd1);
  assign group_start = (sample.depth & depth_mask) == '0;
  assign group_end = (sample.depth & depth_mask) == depth_mask;
  assign base = group_start ? '0 : sums[sample.lane];
  assign low_added = {1'b0, base[20:0]} + {1'b0, sample.power[20:0]};
  assign high_added = {1'b0, partial.base_high} + {1'b0, partial.power_high} + 21'(partial.carry);
  assign group_sum = high_added[20] ? SUM_LIMIT : {high_added[19:0], partial.low};

  // pixel power, (sum + 2^(s-1)) >> s with s = 11 + log2(D)
  // We shift first and round after: with h = sum >> (s - 1), the pixel power
  // is (h >> 1) + h[0], the same value with a carry chain of 23 bits only.
  assign halves = 31'(group.sum >> (5'd10 + 5'(decimation_log2)));
  assign rounded = {1'b0, halves[23:1]} + 24'(halves[0]);
  assign pixel_power = (halves[30:24] != '0 || rounded[23]) ? '1 : rounded[22:0];

  // address bits 7:0 are (line G + group) mod 256
  assign row_base = 8'(group.line << (4'd8 - 4'(decimation_log2)));
  assign row = row_base + group.group;

  // new S0 and U; frame 0 is written without a read
  assign old_pixel = pixel_data[adding.select];
  assign new_s0 = adding.first_frame ? 29'(adding.power) : old_pixel[63:35] + 29'(adding.power);

  // U + S0 + power through one 3:2 row, so that a single carry chain follows the memory
  assign u_sum_bits = old_pixel[34:0] ^ 35'(old_pixel[63:35]) ^ 35'(adding.power);
  assign u_carry_bits = (old_pixel[33:0] & 34'(old_pixel[63:35])) | (old_pixel[33:0] & 34'(adding.power)) | (34'(old_pixel[63:35]) & 34'(adding.power));
  assign new_u = adding.first_frame ? 35'(adding.power) : u_sum_bits + {u_carry_bits, 1'b0};

  // A step with no item and every stage empty would load only bubbles.
  assign stage_open = (step && (item_valid || busy)) || (flush && busy);

  cfp_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (stage_open),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge reset_n) begin
    if (!reset_n) begin
      sample <= '0;
      partial <= '0;
      group <= '0;
      update <= '0;
      waiting <= '0;
      adding <= '0;
      writing <= '0;
      for (int k = 0; k < NUM_LANES; k++) begin
        sums[k] <= '0;
      end
    end else begin
      sample.valid <= item_valid;
      sample.lane <= item_lane;
      sample.depth <= item_depth;
      sample.line <= item_line;
      sample.first_frame <= item_first_frame;
      sample.power <= full_power;

      partial.valid <= sample.valid;
      partial.lane <= sample.lane;
      partial.depth <= sample.depth;
      partial.group_end <= group_end;
      partial.line <= sample.line;
      partial.first_frame <= sample.first_frame;
      partial.base_high <= base[40:21];
      partial.power_high <= sample.power[40:21];
      partial.carry <= low_added[21];
      partial.low <= low_added[20:0];

      if (partial.valid) begin
        sums[partial.lane] <= group_sum;
      end
      group.valid <= partial.valid && partial.group_end;
      group.lane <= partial.lane;
      group.group <= partial.depth >> decimation_log2;
      group.line <= partial.line;
      group.first_frame <= partial.first_frame;
      group.sum <= group_sum;

      update.valid <= group.valid;
      update.select <= group.lane[0] ^ (ROW_SELECT & row[0]);
      update.address <= {group.lane[1], row};
      // A bubble is a frame-0 update of zero power, so the write data behind the last item is zero.
      update.first_frame <= group.first_frame || !group.valid;
      update.power <= group.valid ? pixel_power : '0;

      waiting <= update;
      adding <= waiting;

      writing.valid <= adding.valid;
      writing.select <= adding.select;
      writing.address <= adding.address;
      writing.data <= {new_s0, new_u};

      if (flush) begin
        sample.valid <= 1'b0;
        partial.valid <= 1'b0;
        group.valid <= 1'b0;
        update.valid <= 1'b0;
        waiting.valid <= 1'b0;
        adding.valid <= 1'b0;
        writing.valid <= 1'b0;
      end
    end
  end

  assign read_request = step && update.valid && !update.first_frame;
  assign read_select = update.select;
  assign read_address = update.address;
  assign write_request = step && writing.valid;
  assign write_select = writing.select;
  assign write_address = writing.address;
  assign write_data = writing.data;
  assign busy = sample.valid || partial.valid || group.valid || update.valid || waiting.valid || adding.valid || writing.valid;

endmodule
