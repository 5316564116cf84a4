// Open cycles of one clock-gate cell, bound to every clock-gate cell of the activity run
`timescale 1ns/1ps

module cfp_gate_activity (
  input logic CLK,
  input logic GATE
);

  longint cycles = 0;
  longint open_cycles = 0;

  // the enable in the middle of a cycle decides the edge that ends it
  always @(negedge CLK) begin
    if (tarboro_cfp_tb.rst_n) begin
      cycles++;
      if (GATE) begin
        open_cycles++;
      end
    end
  end

  final begin
    $display("ACTIVITY gate %m %0d %0d", open_cycles, cycles);
  end

endmodule
