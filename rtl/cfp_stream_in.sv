// Port flops and pulse/ensemble sequencer of the beamformer stream. Each word
// in the port flops is checked against the expected depth, polarity and
// first-pulse marker, and an accepted word goes to the lanes in the same cycle,
// or one cycle later with the port flops held, so that every lane reads its
// memories on one clock phase. Ensemble ends, bad and short ensembles and the
// lanes' claim of the sums memories are reported as one-cycle pulses.
module cfp_stream_in (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         bf_valid,
  input  logic [127:0] bf_data,
  input  logic         bf_polarity,
  input  logic [7:0]   bf_depth,
  input  logic         bf_first,
  input  logic [5:0]   bf_line,

  input  logic         cfg_enable,
  input  logic [4:0]   cfg_ensemble_length,
  output logic         status_enabled,

  output logic         end_valid,
  output logic [3:0]   end_pairs,
  output logic         end_bad,
  output logic [5:0]   end_line,
  output logic         sums_claim,
  output logic         error_pulse,

  output logic         lane_wake,
  output logic         lane_valid,
  output logic [127:0] lane_data,
  output logic [7:0]   lane_depth,
  output logic         lane_inverted,
  output logic         lane_sums_write,
  output logic         lane_sums_first,
  output logic [1:0]   lane_age
);

  // port flops
  logic         word_valid;
  logic [127:0] word_data;
  logic         word_polarity;
  logic [7:0]   word_depth;
  logic         word_first;
  logic [5:0]   word_line;

  // sequencer state
  logic         phase;
  logic         accepted;
  logic         in_ensemble;
  logic [3:0]   pulse;
  logic [3:0]   last_pulse;
  logic [3:0]   pairs;
  logic [7:0]   expected_depth;
  logic [5:0]   line;
  logic         bad;
  logic         reached_pulse3;
  logic         enabled;

  // word delayed to the lanes' phase
  logic         late_valid;
  logic         late_inverted;
  logic         late_sums_write;
  logic         late_sums_first;

  // handling of the word in the port flops
  logic         dropped;
  logic         start_word;
  logic         start;
  logic         cut_off;
  logic         continuing;
  logic         new_pulse;
  logic         overflow_end;
  logic         processed;
  logic [3:0]   word_pulse;
  logic         mismatch;
  logic         normal_end;
  logic         accept;
  logic         late;
  logic         hold;
  logic         ending;
  logic         ending_bad;
  logic         ending_swept;

  // A word right after an accepted one would meet it on a memory port. The
  // port flops keep the accepted word for that cycle, so a late lane transfer
  // can still read it; a dropped word only needs its valid bit.
  assign late = phase;
  assign hold = accept & late;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
      word_data <= '0;
      word_polarity <= 1'b0;
      word_depth <= '0;
      word_first <= 1'b0;
      word_line <= '0;
    end else begin
      word_valid <= bf_valid;
      if (!hold) begin
        word_data <= bf_data;
        word_polarity <= bf_polarity;
        word_depth <= bf_depth;
        word_first <= bf_first;
        word_line <= bf_line;
      end
    end
  end

  // stream rules
  assign dropped = word_valid & accepted;
  assign start_word = word_valid & ~accepted & word_first & ~word_polarity & (word_depth == 8'd0);
  assign start = start_word & cfg_enable;
  assign cut_off = start_word & in_ensemble;
  assign continuing = word_valid & ~accepted & ~start_word & in_ensemble;
  assign new_pulse = continuing & (word_depth == 8'd0);
  assign overflow_end = new_pulse & (pulse == last_pulse);
  assign processed = continuing & ~overflow_end;
  assign word_pulse = start ? 4'd0 : (new_pulse ? pulse + 4'd1 : pulse);
  assign mismatch = (word_depth != expected_depth)
                  | (word_polarity != word_pulse[0])
                  | (word_first != (word_pulse == 4'd0));
  assign normal_end = processed & (word_pulse == last_pulse) & (word_depth == 8'd255);
  assign accept = start | processed;

  // ensemble end
  assign ending = cut_off | overflow_end | normal_end;
  assign ending_bad = cut_off | overflow_end | bad | mismatch;
  assign ending_swept = reached_pulse3 | normal_end;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      phase <= 1'b0;
      accepted <= 1'b0;
      in_ensemble <= 1'b0;
      pulse <= '0;
      last_pulse <= '0;
      pairs <= '0;
      expected_depth <= '0;
      line <= '0;
      bad <= 1'b0;
      reached_pulse3 <= 1'b0;
      enabled <= 1'b0;
    end else begin
      phase <= ~phase;
      accepted <= accept;

      if (start) begin
        in_ensemble <= 1'b1;
        pulse <= '0;
        last_pulse <= cfg_ensemble_length[3:0] - 4'd1;
        pairs <= cfg_ensemble_length[4:1];
        expected_depth <= 8'd1;
        line <= word_line;
        bad <= 1'b0;
        reached_pulse3 <= 1'b0;
      end else if (ending) begin
        in_ensemble <= 1'b0;
      end else if (processed) begin
        pulse <= word_pulse;
        expected_depth <= word_depth + 8'd1;
        bad <= bad | mismatch;
        reached_pulse3 <= reached_pulse3 | (word_pulse == 4'd3);
      end else if (dropped & in_ensemble) begin
        bad <= 1'b1;
      end

      // enable and length apply between ensembles only
      if (start) begin
        enabled <= 1'b1;
      end else if (!in_ensemble || ending) begin
        enabled <= cfg_enable;
      end
    end
  end

  assign status_enabled = enabled;

  // reports, one cycle after the word is in the port flops
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      end_valid <= 1'b0;
      end_pairs <= '0;
      end_bad <= 1'b0;
      end_line <= '0;
      sums_claim <= 1'b0;
      error_pulse <= 1'b0;
    end else begin
      end_valid <= ending & ending_swept;
      end_pairs <= pairs;
      end_bad <= ending_bad;
      end_line <= line;
      sums_claim <= processed & new_pulse & (word_pulse == 4'd3);
      error_pulse <= ending & (ending_bad | ~ending_swept);
    end
  end

  // lane transfer, now or after one cycle
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      late_valid <= 1'b0;
      late_inverted <= 1'b0;
      late_sums_write <= 1'b0;
      late_sums_first <= 1'b0;
    end else begin
      late_valid <= hold;
      late_inverted <= word_pulse[0];
      late_sums_write <= word_pulse[0] & (word_pulse >= 4'd3);
      late_sums_first <= word_pulse == 4'd3;
    end
  end

  // a word may reach the lanes in the next cycle, for their clock-gate flops
  assign lane_wake = bf_valid | hold;

  always_comb begin
    lane_data = word_data;
    lane_depth = word_depth;
    if (late_valid) begin
      lane_valid = 1'b1;
      lane_inverted = late_inverted;
      lane_sums_write = late_sums_write;
      lane_sums_first = late_sums_first;
      lane_age = 2'd2;
    end else begin
      lane_valid = accept & ~late;
      lane_inverted = word_pulse[0];
      lane_sums_write = word_pulse[0] & (word_pulse >= 4'd3);
      lane_sums_first = word_pulse == 4'd3;
      lane_age = 2'd1;
    end
  end

endmodule
