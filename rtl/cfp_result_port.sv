// Result FIFO with a registered valid/ready output. Estimator words enter
// whenever the estimator pipeline advances with a word at its end; perfusion
// words enter only while the estimator is idle and the FIFO is below its
// almost-full level, so the estimator keeps priority. Each entry has its own
// clock gate, open only in the cycle of a push to it. When a read-out is
// abandoned, its words still in the FIFO are marked void, and the output
// stage drops a void word at the head without presenting it.
module cfp_result_port #(
  parameter int DEPTH = 16,
  parameter int SPARE = 3
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        estimator_write,
  input  logic [63:0] estimator_data,
  input  logic        estimator_busy,
  input  logic        perfusion_valid,
  input  logic [63:0] perfusion_data,
  output logic        perfusion_ready,
  input  logic        readout_active,
  input  logic        readout_abandon,
  output logic        almost_full,
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [63:0]              entries [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic                     push;
  logic                     pop;
  logic                     discard;
  logic [63:0]              push_data;
  logic [DEPTH-1:0]         entry_write;
  logic [DEPTH-1:0]         entry_current;
  logic [DEPTH-1:0]         entry_void;

  // The estimator stops writing three cycles after almost-full rises (one
  // cycle of registered stall and two of read latency ahead of its clock
  // gate), so SPARE entries above the level take those words.
  assign almost_full = count >= (POINTER_WIDTH+1)'(DEPTH - SPARE);

  // In the cycle of an abandon the read-out's word is not taken and nothing
  // is loaded for the port, so no word of that read-out passes the edge that
  // voids the rest. A void word at the head is dropped even while the port
  // holds a word.
  assign perfusion_ready = !estimator_write && !estimator_busy && !almost_full && !readout_abandon;
  assign push = estimator_write || (perfusion_valid && perfusion_ready);
  assign push_data = estimator_write ? estimator_data : perfusion_data;
  assign discard = count != '0 && entry_void[read_pointer];
  assign pop = count != '0 && !entry_void[read_pointer] && !readout_abandon && (!res_valid || res_ready);

  // entries, each loaded at every open edge of its own gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    assign entry_write[i] = push && write_pointer == POINTER_WIDTH'(i);

    cfp_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (entry_write[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge reset_n) begin
      if (!reset_n) begin
        entries[i] <= '0;
      end else begin
        entries[i] <= push_data;
      end
    end
  end

  // Words of the running read-out stay current until it ends or is abandoned,
  // and only an abandon turns them void.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      entry_current <= '0;
      entry_void <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (entry_write[i]) begin
          entry_current[i] <= !estimator_write;
          entry_void[i] <= 1'b0;
        end else begin
          entry_current[i] <= entry_current[i] && readout_active;
          entry_void[i] <= entry_void[i] || (readout_abandon && entry_current[i]);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop || discard) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (pop) begin
        res_data <= entries[read_pointer];
      end
      count <= count + (POINTER_WIDTH+1)'(push) - (POINTER_WIDTH+1)'(pop || discard);
      if (pop) begin
        res_valid <= 1'b1;
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
    end
  end

  // a push into a full FIFO would lose a word
  assert property (@(posedge clk) disable iff (!reset_n) !(push && count == (POINTER_WIDTH+1)'(DEPTH)));

endmodule
