// Runs of tarboro_cfp for commands around a core reset and just after its release, an ARM during a stalled
// read-out, pixels left from an earlier acquisition and an ensemble of line 0 during the pixel clear, one test each
`timescale 1ns/1ps

module tarboro_cfp_faults_tb;

  localparam logic [11:0] R_CONTROL = 12'h004, R_LENGTH = 12'h008, R_DECIMATION = 12'h00C, R_LINES = 12'h010,
                          R_FRAMES = 12'h014, R_STATUS = 12'h018, R_ERRORS = 12'h01C, R_DROPS = 12'h020;
  localparam logic [31:0] S_ENABLED = 32'h01, S_ARMED = 32'h02, S_READOUT = 32'h04, S_DONE = 32'h08,
                          S_OVERRUN = 32'h10, S_STREAM_ERROR = 32'h20, S_LINE_ERROR = 32'h40, S_PENDING = 32'h80;
  localparam logic [31:0] C_ENABLE = 32'h1, C_ARM = 32'h2, C_CLEAR = 32'h4;
  localparam real APB_HALF_NS = 20.0;    // apb_clk 25 MHz
  localparam real APB_SKEW_NS = 2.0;     // APB inputs change this long after a rising apb_clk edge

  // sink modes
  localparam int SINK_ON = 0, SINK_QUARTER = 1, SINK_STALL = 2;

  logic         clk, rst_n, bf_valid, bf_polarity, bf_first, res_valid, res_ready;
  logic [127:0] bf_data;
  logic [7:0]   bf_depth;
  logic [5:0]   bf_line;
  logic [63:0]  res_data;
  logic         apb_clk, apb_rst_n, apb_psel, apb_penable, apb_pwrite, apb_pready, apb_pslverr;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata, apb_prdata;
  logic         scan_en, test_mode;
  logic [8:0]   scan_in, scan_out;

  tarboro_cfp dut (.*);

  real    period_ns;        // clk period, from +period_ns
  real    drive_ns;         // core inputs change this long after a rising clk edge
  real    apb_stretch_ns;   // added once to the next low phase of apb_clk, to move its phase against clk
  string  test;
  longint cyc;

  // checks and report

  int    runs [string];
  int    misses [string];
  string first_miss [string];

  function automatic void check(input string name, input bit ok, input string detail);
    if (!runs.exists(name)) begin
      runs[name] = 0;
      misses[name] = 0;
      first_miss[name] = "";
    end
    runs[name]++;
    if (!ok) begin
      if (misses[name] < 4) begin
        $display("  [%0.3f us] miss (%s): %s", $realtime / 1000.0, name, detail);
      end
      if (misses[name] == 0) begin
        first_miss[name] = detail;
      end
      misses[name]++;
    end
  endfunction

  function automatic void finish_run();
    int failed;
    failed = 0;
    foreach (runs[name]) begin
      if (misses[name] != 0) begin
        $display("BENCH FAIL %s: %s: failed %0d of %0d, first: %s", test, name, misses[name], runs[name],
                 first_miss[name]);
        failed++;
      end else begin
        $display("check held %0d of %0d: %s", runs[name], runs[name], name);
      end
    end
    if (runs.size() == 0) begin
      $display("BENCH FAIL %s: no check ran", test);
      failed++;
    end
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d of %0d checks failed", test, failed, runs.size());
    end
    $finish;
  endfunction

  // clocks

  task automatic run_clk();
    longint ps;
    ps = longint'(period_ns * 1000.0 + 0.5);
    forever begin
      #(real'(ps / 2) / 1000.0) clk = 1'b1;
      #(real'(ps - ps / 2) / 1000.0) clk = 1'b0;
    end
  endtask

  task automatic run_apb_clk(input real phase_ns);
    #(phase_ns);
    forever begin
      apb_clk = 1'b1;
      #(APB_HALF_NS);
      apb_clk = 1'b0;
      #(APB_HALF_NS + apb_stretch_ns);
      apb_stretch_ns = 0.0;
    end
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // APB master

  event apb_done;   // the rising apb_clk edge at which a transfer completes (and a write takes effect)
  real  apb_complete_ns;   // latest transfer: its completing edge
  int   apb_waits;         // and its wait states

  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int waits;
    @(posedge apb_clk);
    #(APB_SKEW_NS);
    {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = {1'b1, 1'b0, write, addr, wdata};
    @(posedge apb_clk);
    #(APB_SKEW_NS);
    apb_penable = 1'b1;
    waits = 0;
    @(negedge apb_clk);
    while (!apb_pready && waits < 2000) begin
      waits++;
      @(negedge apb_clk);
    end
    check("APB transfers complete without error", apb_pready && !apb_pslverr,
          $sformatf("access to 0x%03h (write %0d): pready %0d pslverr %0d after %0d waits", addr, write, apb_pready,
                    apb_pslverr, waits));
    rdata = apb_prdata;
    apb_waits = waits;
    @(posedge apb_clk);
    apb_complete_ns = $realtime;
    -> apb_done;
    #(APB_SKEW_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    apb(1'b1, addr, data, unused);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    apb(1'b0, addr, 32'd0, data);
  endtask

  // reads until (value & mask) == want or timeout_ns has passed
  task automatic poll(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] want,
                      input real timeout_ns, output bit ok, output logic [31:0] value);
    real limit;
    limit = $realtime + timeout_ns;
    do begin
      read(addr, value);
      ok = (value & mask) == want;
    end while (!ok && $realtime < limit);
  endtask

  task automatic configure(input int decimation, input int lines, input int frames);
    bit          ok;
    logic [31:0] status;
    write(R_LENGTH, 32'd4);
    write(R_DECIMATION, decimation);
    write(R_LINES, lines);
    write(R_FRAMES, frames);
    write(R_CONTROL, C_ENABLE);
    poll(R_STATUS, S_ENABLED | S_PENDING, S_ENABLED, 10000.0, ok, status);
    check("core enabled after configuration", ok, $sformatf("STATUS 0x%02h", status));
  endtask

  task automatic arm(input string what);
    bit          ok;
    logic [31:0] status;
    write(R_CONTROL, C_ENABLE | C_ARM);
    poll(R_STATUS, S_ARMED | S_READOUT | S_DONE | S_PENDING, S_ARMED, 10000.0, ok, status);
    check("ARM arms the perfusion unit", ok, $sformatf("%s: STATUS 0x%02h", what, status));
  endtask

  // stream driver

  longint word_cycle;   // cycle in which the last word sent is at the port

  // one word, then idle cycles (at least one: a word every second cycle is full rate)
  task automatic send(input bit first, input bit polarity, input int depth, input int line, input logic [127:0] data,
                      input int idle);
    @(posedge clk);
    #(drive_ns);
    bf_valid = 1'b1;
    bf_first = first;
    bf_polarity = polarity;
    bf_depth = depth[7:0];
    bf_line = line[5:0];
    bf_data = data;
    word_cycle = cyc;
    repeat (idle) begin
      @(posedge clk);
      #(drive_ns);
      bf_valid = 1'b0;
    end
  endtask

  // kind 0: every sample 0; kind 1: strong echo, both pulses of a pair alike, so the residual is twice the sample
  function automatic logic [127:0] samples(input int kind, input int seed, input int depth);
    logic [127:0] data;
    int           i;
    data = '0;
    if (kind != 0) begin
      for (int lane = 0; lane < 4; lane++) begin
        i = 2000 + (depth * 53 + lane * 811 + seed * 1297) % 9000;
        data[32 * lane +: 32] = {16'(-i / 3), 16'(i)};
      end
    end
    return data;
  endfunction

  // one ensemble of four pulses at full rate
  task automatic ensemble(input int line, input int kind, input int seed);
    for (int w = 0; w < 1024; w++) begin
      send(w < 256, w[8], w % 256, line, samples(kind, seed, w % 256), 1);
    end
  endtask

  // result port

  int          sink_mode;
  longint      stall_at;      // SINK_STALL: res_ready low once this many perfusion words were taken
  longint      est_n;         // estimator words taken
  longint      perf_n;        // perfusion words taken
  logic [63:0] perf_words [$];
  longint      perf_est [$];  // estimator words taken before each perfusion word
  bit          est_keep;      // estimator words are kept in est_words
  logic [63:0] est_words [$];
  bit          est_order_on;  // estimator words must follow the sweep order, all good
  logic [9:0]  est_next;
  int          est_order_bad;
  string       est_order_first;
  longint      sweep_start;   // cycle of the latest sweep's first word
  longint      sweep_last;    // cycle of the latest estimator word
  int          sweep_words;   // estimator words of the latest sweep
  int          sweep_gaps;    // of which not one cycle after the word before
  bit          held;
  logic [63:0] held_word;
  int          hold_bad;
  string       hold_first;
  longint      hold_cycles;

  always @(posedge clk) begin
    cyc++;
    if (rst_n && held) begin
      hold_cycles++;
      if (!res_valid || res_data != held_word) begin
        if (hold_bad == 0) begin
          hold_first = $sformatf("cycle %0d: held %016h, then valid %0d data %016h", cyc, held_word, res_valid,
                                 res_data);
        end
        hold_bad++;
      end
    end
    held = rst_n && res_valid && !res_ready;
    held_word = res_data;
    if (rst_n && res_valid && res_ready) begin
      if (res_data[63]) begin
        perf_n++;
        perf_words.push_back(res_data);
        perf_est.push_back(est_n);
      end else begin
        if (est_order_on && (res_data[62] || res_data[61:52] != {est_next[1:0], est_next[9:2]})) begin
          if (est_order_bad == 0) begin
            est_order_first = $sformatf("estimator word %0d: bad %0d lane %0d depth %0d, expected good lane %0d depth %0d",
                                        est_n, res_data[62], res_data[61:60], res_data[59:52], est_next[1:0],
                                        est_next[9:2]);
          end
          est_order_bad++;
        end
        // the sampled word was on the port in the cycle before this edge
        if (res_data[61:52] == 10'd0) begin
          sweep_start = cyc - 1;
          sweep_words = 0;
          sweep_gaps = 0;
        end else if (cyc - 1 != sweep_last + 1) begin
          sweep_gaps++;
        end
        sweep_last = cyc - 1;
        sweep_words++;
        est_next++;
        est_n++;
        if (est_keep) begin
          est_words.push_back(res_data);
        end
      end
    end
  end

  task automatic run_sink();
    forever begin
      @(posedge clk);
      #(drive_ns);
      case (sink_mode)
        SINK_QUARTER: res_ready = cyc % 4 == 0;
        SINK_STALL:   res_ready = perf_n < stall_at;
        default:      res_ready = 1'b1;
      endcase
    end
  endtask

  // perfusion word fields
  function automatic string pixel(input logic [63:0] w);
    return $sformatf("{bad %0d lane %0d line %0d group %0d mean %0d slope %0d}", w[62], w[61:60], w[59:54], w[53:46],
                     w[45:23], $signed(w[22:0]));
  endfunction

  // word i of a read-out with the given groups per line: line, group, lane in that order
  function automatic bit in_order(input logic [63:0] w, input int i, input int groups);
    return w[61:60] == 2'(i % 4) && w[53:46] == 8'((i / 4) % groups) && w[59:54] == 6'(i / (4 * groups));
  endfunction

  // commands around a core reset

  task automatic core_reset();
    rst_n = 1'b0;
    #(4.0 * period_ns);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  bit  stream_done;
  int  counted_trials;   // CLEAR trials in which ERROR_COUNT read non-zero after the release
  int  counted_errors;

  // Background tasks, each started by its request variable and clearing it when done:
  //   reset_pending: rst_n pulse reset_after_write_ns after the next APB completion
  //   error_end_ns: lone ensemble starts every second cycle, each cutting the one before off as short, until
  //                 error_pause_ns and again from error_resume_ns until then
  //   extra_at: an ensemble of line 5 once this many perfusion words were taken
  bit     reset_pending;
  real    reset_after_write_ns;
  real    error_pause_ns;
  real    error_resume_ns;
  real    error_end_ns;
  longint extra_at;
  int     extra_seed;

  initial begin
    reset_pending = 1'b0;
    forever begin
      wait (reset_pending);
      @(apb_done);
      #(reset_after_write_ns);
      core_reset();
      reset_pending = 1'b0;
    end
  end

  initial begin
    error_end_ns = 0.0;
    forever begin
      wait (error_end_ns > 0.0);
      while ($realtime < error_end_ns) begin
        if ($realtime < error_pause_ns || $realtime >= error_resume_ns) begin
          send(1'b1, 1'b0, 0, 0, 128'd0, 1);
        end else begin
          @(posedge clk);
        end
      end
      error_end_ns = 0.0;
      stream_done = 1'b1;
    end
  end

  initial begin
    extra_at = -1;
    forever begin
      wait (extra_at >= 0);
      wait (perf_n >= extra_at);
      ensemble(5, 1, extra_seed);
      extra_at = -1;
      stream_done = 1'b1;
    end
  end

  // One trial: the command under test is written with the core enabled and idle, and rst_n follows its write by
  // 4 ns plus 0 to 5 core cycles and a fraction of one. The write comes 3 to 10 APB cycles after a CLEAR that had
  // to wait for an earlier CLEAR to be accepted, which ties it to the free-running register handshake; the eight
  // gaps cover every phase of it.
  task automatic reset_trial(input bit clear, input int t);
    int          gap;
    int          clk_offset;
    real         phase;
    real         reset_delay_ns;
    real         release_ns;
    bit          ok;
    bit          armed_seen;
    bit          zeroed;
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] highest;
    logic [31:0] earlier_count;
    string       what;

    // the core idle and enabled, the perfusion unit idle, nothing pending
    core_reset();
    poll(R_STATUS, S_ENABLED | S_ARMED | S_READOUT | S_PENDING, S_ENABLED, 10000.0, ok, status);
    check("core idle and enabled after the preparing reset", ok, $sformatf("trial %0d: STATUS 0x%02h", t, status));

    // a new APB phase against clk, the two CLEARs, then the gap
    apb_stretch_ns = 1.3 + real'((t * 17) % 37);
    repeat (2) @(posedge apb_clk);
    write(R_CONTROL, C_ENABLE | C_CLEAR);
    write(R_CONTROL, C_ENABLE | C_CLEAR);
    gap = 3 + t % 8;
    clk_offset = (t / 8) % 6;
    phase = real'((t * 3) % 8) / 8.0;
    reset_delay_ns = 4.0 + (real'(clk_offset) + phase) * period_ns;
    what = $sformatf("trial %0d (gap %0d): rst_n %0.2f ns after the write", t, gap, reset_delay_ns);
    what = clear ? {"CLEAR ", what} : {"ARM ", what};
    repeat (gap) @(posedge apb_clk);

    reset_after_write_ns = reset_delay_ns;
    reset_pending = 1'b1;
    write(R_CONTROL, clear ? (C_ENABLE | C_CLEAR) : (C_ENABLE | C_ARM));
    wait (!reset_pending);
    release_ns = $realtime;

    if (!clear) begin
      // the dropped ARM must not arm the unit later; STATUS is watched for 3 us
      armed_seen = 1'b0;
      while ($realtime < release_ns + 3000.0) begin
        read(R_STATUS, status);
        armed_seen |= status[1];
      end
      check("ARM in flight at rst_n is dropped (ARMED stays 0 after the release)", !armed_seen, what);
      check("PENDING clears and ENABLED returns after the release (ARM)", status[7] == 1'b0 && status[0] == 1'b1,
            $sformatf("%s: STATUS 0x%02h 3 us after the release", what, status));
      // the ARM written again acts
      write(R_CONTROL, C_ENABLE | C_ARM);
      poll(R_STATUS, S_ARMED | S_PENDING, S_ARMED, 3000.0, ok, status);
      check("ARM written again after the release arms", ok, $sformatf("%s: STATUS 0x%02h", what, status));
    end else begin
      // Lone ensemble starts every second cycle from the release, each counting as a short ensemble once the core
      // is enabled, with a pause of 600 ns from a varied time. ERROR_COUNT is read all along and may only grow:
      // the dropped CLEAR must not zero what was counted after the release.
      stream_done = 1'b0;
      error_pause_ns = release_ns + 330.0 + real'((t * 137) % 400);
      error_resume_ns = error_pause_ns + 600.0;
      error_end_ns = release_ns + 2200.0;
      highest = 0;
      zeroed = 1'b0;
      while ($realtime < release_ns + 3000.0) begin
        read(R_ERRORS, count);
        if (count < highest && !zeroed) begin
          zeroed = 1'b1;
          what = $sformatf("%s: ERROR_COUNT fell from %0d to %0d %0.0f ns after the release", what, highest, count,
                           $realtime - release_ns);
        end
        if (count > highest) begin
          highest = count;
        end
      end
      wait (stream_done);
      read(R_ERRORS, count);
      if (highest != 0) begin
        counted_trials++;
      end
      counted_errors += count;
      check("CLEAR in flight at rst_n is dropped (counts after the release are not zeroed)",
            !zeroed && count >= highest, $sformatf("%s (then highest %0d, final %0d)", what, highest, count));
      read(R_STATUS, status);
      check("PENDING clears and ENABLED returns after the release (CLEAR)", status[7] == 1'b0 && status[0] == 1'b1,
            $sformatf("%s: STATUS 0x%02h 3 us after the release", what, status));
      // ten more starts: the first closes the open one, if any, so the count grows by 9 or 10
      earlier_count = count;
      for (int i = 0; i < 10; i++) begin
        send(1'b1, 1'b0, 0, 0, 128'd0, 3);
      end
      poll(R_ERRORS, 32'hFFFF, earlier_count + 10, 2000.0, ok, count);
      check("errors counted after the release", count == earlier_count + 10 || count == earlier_count + 9,
            $sformatf("%s: ERROR_COUNT %0d after %0d and ten more short ensembles", what, count, earlier_count));
      // the CLEAR written again acts
      write(R_CONTROL, C_ENABLE | C_CLEAR);
      poll(R_ERRORS, 32'hFFFF, 32'd0, 3000.0, ok, count);
      read(R_STATUS, status);
      check("CLEAR written again after the release clears", ok && status[7] == 1'b0 && status[5] == 1'b0,
            $sformatf("%s: ERROR_COUNT %0d, STATUS 0x%02h", what, count, status));
    end
  endtask

  task automatic test_reset_command();
    configure(8, 8, 16);
    for (int t = 0; t < 48; t++) begin
      reset_trial(1'b0, t);
    end
    counted_trials = 0;
    counted_errors = 0;
    for (int t = 0; t < 48; t++) begin
      reset_trial(1'b1, t);
    end
    $display("reset_command: 48 ARM and 48 CLEAR trials; errors counted after the release in %0d CLEAR trials, %0d in all",
             counted_trials, counted_errors);
    check("bench: errors were counted after the release in most CLEAR trials", counted_trials >= 40,
          $sformatf("only %0d of 48", counted_trials));
  endtask

  // commands written just after a core reset

  real   longest_release;   // apb_clk cycles from the release to the completing edge of a held write, longest
  string longest_release_what;
  int    held_offset;       // latest apb_clk edge after the release at which a write started and was held
  int    longest_waits;
  string longest_waits_what;
  int    early_acted;
  int    early_dropped;
  real   early_longest_release;
  int    early_longest_waits;

  // One trial with the core enabled and idle: rst_n is asserted at a varied point of a clk cycle and held 4 cycles,
  // and the command's write starts at the offset-th rising apb_clk edge after the release. early: rst_n is asserted
  // 4 to 29 ns before the rising apb_clk edge that starts the write, so the write starts in reset.
  task automatic release_trial(input bit clear, input int t, input int offset, input bit early);
    real         release_ns;
    real         lead_ns;
    real         from_release;
    int          waits;
    bit          acted;
    bit          ok;
    logic [31:0] command;
    logic [31:0] status;
    logic [31:0] count;
    string       name;
    string       outcome;
    string       what;

    command = clear ? (C_ENABLE | C_CLEAR) : (C_ENABLE | C_ARM);
    name = "ARM";
    if (clear) begin
      name = "CLEAR";
    end
    core_reset();
    poll(R_STATUS, S_ENABLED | S_ARMED | S_READOUT | S_PENDING, S_ENABLED, 10000.0, ok, status);
    check("core idle and enabled before the trial's reset", ok, $sformatf("trial %0d: STATUS 0x%02h", t, status));

    // a new phase of apb_clk against clk
    apb_stretch_ns = 0.9 + real'((t * 23) % 39);
    repeat (2) @(posedge apb_clk);

    if (!early) begin
      #(0.3 + real'((t * 5) % 8) / 8.0 * period_ns);
      core_reset();
      release_ns = $realtime;
      what = $sformatf("%s trial %0d, write from apb_clk edge %0d after the release", name, t, offset);
      // stream errors are counted from the release until the CLEAR's write is about to complete
      if (clear) begin
        stream_done = 1'b0;
        error_pause_ns = 1.0e9;
        error_resume_ns = 1.0e9;
        error_end_ns = 1.0e9;
      end
      repeat (offset) @(posedge apb_clk);
      fork
        write(R_CONTROL, command);
        if (clear) begin
          wait (apb_psel && apb_penable && apb_pready);
          error_end_ns = $realtime;
        end
      join
    end else begin
      lead_ns = 4.0 + real'((t * 7) % 26);
      what = $sformatf("%s trial %0d, write started %0.1f ns after rst_n fell", name, t, lead_ns);
      @(posedge apb_clk);
      #(2.0 * APB_HALF_NS - lead_ns);
      fork
        begin
          core_reset();
          release_ns = $realtime;
        end
        write(R_CONTROL, command);
      join
    end
    from_release = (apb_complete_ns - release_ns) / (2.0 * APB_HALF_NS);
    waits = apb_waits;

    if (clear && !early) begin
      wait (stream_done);
      poll(R_ERRORS, 32'hFFFF, 32'd0, 3000.0, ok, count);
      #(1000.0);
      read(R_ERRORS, count);
    end else begin
      poll(R_STATUS, S_PENDING, 32'd0, 3000.0, ok, status);
      #(2000.0);
    end
    read(R_STATUS, status);
    acted = status[1];

    // Only ports are watched, so an ARM written in reset shows as acted or dropped by ARMED, and a CLEAR there
    // has nothing to zero.
    if (early) begin
      outcome = clear ? "CLEAR not judged" : (acted ? "acted" : "dropped");
      $display("%s: completed %0.2f apb_clk cycles after the release, %0d wait states, %s", what, from_release,
               waits, outcome);
      check("PENDING clears after a command written in reset", !status[7],
            $sformatf("%s: STATUS 0x%02h", what, status));
      if (!clear && acted) begin
        early_acted++;
      end else if (!clear) begin
        early_dropped++;
      end
      if (from_release > early_longest_release) begin
        early_longest_release = from_release;
      end
      if (waits > early_longest_waits) begin
        early_longest_waits = waits;
      end
      return;
    end

    if (waits > 0 && from_release > longest_release) begin
      longest_release = from_release;
      longest_release_what = what;
    end
    if (waits > 0 && offset > held_offset) begin
      held_offset = offset;
    end
    if (waits > longest_waits) begin
      longest_waits = waits;
      longest_waits_what = what;
    end
    if (clear) begin
      check("CLEAR written after the release zeroes ERROR_COUNT and the sticky bits, PENDING clears",
            count == 0 && (status & (S_STREAM_ERROR | S_PENDING)) == 0,
            $sformatf("%s: ERROR_COUNT %0d, STATUS 0x%02h", what, count, status));
    end else begin
      check("ARM written after the release: STATUS ARMED at FRAME 0, PENDING clears",
            (status & (S_ENABLED | S_ARMED | S_READOUT | S_DONE | S_PENDING)) == (S_ENABLED | S_ARMED) &&
            status[13:8] == 6'd0, $sformatf("%s: STATUS 0x%03h", what, status));
    end
  endtask

  task automatic test_reset_release_command();
    longest_release = 0.0;
    longest_release_what = "";
    held_offset = -1;
    longest_waits = 0;
    longest_waits_what = "";
    early_acted = 0;
    early_dropped = 0;
    early_longest_release = 0.0;
    early_longest_waits = 0;
    configure(8, 8, 16);
    for (int t = 0; t < 68; t++) begin
      release_trial(1'b0, t, t % 17, 1'b0);
    end
    for (int t = 0; t < 68; t++) begin
      release_trial(1'b1, t, t % 17, 1'b0);
    end
    for (int t = 0; t < 16; t++) begin
      release_trial(t % 2 == 1, t, 0, 1'b1);
    end
    $display("reset_release_command: 68 ARM and 68 CLEAR trials written 0 to 16 apb_clk edges after the release");
    $display("  held writes: longest from the release to the completing edge %0.2f apb_clk cycles (%s)",
             longest_release, longest_release_what);
    $display("  most wait states: %0d apb_clk cycles (%s)", longest_waits, longest_waits_what);
    $display("  latest start of a held write: apb_clk edge %0d after the release", held_offset);
    $display("  16 writes started in reset: %0d acted, %0d dropped, longest %0.2f apb_clk cycles from the release, %0d wait states",
             early_acted, early_dropped, early_longest_release, early_longest_waits);
    check("a held command completes within 24 apb_clk cycles of the release",
          longest_release <= 24.0 && early_longest_release <= 24.0,
          $sformatf("%0.2f and %0.2f cycles", longest_release, early_longest_release));
  endtask

  // ARM during a stalled read-out

  // A lone ensemble of line 5, sent with the sink ready and nothing left to take from the port, so its sweep must
  // start 48 cycles after its last word and run one word a cycle. After an abandon, void words left at the head of
  // the result FIFO would hold it back.
  task automatic idle_port_sweep(input string what, inout int seed);
    longint est_start;
    longint latency;
    sink_mode = SINK_ON;
    est_start = est_n;
    ensemble(5, 1, seed++);
    wait_cycles(48 + 1024 + 100);
    latency = sweep_start - word_cycle;
    $display("%s: sweep with the port idle started %0d cycles after the ensemble's last word, %0d words, %0d gaps",
             what, latency, est_n - est_start, sweep_gaps);
    check("sweep with the port idle: first word 48 cycles after the ensemble's last word, then one a cycle",
          latency == 48 && est_n - est_start == 1024 && sweep_words == 1024 && sweep_gaps == 0,
          $sformatf("%s: first word after %0d cycles, %0d words, %0d of them late", what, latency, est_n - est_start,
                    sweep_gaps));
  endtask

  task automatic stalled_readout(input int r, input int stall_k, input int extra_lead, inout int seed);
    longint      base;
    longint      est_base;
    longint      leak_base;
    int          extra;
    int          limit;
    int          leaked;
    bit          held_perfusion;
    logic [63:0] held_at_arm;
    logic [31:0] status;
    string       what;

    what = $sformatf("read-out %0d stalled after word %0d", r, stall_k);
    base = perf_n;
    est_base = est_n;
    extra = extra_lead >= 0 ? 1 : 0;
    stall_at = base + stall_k;
    sink_mode = SINK_STALL;
    for (int f = 0; f < 2; f++) begin
      for (int line = 0; line < 8; line++) begin
        ensemble(line, 1, seed++);
      end
    end
    // an ensemble of line 5, outside the acquisition, whose sweep meets the stall
    stream_done = extra == 0;
    if (extra != 0) begin
      extra_seed = seed++;
      extra_at = base + stall_k - extra_lead;
    end
    limit = 0;
    while (perf_n < stall_at && limit < 60000) begin
      @(posedge clk);
      limit++;
    end
    check("read-out reaches the stall point", perf_n >= stall_at,
          $sformatf("%s: %0d perfusion words", what, perf_n - base));
    wait_cycles(3000);
    #(drive_ns);
    held_perfusion = res_valid && res_data[63];
    held_at_arm = res_data;
    write(R_CONTROL, C_ENABLE | C_ARM);
    wait_cycles(2000);
    read(R_STATUS, status);
    check("STATUS 2000 cycles after the ARM is ARMED, no read-out",
          (status & (S_ENABLED | S_ARMED | S_READOUT | S_DONE | S_PENDING)) == (S_ENABLED | S_ARMED),
          $sformatf("%s: STATUS 0x%02h", what, status));
    leak_base = perf_n;
    sink_mode = SINK_ON;
    limit = 0;
    while ((est_n < est_base + 1024 * (16 + extra) || limit < 3000) && limit < 30000) begin
      @(posedge clk);
      limit++;
    end
    wait (stream_done);
    leaked = int'(perf_n - leak_base);
    $display("%s: port held %s at the ARM; %0d perfusion words after the ARM, %0d estimator words in this part",
             what, held_perfusion ? pixel(held_at_arm) : (res_valid ? "an estimator word" : "nothing"), leaked,
             est_n - est_base);
    check("at most the word held on the port follows an ARM during a read-out",
          leaked <= (held_perfusion ? 1 : 0),
          $sformatf("%s: %0d perfusion words of the abandoned read-out came out, %0d allowed", what, leaked,
                    held_perfusion ? 1 : 0));
    if (leaked >= 1 && held_perfusion) begin
      check("the word after the ARM is the held one", perf_words[leak_base] == held_at_arm,
            $sformatf("%s: held %s, then %s", what, pixel(held_at_arm), pixel(perf_words[leak_base])));
    end
    for (longint i = base; i < leak_base + (leaked > 0 ? 1 : 0); i++) begin
      check("read-out words in read-out order", in_order(perf_words[i], int'(i - base), 32) && perf_words[i][62] == 0,
            $sformatf("%s: word %0d is %s", what, i - base, pixel(perf_words[i])));
    end
    check("no estimator word lost around the ARM", est_n == est_base + 1024 * (16 + extra),
          $sformatf("%s: %0d estimator words, expected %0d", what, est_n - est_base, 1024 * (16 + extra)));
    idle_port_sweep({what, ", after the ARM"}, seed);
  endtask

  task automatic test_abandoned_readout();
    int          seed;
    longint      base;
    longint      est_base;
    bit          ok;
    logic [31:0] status;
    logic [31:0] drops;
    seed = 1;
    configure(8, 8, 2);
    arm("first acquisition");
    wait_cycles(3000);
    est_order_on = 1'b1;
    est_next = 0;
    idle_port_sweep("before any ARM during a read-out", seed);
    // as reported: stalled after the third word, no other traffic
    stalled_readout(1, 3, -1, seed);
    // stalled after word 40; a sweep starts during the stall behind the perfusion words in the result FIFO
    stalled_readout(2, 40, 0, seed);
    // stalled after word 150, a sweep starting a few hundred cycles into the stall, so that estimator words
    // enter the result FIFO between perfusion words; the next acquisition is smaller
    write(R_DECIMATION, 32'd64);
    write(R_LINES, 32'd1);
    stalled_readout(3, 150, 18, seed);

    // the acquisition armed last runs to its end with a full read-out
    base = perf_n;
    est_base = est_n;
    ensemble(0, 1, seed++);
    ensemble(0, 1, seed++);
    poll(R_STATUS, S_ARMED | S_READOUT | S_DONE | S_PENDING, S_DONE, 100000.0, ok, status);
    check("last acquisition ends with DONE", ok, $sformatf("STATUS 0x%02h", status));
    wait_cycles(200);
    check("last read-out has 16 words", perf_n - base == 16, $sformatf("%0d words", perf_n - base));
    for (longint i = base; i < perf_n; i++) begin
      check("last read-out words in order, good, non-zero",
            in_order(perf_words[i], int'(i - base), 4) && perf_words[i][62] == 0 && perf_words[i][45:23] != 0,
            $sformatf("word %0d is %s", i - base, pixel(perf_words[i])));
    end
    check("last acquisition's estimator words all out", est_n - est_base == 2048,
          $sformatf("%0d estimator words", est_n - est_base));
    read(R_STATUS, status);
    read(R_DROPS, drops);
    check("no overrun, stream or line error, no drops",
          (status & (S_OVERRUN | S_STREAM_ERROR | S_LINE_ERROR)) == 0 && drops == 0,
          $sformatf("STATUS 0x%02h, DROP_COUNT %0d", status, drops));
    check("estimator words in sweep order and good", est_order_bad == 0, est_order_first);
    $display("abandoned_readout: %0d estimator and %0d perfusion words taken in all", est_n, perf_n);
  endtask

  // pixels of an earlier acquisition

  // One acquisition of three ensembles of line 0. cut: samples 0 and res_ready high one cycle in four while they
  // stream, so that each sweep is cut off; otherwise strong echoes with res_ready high. Returns its read-out.
  task automatic acquisition(input bit cut, input int groups, input string name, inout int seed,
                             output logic [63:0] words [$]);
    longint      base;
    longint      est_base;
    bit          ok;
    logic [31:0] status;
    logic [31:0] drops;
    arm(name);
    base = perf_n;
    est_base = est_n;
    wait_cycles(3000);
    sink_mode = cut ? SINK_QUARTER : SINK_ON;
    for (int e = 0; e < 3; e++) begin
      ensemble(0, cut ? 0 : 1, seed++);
    end
    sink_mode = SINK_ON;
    poll(R_STATUS, S_ARMED | S_READOUT | S_DONE | S_PENDING, S_DONE, 200000.0, ok, status);
    check("acquisition ends with DONE", ok, $sformatf("%s: STATUS 0x%02h", name, status));
    wait_cycles(200);
    words = perf_words[base:perf_n - 1];
    read(R_DROPS, drops);
    $display("%s: %0d estimator words, %0d perfusion words, STATUS 0x%02h, DROP_COUNT %0d", name, est_n - est_base,
             words.size(), status, drops);
    check("read-out has 4 words per group", words.size() == 4 * groups,
          $sformatf("%s: %0d words, expected %0d", name, words.size(), 4 * groups));
    if (cut) begin
      check("cut-off sweeps set OVERRUN and count drops", status[4] && drops != 0,
            $sformatf("%s: STATUS 0x%02h, DROP_COUNT %0d", name, status, drops));
    end
    write(R_CONTROL, C_ENABLE | C_CLEAR);
  endtask

  // every pixel power of a zero acquisition is 0: mean 0 and slope 0, or marked bad
  task automatic check_zero(input string name, input logic [63:0] words [$], input logic [63:0] earlier [$]);
    int stale;
    int same;
    stale = 0;
    same = 0;
    foreach (words[i]) begin
      check("read-out words in order", in_order(words[i], i, words.size() / 4),
            $sformatf("%s word %0d is %s", name, i, pixel(words[i])));
      if (!words[i][62] && words[i][45:0] != 0) begin
        stale++;
        if (i < earlier.size() && words[i] == earlier[i]) begin
          same++;
        end
      end
      check("no read-out carries power from before its ARM (zero acquisition: mean 0, slope 0 or bad)",
            words[i][62] || words[i][45:0] == 0, $sformatf("%s word %0d is %s", name, i, pixel(words[i])));
    end
    $display("%s: %0d of %0d words carry power, %0d of them equal to the earlier acquisition's word", name, stale,
             words.size(), same);
  endtask

  task automatic test_stale_pixels();
    int          seed;
    logic [63:0] first [$];
    logic [63:0] bright [$];
    logic [63:0] zero [$];
    logic [63:0] none [$];
    seed = 7;
    configure(64, 1, 2);
    // the first acquisition after power-up, cut off: the memories' power-up content must not show
    acquisition(1'b1, 4, "acquisition 0 (zero, cut, after power-up)", seed, first);
    check_zero("acquisition 0", first, none);
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        write(R_DECIMATION, 32'd32);
      end
      acquisition(1'b0, round == 0 ? 4 : 8, $sformatf("acquisition A%0d (bright)", round), seed, bright);
      foreach (bright[i]) begin
        check("strong acquisition: words in order, good, non-zero mean",
              in_order(bright[i], i, bright.size() / 4) && !bright[i][62] && bright[i][45:23] != 0,
              $sformatf("A%0d word %0d is %s", round, i, pixel(bright[i])));
      end
      acquisition(1'b1, round == 0 ? 4 : 8, $sformatf("acquisition B%0d (zero, cut)", round), seed, zero);
      check_zero($sformatf("B%0d", round), zero, bright);
    end
    $display("stale_pixels: %0d estimator and %0d perfusion words taken in all", est_n, perf_n);
  endtask

  // an ensemble of line 0 during the pixel clear

  // pixel powers of one sweep at DECIMATION 64 by lane and group, as the unit forms them from the estimator words
  function automatic void group_powers(input int first, output longint powers [4][4], output int misplaced);
    longint      sums [4][4];
    logic [63:0] w;
    misplaced = 0;
    foreach (sums[lane, group]) begin
      sums[lane][group] = 0;
    end
    for (int i = 0; i < 1024; i++) begin
      w = est_words[first + i];
      if (w[62] || w[61:60] != 2'(i % 4) || w[59:52] != 8'(i / 4)) begin
        misplaced++;
      end
      sums[w[61:60]][w[59:52] / 64] += longint'(w[18:0]) << w[23:19];
    end
    foreach (sums[lane, group]) begin
      powers[lane][group] = (sums[lane][group] + (longint'(1) << 16)) >> 17;
      if (powers[lane][group] > 23'h7FFFFF) begin
        powers[lane][group] = 23'h7FFFFF;
      end
    end
  endfunction

  // mean and slope fields of a perfusion word for the given S0 and U over F frames
  function automatic logic [45:0] fit(input longint s0, input longint u, input int frames);
    longint mean;
    longint numerator;
    longint denominator;
    longint slope;
    mean = s0 / frames;
    numerator = 6 * ((frames + 1) * s0 - 2 * u);
    denominator = frames * (frames * frames - 1);
    slope = numerator < 0 ? -(-numerator / denominator) : numerator / denominator;
    if (slope > 64'sh3FFFFF) begin
      slope = 64'sh3FFFFF;
    end else if (slope < -64'sh400000) begin
      slope = -64'sh400000;
    end
    return {23'(mean), 23'(slope)};
  endfunction

  // One trial: an ensemble of line 0 whose last word comes lead cycles after the ARM's write completes, then two
  // more ensembles of line 0, all back to back at full rate with strong echoes of different seeds.
  task automatic clear_trial(input int lead, inout int seed, inout int during, inout int after);
    int          est_base;
    longint      est_start;
    longint      perf_base;
    longint      write_cycle;
    int          counted;
    longint      before_readout;
    longint      powers [3][4][4];
    int          misplaced;
    longint      first_power;
    longint      second_power;
    logic [45:0] expected;
    logic [45:0] zero_frame;
    bit          ok;
    logic [31:0] status [2];
    logic [31:0] final_status;
    string       outcome;
    string       what;

    est_base = est_words.size();
    est_start = est_n;
    perf_base = perf_n;

    // all but the last word, then the ARM, then the last word
    for (int w = 0; w < 1023; w++) begin
      send(w < 256, w[8], w % 256, 0, samples(1, seed, w % 256), 1);
    end
    write(R_CONTROL, C_ENABLE | C_ARM);
    write_cycle = cyc;
    wait_cycles(lead - 1);
    send(1'b0, 1'b1, 255, 0, samples(1, seed, 255), 1);
    what = $sformatf("last word %0d cycles after the write", word_cycle - write_cycle);

    // STATUS is read after each of the first two sweeps, before the next one starts
    fork
      begin
        ensemble(0, 1, seed + 1);
        ensemble(0, 1, seed + 2);
      end
      begin
        for (int e = 0; e < 2; e++) begin
          wait (est_n >= est_start + 1024 * (e + 1));
          wait_cycles(150);
          read(R_STATUS, status[e]);
        end
      end
    join
    seed += 3;
    poll(R_STATUS, S_ARMED | S_READOUT | S_DONE | S_PENDING, S_DONE, 100000.0, ok, final_status);
    wait_cycles(200);
    check("acquisition ends with DONE, FRAME 2, no error", ok && final_status[13:8] == 6'd2 &&
          (final_status & (S_OVERRUN | S_STREAM_ERROR | S_LINE_ERROR)) == 0,
          $sformatf("%s: STATUS 0x%03h", what, final_status));
    check("all estimator words out", est_words.size() == est_base + 3072,
          $sformatf("%s: %0d estimator words", what, est_words.size() - est_base));
    check("read-out has 16 words", perf_n - perf_base == 16, $sformatf("%s: %0d words", what, perf_n - perf_base));
    if (est_words.size() != est_base + 3072 || perf_n - perf_base != 16) begin
      return;
    end

    // the read-out follows the sweep of the ensemble that started frame 1
    before_readout = perf_est[perf_base] - est_start;
    counted = before_readout == 2048 ? 1 : (before_readout == 3072 ? 0 : -1);
    outcome = "started";
    if (counted == 0) begin
      outcome = "did not start";
    end else if (counted < 0) begin
      outcome = "left the read-out at an unexpected point in";
    end
    $display("%s: the ensemble %s frame 0", what, outcome);
    check("read-out follows the sweep of the second or third ensemble", counted >= 0,
          $sformatf("%s: %0d estimator words before the first perfusion word", what, before_readout));
    check("the ensemble of line 0 after the ARM starts frame 0, during the clear or after it", counted == 1,
          $sformatf("%s: the ensemble %s frame 0", what, outcome));
    if (counted < 0) begin
      return;
    end
    // The sweep starts 48 cycles after the last word, and the ARM takes effect 2 to 77 cycles after its write,
    // so a lead up to 460 puts the first estimator word inside the 512-cycle clear and one of 600 or more
    // after it.
    if (lead <= 460) begin
      during++;
    end else if (lead >= 600) begin
      after++;
    end

    // STATUS after the first sweep: armed, FRAME 1 if that ensemble started frame 0; after the second sweep
    // FRAME 2 and the read-out running or done if it did, else still armed at FRAME 1
    check("STATUS after the first ensemble: ARMED, FRAME counts it only if it started frame 0",
          (status[0] & (S_ARMED | S_READOUT | S_DONE)) == S_ARMED && status[0][13:8] == 6'(counted),
          $sformatf("%s: STATUS 0x%03h", what, status[0]));
    check("STATUS after the second ensemble: FRAME 2 and read-out, or ARMED at FRAME 1",
          counted == 1 ? (status[1][13:8] == 6'd2 && !status[1][1] && (status[1][2] || status[1][3]))
                       : ((status[1] & (S_ARMED | S_READOUT | S_DONE)) == S_ARMED && status[1][13:8] == 6'd1),
          $sformatf("%s: STATUS 0x%03h", what, status[1]));

    // Each word is compared with the fit of the powers of the two ensembles that started frames 0 and 1, as the
    // unit forms them from the estimator words taken here: S0 = P0 + P1, U = P0 + S0. A frame of zero power
    // would give mean P1 / 2 and slope P1 instead.
    for (int e = 0; e < 3; e++) begin
      group_powers(est_base + 1024 * e, powers[e], misplaced);
      check("bench: estimator words of each ensemble in sweep order and good", misplaced == 0,
            $sformatf("%s: ensemble %0d, %0d words out of place or bad", what, e, misplaced));
    end
    for (int i = 0; i < 16; i++) begin
      first_power = powers[1 - counted][i % 4][i / 4];
      second_power = powers[2 - counted][i % 4][i / 4];
      expected = fit(first_power + second_power, 2 * first_power + second_power, 2);
      zero_frame = fit(second_power, second_power, 2);
      check("bench: strong echoes give non-zero pixel powers", first_power != 0 && second_power != 0,
            $sformatf("%s: pixel %0d powers %0d, %0d", what, i, first_power, second_power));
      check("read-out words in order, good", in_order(perf_words[perf_base + i], i, 4) &&
            !perf_words[perf_base + i][62], $sformatf("%s: word %0d is %s", what, i,
            pixel(perf_words[perf_base + i])));
      check("mean and slope are the fit of the two counted frames' powers",
            perf_words[perf_base + i][45:0] == expected,
            $sformatf("%s: word %0d is %s, expected mean %0d slope %0d from powers %0d, %0d", what, i,
                      pixel(perf_words[perf_base + i]), expected[45:23], $signed(expected[22:0]), first_power,
                      second_power));
      check("no read-out word is the fit of a frame of zero power", perf_words[perf_base + i][45:0] != zero_frame,
            $sformatf("%s: word %0d is %s", what, i, pixel(perf_words[perf_base + i])));
    end
  endtask

  task automatic test_clear_frame();
    int seed;
    int during;
    int after;
    int leads [] = '{100, 300, 500, 700, 1200};
    seed = 11;
    during = 0;
    after = 0;
    configure(64, 1, 2);
    est_keep = 1'b1;
    foreach (leads[i]) begin
      clear_trial(leads[i], seed, during, after);
    end
    // near the end of the clear
    for (int lead = 440; lead <= 520; lead += 10) begin
      clear_trial(lead, seed, during, after);
    end
    $display("clear_frame: the ensemble met by the ARM began during the clear in %0d trials and after it in %0d",
             during, after);
    check("bench: the ensemble met by the ARM came both during and after the clear", during != 0 && after != 0,
          $sformatf("during the clear in %0d, after it in %0d", during, after));
  endtask

  // start

  initial begin
    real watchdog_us;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.333;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "";
    end
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) begin
      watchdog_us = 3000.0;
    end
    drive_ns = period_ns / 8.0;
    apb_stretch_ns = 0.0;
    cyc = 0;
    sink_mode = SINK_ON;
    stall_at = 0;
    est_n = 0;
    perf_n = 0;
    est_order_on = 1'b0;
    est_next = 0;
    est_order_bad = 0;
    est_order_first = "";
    word_cycle = 0;
    sweep_start = 0;
    sweep_last = 0;
    sweep_words = 0;
    sweep_gaps = 0;
    held = 1'b0;
    held_word = '0;
    hold_bad = 0;
    hold_first = "";
    hold_cycles = 0;
    est_keep = 1'b0;
    apb_complete_ns = 0.0;
    apb_waits = 0;
    clk = 1'b0;
    apb_clk = 1'b0;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    {bf_valid, bf_first, bf_polarity, bf_depth, bf_line, bf_data} = '0;
    res_ready = 1'b1;
    {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    fork
      run_clk();
      run_apb_clk(13.7);
      run_sink();
      begin
        #(watchdog_us * 1000.0);
        check("watchdog", 1'b0, $sformatf("run longer than %0.0f us", watchdog_us));
        finish_run();
      end
    join_none

    fork
      begin
        #(5.0 * period_ns);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        #(6.0 * 2.0 * APB_HALF_NS);
        @(negedge apb_clk);
        apb_rst_n = 1'b1;
      end
    join

    case (test)
      "reset_command":         test_reset_command();
      "abandoned_readout":     test_abandoned_readout();
      "stale_pixels":          test_stale_pixels();
      "clear_frame":           test_clear_frame();
      "reset_release_command": test_reset_release_command();
      default:                 check("known +test", 1'b0, $sformatf("+test=%s", test));
    endcase
    check("valid/ready: a stalled word holds", hold_bad == 0, hold_first);
    $display("valid/ready hold rule checked in %0d stalled cycles", hold_cycles);
    finish_run();
  end

endmodule
