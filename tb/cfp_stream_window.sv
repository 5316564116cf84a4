// Times of the first and last stream word of a run, bound into the bench of the window run
`timescale 1ns/1ps

module cfp_stream_window (
  input logic clk,
  input logic bf_valid
);

  realtime first_ns = -1.0;
  realtime last_ns = -1.0;
  realtime previous_edge_ns = -1.0;
  realtime period_ns = 0.0;

  always @(posedge clk) begin
    if (previous_edge_ns >= 0.0) begin
      period_ns = $realtime - previous_edge_ns;
    end
    previous_edge_ns = $realtime;
    if (bf_valid) begin
      if (first_ns < 0.0) begin
        first_ns = $realtime;
      end
      last_ns = $realtime;
    end
  end

  final begin
    $display("STREAM WINDOW first_ns %0.3f last_ns %0.3f period_ns %0.3f", first_ns, last_ns, period_ns);
  end

endmodule
