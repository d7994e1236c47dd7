// -----------------------------------------------------------------------------
// hop_estimator_tb.sv: self-checking top-level testbench
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module hop_estimator_tb;

  // ---------------------------------------------------------------------------
  // Stimulus and expectation formats
  // ---------------------------------------------------------------------------
  localparam logic [3:0] OP_SEND    = 4'h0;
  localparam logic [3:0] OP_IDLE    = 4'h1;
  localparam logic [3:0] OP_RESET   = 4'h2;
  localparam logic [3:0] OP_READY   = 4'h3;
  localparam logic [3:0] OP_BLOCKED = 4'h4;
  localparam logic [3:0] OP_FIGURES = 4'h5;
  localparam logic [3:0] OP_VALID   = 4'h6;
  localparam logic [3:0] OP_LIMIT   = 4'h7;
  localparam logic [3:0] OP_TEST    = 4'h8;
  localparam logic [3:0] OP_PULSE   = 4'h9;
  localparam logic [3:0] OP_PACE    = 4'hA;
  localparam logic [3:0] OP_END     = 4'hF;

  localparam logic [3:0] KIND_END          = 4'hF;
  localparam int         KIND_REPLY_BIT    = 0;
  localparam int         KIND_REQUIRED_BIT = 1;

  localparam int STIMULUS_DEPTH = 16384;
  localparam int EXPECT_DEPTH   = 1024;
  localparam int HOP_DEPTH      = 256;

  // ---------------------------------------------------------------------------
  // Bench limits
  // ---------------------------------------------------------------------------
  localparam int         RESET_CYCLES   = 6;
  localparam int         RELEASE_CYCLES = 8;
  localparam int         STALL_CYCLES   = 40000;
  localparam int         QUIET_CYCLES   = 1000;
  localparam int         MOST_ERRORS    = 20;
  localparam int         HOP_LIMIT      = 4600;
  localparam int         LATENCY_LIMIT  = 561;
  localparam logic [7:0] STATUS_MASK    = 8'hFB;
  localparam logic [7:0] MATCH_MASK     = 8'h7B;
  localparam int         CLIPPED_BIT    = 7;
  localparam realtime    PULSE_WIDTH    = 1.0;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic        in_ready;
  logic [23:0] in_data;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [63:0] out_data;
  logic [7:0]  out_status;
  logic        scan_en;
  logic        test_mode;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  hop_estimator dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_status (out_status),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run selection and clock
  // ---------------------------------------------------------------------------
  string test_name;
  real   period_ns;
  logic  verbose;

  initial begin
    test_name = "";
    period_ns = 8.7;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // Shared state
  // ---------------------------------------------------------------------------
  logic [31:0] stimulus [STIMULUS_DEPTH];
  logic [87:0] expected [EXPECT_DEPTH];

  logic [63:0] correction_data     [EXPECT_DEPTH];
  logic [7:0]  correction_status   [EXPECT_DEPTH];
  int          correction_segment  [EXPECT_DEPTH];
  logic        correction_required [EXPECT_DEPTH];
  int          correction_count;
  logic [63:0] reply_data          [EXPECT_DEPTH];
  logic [7:0]  reply_status        [EXPECT_DEPTH];
  int          reply_segment       [EXPECT_DEPTH];
  logic        reply_required      [EXPECT_DEPTH];
  int          reply_count;
  int          correction_next;
  int          reply_next;

  longint      cycle;
  longint      cycle_limit;
  int          errors;
  int          segment;
  logic [1:0]  ready_mode;
  logic        random_valid;
  int          figure_dwell_length;
  int          pace_limit;
  longint      ready_rise;
  logic        loaded;

  initial begin
    cycle               = 0;
    cycle_limit         = 64'd1000000;
    errors              = 0;
    segment             = 0;
    ready_mode          = 2'd0;
    random_valid        = 1'b0;
    figure_dwell_length = 0;
    pace_limit          = 0;
    ready_rise          = 0;
    correction_count    = 0;
    reply_count         = 0;
    loaded              = 1'b0;
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= MOST_ERRORS)
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors == MOST_ERRORS) begin
      $display("BENCH FAIL %0d errors, run stopped", errors);
      $finish;
    end
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------
  always @(posedge clk)
    if (loaded && cycle > cycle_limit) begin
      $display("BENCH FAIL watchdog: run still going after %0d cycles", cycle);
      $finish;
    end

  // ---------------------------------------------------------------------------
  // Output handshake
  // ---------------------------------------------------------------------------
  always @(posedge clk)
    case (ready_mode)
      2'd1:    out_ready <= 1'b1;
      2'd2:    out_ready <= ($urandom_range(0, 1) == 1);
      default: out_ready <= 1'b0;
    endcase

  // ---------------------------------------------------------------------------
  // File loading
  // ---------------------------------------------------------------------------
  task automatic load_files();
    string prefix;
    prefix = {"tests/cases/", test_name};
    for (int i = 0; i < STIMULUS_DEPTH; i++)
      stimulus[i] = {OP_END, 28'd0};
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expected[i] = {KIND_END, 84'd0};
    $readmemh({prefix, "_stim.hex"}, stimulus);
    $readmemh({prefix, "_expect.hex"}, expected);

    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      if (expected[i][87:84] == KIND_END)
        break;
      if (!expected[i][84 + KIND_REPLY_BIT]) begin
        correction_data[correction_count]     = expected[i][63:0];
        correction_status[correction_count]   = expected[i][71:64];
        correction_segment[correction_count]  = int'(expected[i][83:72]);
        correction_required[correction_count] = expected[i][84 + KIND_REQUIRED_BIT];
        correction_count++;
      end else begin
        reply_data[reply_count]     = expected[i][63:0];
        reply_status[reply_count]   = expected[i][71:64];
        reply_segment[reply_count]  = int'(expected[i][83:72]);
        reply_required[reply_count] = expected[i][84 + KIND_REQUIRED_BIT];
        reply_count++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Input driver
  // ---------------------------------------------------------------------------
  // Inputs change a little after each rising edge, once the monitor has
  // sampled the handshake of that edge.
  localparam realtime DRIVE_DELAY = 0.1;

  int     position;
  longint words_accepted;
  longint stall_start;

  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  function automatic int next_send(input int from);
    int index;
    index = from;
    while (index < STIMULUS_DEPTH && stimulus[index][31:28] != OP_SEND && stimulus[index][31:28] != OP_END)
      index++;
    return index;
  endfunction

  task automatic present(input int index);
    if (index < STIMULUS_DEPTH && stimulus[index][31:28] == OP_SEND) begin
      in_valid = 1'b1;
      in_data  = stimulus[index][23:0];
    end else begin
      in_valid = 1'b0;
      in_data  = 24'($urandom);
    end
  endtask

  // Words that had ample time to leave must not be lost to the reset
  task automatic check_required();
    for (int i = correction_next; i < correction_count; i++)
      if (correction_segment[i] == segment && correction_required[i])
        fail($sformatf("correction %0d of segment %0d not received before the reset", i, segment));
    for (int i = reply_next; i < reply_count; i++)
      if (reply_segment[i] == segment && reply_required[i])
        fail($sformatf("reply %0d of segment %0d not received before the reset", i, segment));
  endtask

  initial begin : driver
    logic [3:0]  op;
    logic [23:0] argument;
    longint      accepted_before;

    rst_n     = 1'b1;
    in_valid  = 1'b0;
    in_data   = 24'd0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = 12'd0;
    position  = 0;

    words_accepted = 0;

    if (test_name == "") begin
      $display("BENCH FAIL no run selected (+test=NAME)");
      $finish;
    end
    load_files();
    if (stimulus[0][31:28] != OP_LIMIT) begin
      $display("BENCH FAIL tests/cases/%s_stim.hex is missing or has no limit", test_name);
      $finish;
    end
    cycle_limit = longint'(stimulus[0][23:0]) * 16;
    loaded      = 1'b1;
    position    = 1;

    // Mode from power-on
    while (stimulus[position][31:28] == OP_TEST) begin
      test_mode = stimulus[position][0];
      position++;
    end

    // Power-on reset with the first word already offered
    if (test_mode) begin
      // The bypass takes rst_n to every register directly, so a pulse that
      // ends before the first clock edge must clear them all.
      #1 rst_n = 1'b0;
      present(next_send(position));
      #1 rst_n = 1'b1;
    end else begin
      // rst_n is pulsed twice: the first pulse clears a random start, and the
      // second gives every synchronized reset a falling edge, which a start
      // from all zeros lacks.
      #1 rst_n = 1'b0;
      present(next_send(position));
      repeat (RESET_CYCLES) next_cycle();
      rst_n = 1'b1;
      repeat (RELEASE_CYCLES / 2) next_cycle();
      rst_n = 1'b0;
      repeat (RESET_CYCLES) next_cycle();
      rst_n = 1'b1;
    end

    forever begin
      op       = stimulus[position][31:28];
      argument = stimulus[position][23:0];
      case (op)
        OP_SEND: begin
          stall_start     = cycle;
          accepted_before = words_accepted;
          in_data         = argument;
          forever begin
            in_valid = !random_valid || ($urandom_range(0, 3) != 0);
            next_cycle();
            if (words_accepted != accepted_before)
              break;
            if (cycle - stall_start > STALL_CYCLES) begin
              $display("BENCH FAIL cycle %0d: input word %0d (%06h) not accepted for %0d cycles",
                       cycle, position, argument, STALL_CYCLES);
              $finish;
            end
          end
          present(next_send(position + 1));
        end
        OP_IDLE: begin
          in_valid = 1'b0;
          repeat (int'(argument)) next_cycle();
        end
        OP_BLOCKED: begin
          accepted_before = words_accepted;
          present(next_send(position + 1));
          repeat (int'(argument)) begin
            next_cycle();
            if (words_accepted != accepted_before) begin
              fail($sformatf("word %06h accepted while the reply register is full", in_data));
              accepted_before = words_accepted;
            end
          end
        end
        OP_RESET: begin
          check_required();
          if (verbose)
            $display("cycle %0d: reset asserted", cycle);
          segment = segment + 1;
          rst_n   = 1'b0;
          present(next_send(position + 1));
          repeat (int'(argument)) next_cycle();
          rst_n = 1'b1;
        end
        // The pulse ends before the next clock edge, so only the test-mode bypass
        // carries it to the registers, which must all clear.
        OP_PULSE: begin
          in_valid = 1'b0;
          while (cycle < ready_rise + longint'(argument))
            next_cycle();
          check_required();
          if (verbose)
            $display("cycle %0d: reset pulse", cycle);
          segment = segment + 1;
          rst_n   = 1'b0;
          present(next_send(position + 1));
          #(PULSE_WIDTH);
          rst_n = 1'b1;
        end
        OP_PACE:    pace_limit = int'(argument);
        OP_READY:   ready_mode = argument[1:0];
        OP_VALID:   random_valid = argument[0];
        OP_TEST:    test_mode = argument[0];
        OP_FIGURES: figure_dwell_length = int'(argument);
        OP_LIMIT:   ;
        OP_END:     break;
        default:    fail($sformatf("unknown stimulus operation %08h at %0d", stimulus[position], position));
      endcase
      position++;
    end

    in_valid = 1'b0;
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Link checker and scoreboard
  // ---------------------------------------------------------------------------
  logic        reset_seen;
  logic        reset_pulse;
  logic        release_bypass;
  logic        after_reset;
  int          since_release;
  int          monitor_segment;
  logic        previous_rst_n;
  logic        previous_out_valid;
  logic        previous_out_ready;
  logic [63:0] previous_out_data;
  logic [7:0]  previous_out_status;
  logic        previous_in_ready;
  int          sample_wait;

  longint      samples_accepted;
  int          hops_accepted;
  int          corrections_presented;
  longint      release_cycle [HOP_DEPTH];
  longint      present_cycle [HOP_DEPTH];

  initial begin
    reset_seen            = 1'b0;
    reset_pulse           = 1'b0;
    release_bypass        = 1'b0;
    after_reset           = 1'b0;
    since_release         = 0;
    monitor_segment       = 0;
    correction_next       = 0;
    reply_next            = 0;
    previous_rst_n        = 1'b1;
    previous_out_valid    = 1'b0;
    previous_out_ready    = 1'b0;
    previous_out_data     = 64'd0;
    previous_out_status   = 8'd0;
    previous_in_ready     = 1'b0;
    sample_wait           = 0;
    samples_accepted      = 0;
    hops_accepted         = 0;
    corrections_presented = 0;
    for (int i = 0; i < HOP_DEPTH; i++) begin
      release_cycle[i] = -1;
      present_cycle[i] = -1;
    end
  end

  function automatic logic equals_model(input logic [63:0] data, input logic [7:0] status, input int index,
                                        input logic [7:0] mask);
    return data == correction_data[index] && (status & mask) == (correction_status[index] & mask);
  endfunction

  function automatic logic in_segment(input int index);
    return index < correction_count && correction_segment[index] == monitor_segment;
  endfunction

  task automatic check_correction(input logic [63:0] data, input logic [7:0] status);
    int   found;
    logic clipped;
    if (!status[2]) begin
      if (!in_segment(correction_next))
        fail($sformatf("correction %016h status %02h beyond the model's words", data, status));
      else if (!equals_model(data, status, correction_next, MATCH_MASK))
        fail($sformatf("correction %0d is %016h status %02h, model %016h status %02h (bits 2 and 7 masked)",
                       correction_next, data, status,
                       correction_data[correction_next], correction_status[correction_next]));
      else if (!equals_model(data, status, correction_next, STATUS_MASK))
        fail($sformatf("correction %0d has clipped %b, model %b (status %02h)", correction_next,
                       status[CLIPPED_BIT], correction_status[correction_next][CLIPPED_BIT], status));
      else if (correction_status[correction_next][2])
        fail($sformatf("correction %0d arrived without the overrun flag that its timing forces", correction_next));
      correction_next++;
    end else begin
      found = correction_next + 1;
      while (in_segment(found) && !equals_model(data, status, found, MATCH_MASK))
        found++;
      if (!in_segment(found)) begin
        fail($sformatf("overrun correction %016h status %02h follows no skipped model word", data, status));
        correction_next++;
      end else begin
        // An overrun word keeps the clip of every word that it replaced
        clipped = 1'b0;
        for (int i = correction_next; i <= found; i++)
          clipped = clipped | correction_status[i][CLIPPED_BIT];
        if (status[CLIPPED_BIT] != clipped)
          fail($sformatf("overrun correction %0d has clipped %b, the words it replaced and its own give %b",
                         found, status[CLIPPED_BIT], clipped));
        correction_next = found + 1;
      end
    end
  endtask

  task automatic check_reply(input logic [63:0] data, input logic [7:0] status);
    if (reply_next >= reply_count || reply_segment[reply_next] != monitor_segment)
      fail($sformatf("reply %016h status %02h beyond the model's words", data, status));
    else if (data != reply_data[reply_next] || (status & MATCH_MASK) != (reply_status[reply_next] & MATCH_MASK))
      fail($sformatf("reply %0d is %016h status %02h, model %016h status %02h",
                     reply_next, data, status, reply_data[reply_next], reply_status[reply_next]));
    else if (status[CLIPPED_BIT] != reply_status[reply_next][CLIPPED_BIT])
      fail($sformatf("reply %0d has clipped %b, model %b", reply_next, status[CLIPPED_BIT],
                     reply_status[reply_next][CLIPPED_BIT]));
    reply_next++;
  endtask

  // A reset pulse can fall between two clock edges
  always @(negedge rst_n)
    reset_pulse = 1'b1;

  always @(posedge clk) begin : monitor
    if (loaded) begin

      // Segment change at a mid-run reset
      if (segment != monitor_segment) begin
        monitor_segment = segment;
        while (correction_next < correction_count && correction_segment[correction_next] < monitor_segment)
          correction_next++;
        while (reply_next < reply_count && reply_segment[reply_next] < monitor_segment)
          reply_next++;
      end

      // Reset and release window
      after_reset = !previous_rst_n || reset_pulse;
      if (!rst_n || reset_pulse) begin
        reset_seen     = 1'b1;
        since_release  = 0;
        release_bypass = test_mode;
      end
      reset_pulse = 1'b0;
      if (!rst_n) begin
        if (!previous_rst_n && in_ready)
          fail("in_ready high during reset");
        if (!previous_rst_n && out_valid)
          fail("out_valid high during reset");
      end else if (reset_seen) begin
        if (since_release < 1000)
          since_release++;
        if ($isunknown(in_ready) || $isunknown(out_valid))
          fail($sformatf("unknown value on in_ready %b or out_valid %b", in_ready, out_valid));
        if (since_release <= RELEASE_CYCLES && in_ready)
          fail($sformatf("in_ready high %0d cycles after reset release", since_release));

        // In test mode the top's reset ends with rst_n, and both banks are free
        if (release_bypass && since_release == RELEASE_CYCLES + 1 && !in_ready)
          fail($sformatf("in_ready still low %0d cycles after a reset released in test mode", since_release));
      end

      if (rst_n && reset_seen) begin

        // Bank release and input pace
        if (in_ready && !previous_in_ready)
          ready_rise = cycle;
        if (pace_limit > 0 && in_valid && !in_ready && in_data[23:22] == 2'b00)
          sample_wait++;
        else
          sample_wait = 0;
        if (sample_wait == pace_limit + 1)
          fail($sformatf("sample word %06h waited over %0d cycles for in_ready", in_data, pace_limit));

        // Bank release in a backlogged workload
        if (figure_dwell_length > 0 && in_ready && !previous_in_ready && since_release > RELEASE_CYCLES
            && samples_accepted % 256 == 0 && hops_accepted >= 2 && hops_accepted - 2 < HOP_DEPTH)
          if (release_cycle[hops_accepted - 2] < 0)
            release_cycle[hops_accepted - 2] = cycle;

        // Accepted input words
        if (in_valid && in_ready)
          words_accepted++;
        if (in_valid && in_ready && in_data[23:22] == 2'b00) begin
          samples_accepted++;
          if (in_data[20])
            hops_accepted++;
          if (verbose && in_data[21])
            $display("cycle %0d: hop start accepted", cycle);
        end

        // Output stability while stalled
        if (!after_reset && previous_out_valid && !previous_out_ready) begin
          if (!out_valid)
            fail("out_valid fell before the word was taken");
          else if (out_data != previous_out_data || out_status != previous_out_status)
            fail($sformatf("output changed while stalled: %016h/%02h became %016h/%02h",
                           previous_out_data, previous_out_status, out_data, out_status));
        end
        if (out_valid && $isunknown({out_data, out_status}))
          fail("unknown bits on out_data or out_status while out_valid is high");

        // Newly presented correction words
        if (out_valid && !out_status[0] && !(!after_reset && previous_out_valid && !previous_out_ready)) begin
          if (corrections_presented < HOP_DEPTH)
            present_cycle[corrections_presented] = cycle;
          corrections_presented++;
        end

        // Taken words
        if (out_valid && out_ready) begin
          if (verbose)
            $display("cycle %0d: segment %0d output %016h status %02h", cycle, monitor_segment, out_data, out_status);
          if (out_status[0])
            check_reply(out_data, out_status);
          else
            check_correction(out_data, out_status);
        end
      end

      previous_rst_n      = rst_n;
      previous_out_valid  = out_valid;
      previous_out_ready  = out_ready;
      previous_out_data   = out_data;
      previous_out_status = out_status;
      previous_in_ready   = in_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Figures of the workload run
  // ---------------------------------------------------------------------------
  task automatic report_figures();
    longint hop_cycles;
    longint latency;
    longint worst_latency;
    int     intervals;
    int     dwells;
    int     last_hop;

    hop_cycles = 0;
    intervals  = 0;
    for (int i = 2; i < HOP_DEPTH; i++)
      if (release_cycle[i] >= 0 && release_cycle[i - 1] >= 0) begin
        if (release_cycle[i] - release_cycle[i - 1] > hop_cycles)
          hop_cycles = release_cycle[i] - release_cycle[i - 1];
        intervals++;
      end

    worst_latency = 0;
    dwells        = 0;
    for (int k = 0; k < corrections_presented && k < HOP_DEPTH; k++) begin
      last_hop = (k + 1) * figure_dwell_length - 1;
      if (last_hop < HOP_DEPTH && release_cycle[last_hop] >= 0) begin
        latency = present_cycle[k] - release_cycle[last_hop] + 1;
        if (latency > worst_latency)
          worst_latency = latency;
        dwells++;
      end
    end

    if (intervals < 2)
      fail($sformatf("hop time not measured: %0d steady-state intervals", intervals));
    else begin
      $display("FIGURE hop_cycles %0d", hop_cycles);
      if (hop_cycles > HOP_LIMIT)
        fail($sformatf("hop time %0d cycles exceeds %0d", hop_cycles, HOP_LIMIT));
    end
    if (dwells < 4)
      fail($sformatf("correction latency measured on %0d dwells, four needed", dwells));
    else begin
      $display("FIGURE correction_latency_cycles %0d", worst_latency);
      if (worst_latency > LATENCY_LIMIT)
        fail($sformatf("correction latency %0d cycles exceeds %0d", worst_latency, LATENCY_LIMIT));
    end
  endtask

  // ---------------------------------------------------------------------------
  // End of run
  // ---------------------------------------------------------------------------
  task automatic finish_run();
    longint wait_start;

    // Every word of the last segment, then a quiet spell for stray words
    wait_start = cycle;
    while ((correction_next < correction_count || reply_next < reply_count)
           && cycle - wait_start < STALL_CYCLES)
      @(posedge clk);
    if (correction_next < correction_count)
      fail($sformatf("%0d of %0d correction words not received", correction_count - correction_next, correction_count));
    if (reply_next < reply_count)
      fail($sformatf("%0d of %0d replies not received", reply_count - reply_next, reply_count));
    repeat (QUIET_CYCLES) @(posedge clk);

    if (figure_dwell_length > 0)
      report_figures();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in run %s", errors, test_name);
    $finish;
  endtask

endmodule
