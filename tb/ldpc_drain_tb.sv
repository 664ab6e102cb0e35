// ===========================================================================
// ldpc_drain_tb.sv : window stepping and drain timing at frame end
// ===========================================================================

`timescale 1ns/1ps

module ldpc_drain_tb;

  // ---------------------------------------------------------------------------
  // Window timing
  // ---------------------------------------------------------------------------
  localparam int LIST_LENGTH  = 6;
  localparam int SLOT_CYCLES  = LIST_LENGTH;
  localparam int STEP_CYCLES  = 64 * SLOT_CYCLES;
  localparam int DRAIN_SLOTS  = 8;
  localparam int DRAIN_CYCLES = DRAIN_SLOTS * SLOT_CYCLES;
  localparam int EMPTY_GROUP  = 4;
  localparam int LLR_BEATS    = 128;
  localparam int DEC_BEATS    = 32;

  // ---------------------------------------------------------------------------
  // Sizes and limits
  // ---------------------------------------------------------------------------
  localparam int LLR_DEPTH     = 4096;
  localparam int DEC_DEPTH     = 1024;
  localparam int META_DEPTH    = 16;
  localparam int POSITION_MAX  = DEC_DEPTH / DEC_BEATS;
  localparam int RESET_CYCLES  = 16;
  localparam int LENGTH_CYCLES = 32;
  localparam int QUIET_CYCLES  = 3 * STEP_CYCLES;
  localparam int LATE_RELEASE  = 2;
  localparam int ERROR_MAX     = 20;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_WORD    = 3'd2;

  // ---------------------------------------------------------------------------
  // Tile ports
  // ---------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;

  logic         llr_valid = 1'b0;
  logic         llr_ready;
  logic         llr_first = 1'b0;
  logic [47:0]  llr_data = '0;

  logic         dec_valid;
  logic         dec_ready = 1'b1;
  logic         dec_first;
  logic [31:0]  dec_data;

  logic [511:0] tx_in = '0;
  logic [511:0] tx_out;

  logic         ahb_sel = 1'b0;
  logic [11:0]  ahb_addr = '0;
  logic [1:0]   ahb_trans = TRANS_IDLE;
  logic         ahb_write = 1'b0;
  logic [2:0]   ahb_size = SIZE_WORD;
  logic [31:0]  ahb_wdata = '0;
  logic         ahb_ready;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic [31:0]  ahb_rdata;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  // the tile is the only slave on the bus
  assign ahb_ready = ahb_readyout;

  ldpc_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .llr_valid    (llr_valid),
    .llr_ready    (llr_ready),
    .llr_first    (llr_first),
    .llr_data     (llr_data),
    .dec_valid    (dec_valid),
    .dec_ready    (dec_ready),
    .dec_first    (dec_first),
    .dec_data     (dec_data),
    .tx_in        (tx_in),
    .tx_out       (tx_out),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run settings and verdict
  // ---------------------------------------------------------------------------
  string  test_name = "silence";
  real    period_ns = 0.8888;
  string  cases_dir = "tests/cases";
  int     error_count = 0;
  longint cycle = 0;

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    $finish;
  endtask

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    if (error_count >= ERROR_MAX)
      finish_run();
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // Stimulus changes at falling edges of clk and outputs are sampled at rising
  // edges. Under --timing a nonblocking write from a process resumed at a
  // rising edge reaches the design's flops at that same edge, so none is used.
  task automatic run_clk();
    int high_ps;
    int low_ps;
    high_ps = int'(period_ns * 500.0);
    low_ps  = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  endtask

  // hclk starts at an odd offset, and its period is no multiple of clk's
  task automatic run_hclk();
    #0.313;
    forever begin
      #1.0;
      hclk = 1'b1;
      #1.0;
      hclk = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Case vectors
  // ---------------------------------------------------------------------------
  logic [51:0] llr_mem [LLR_DEPTH];
  logic [35:0] dec_mem [DEC_DEPTH];
  logic [31:0] meta_mem [META_DEPTH];

  int frame_length = 0;
  int case_frames = 0;
  int case_llr_beats = 0;
  int case_dec_beats = 0;

  task automatic load_case(input string name);
    string prefix;
    prefix = {cases_dir, "/", name};
    foreach (llr_mem[index])
      llr_mem[index] = '1;
    foreach (dec_mem[index])
      dec_mem[index] = '1;
    foreach (meta_mem[index])
      meta_mem[index] = '1;
    $readmemh({prefix, "_meta.hex"}, meta_mem);
    case_llr_beats = int'(meta_mem[0]);
    case_dec_beats = int'(meta_mem[1]);
    frame_length   = int'(meta_mem[2]);
    case_frames    = int'(meta_mem[3]);
    if (case_llr_beats >= LLR_DEPTH || case_dec_beats >= DEC_DEPTH ||
        case_llr_beats != case_frames * frame_length * LLR_BEATS ||
        case_dec_beats != case_frames * frame_length * DEC_BEATS) begin
      fail($sformatf("%s_meta.hex: %0d channel and %0d decoded beats do not fit %0d frames of %0d positions",
                     prefix, case_llr_beats, case_dec_beats, case_frames, frame_length));
      finish_run();
    end

    $readmemh({prefix, "_llr.hex"}, llr_mem);
    $readmemh({prefix, "_dec.hex"}, dec_mem);
    if (llr_mem[case_llr_beats - 1][51:49] !== 3'b000 || llr_mem[case_llr_beats] !== '1 ||
        dec_mem[case_dec_beats - 1][35:33] !== 3'b000 || dec_mem[case_dec_beats] !== '1) begin
      fail({prefix, ": beat files do not match the counts in the meta file"});
      finish_run();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Channel stream
  // ---------------------------------------------------------------------------
  // Beats are offered in order up to send_limit, which holds a beat back
  int send_limit = 0;
  int taken = 0;

  always @(negedge clk) begin : channel_drive
    if (taken < send_limit) begin
      llr_valid = 1'b1;
      llr_first = llr_mem[taken][48];
      llr_data  = llr_mem[taken][47:0];
    end else begin
      llr_valid = 1'b0;
      llr_first = 1'b0;
      llr_data  = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Decoded stream
  // ---------------------------------------------------------------------------
  logic   judging = 1'b0;
  int     expected_beats = 0;
  int     received = 0;
  longint first_cycle [POSITION_MAX];

  always @(posedge clk) begin : stream_monitor
    cycle++;

    if (llr_valid && llr_ready)
      taken++;

    if (judging && dec_valid && dec_ready) begin
      if (received >= expected_beats) begin
        fail($sformatf("decoded beat %b %h beyond the %0d expected", dec_first, dec_data, expected_beats));
      end else begin
        if ({dec_first, dec_data} !== dec_mem[received][32:0])
          fail($sformatf("decoded beat %0d is %b %h, expected %b %h", received, dec_first, dec_data,
                         dec_mem[received][32], dec_mem[received][31:0]));
        if (received % DEC_BEATS == 0)
          first_cycle[received / DEC_BEATS] = cycle;
      end
      received++;
    end
  end

  task automatic wait_output(input int count, input int limit, input string what);
    int waited;
    waited = 0;
    while (received < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (received < count)
      fail($sformatf("%0d of %0d decoded beats after %0d cycles (%s)", received, count, limit, what));
  endtask

  // ---------------------------------------------------------------------------
  // AHB-Lite
  // ---------------------------------------------------------------------------
  task automatic write_control(input logic [31:0] value);
    @(negedge hclk);
    ahb_sel   = 1'b1;
    ahb_trans = TRANS_NONSEQ;
    ahb_addr  = 12'h004;
    ahb_write = 1'b1;
    ahb_size  = SIZE_WORD;
    do @(posedge hclk); while (!ahb_ready);

    @(negedge hclk);
    ahb_sel   = 1'b0;
    ahb_trans = TRANS_IDLE;
    ahb_write = 1'b0;
    ahb_wdata = value;
    do @(posedge hclk); while (!ahb_ready);
    if (ahb_resp)
      fail("CONTROL write got ERROR");

    @(negedge hclk);
    ahb_wdata = '0;
  endtask

  // ---------------------------------------------------------------------------
  // Start-up
  // ---------------------------------------------------------------------------
  // Design assertions and output checks stay off until the reset has
  // reached every flop, because a random power-up state can trip them.
  task automatic start_up();
    settle(RESET_CYCLES);
    $asserton;
    judging = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // A new length crosses within 13 clk plus 3 hclk cycles of the write.
    write_control(32'(frame_length));
    settle(LENGTH_CYCLES);
  endtask

  // ---------------------------------------------------------------------------
  // Expected spacing
  // ---------------------------------------------------------------------------
  // Positions are counted across the run and printed as frame.position. In
  // a frame of P positions sent at full rate the steps follow each other
  // without a wait. The window takes the terminating position straight after
  // position P - 1 and then has nothing loaded, so the drain wait falls ahead
  // of the step in which position P - 2 is oldest. The terminating position
  // lies between the last position of one frame and the first of the next,
  // so their decisions leave two steps apart, and a group of empty steps
  // between them adds four.
  int drain_gap_low  = STEP_CYCLES + DRAIN_CYCLES;
  int drain_gap_high = STEP_CYCLES + DRAIN_CYCLES;
  int empty_steps    = 0;

  task automatic gap_bounds(input int position, output int low, output int high);
    int index;
    index = position % frame_length;
    low   = STEP_CYCLES;
    high  = STEP_CYCLES;
    if (index == 0) begin
      low  = (2 + empty_steps) * STEP_CYCLES;
      high = low;
    end else if (index == frame_length - 2 && position < frame_length) begin
      low  = drain_gap_low;
      high = drain_gap_high;
    end else if (index == frame_length - 2) begin
      low  = STEP_CYCLES + DRAIN_CYCLES;
      high = low;
    end
  endtask

  task automatic check_gaps(input int positions);
    int    low;
    int    high;
    int    gap;
    string pair;
    string expected;
    for (int position = 1; position < positions; position++) begin
      gap = int'(first_cycle[position] - first_cycle[position - 1]);
      gap_bounds(position, low, high);
      pair = $sformatf("position %0d.%0d after %0d.%0d", position / frame_length, position % frame_length,
                       (position - 1) / frame_length, (position - 1) % frame_length);
      expected = low == high ? $sformatf("%0d", low) : $sformatf("%0d to %0d on a slot boundary", low, high);
      $display("%s: %0d cycles, expected %s", pair, gap, expected);
      if (gap < low || gap > high || gap % SLOT_CYCLES != 0)
        fail($sformatf("first beat of %s came %0d cycles later, expected %s", pair, gap, expected));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test: one frame, then silence
  // ---------------------------------------------------------------------------
  task automatic test_silence();
    expected_beats = frame_length * DEC_BEATS;
    send_limit = frame_length * LLR_BEATS;
    wait_output(expected_beats, (frame_length + 6) * STEP_CYCLES, "frame decoded");
    settle(QUIET_CYCLES);
    check_gaps(frame_length);
  endtask

  // ---------------------------------------------------------------------------
  // Test: next frame completes during the drain
  // ---------------------------------------------------------------------------
  // The last beat of the second frame's position 0 is held back until
  // release_delay cycles after the first beat of position P - 3. Those
  // decisions leave as the step that took the terminating position ends,
  // which is where the drain wait begins.
  task automatic test_late(input int release_delay);
    int     held;
    int     marker;
    longint released_at;
    longint held_taken_at;

    if (case_frames < 2) begin
      fail("the case needs two frames");
      return;
    end
    held   = frame_length * LLR_BEATS + LLR_BEATS - 1;
    marker = (frame_length - 3) * DEC_BEATS;
    expected_beats = 2 * frame_length * DEC_BEATS;
    send_limit = held;

    wait_output(marker + 1, (frame_length + 6) * STEP_CYCLES, "drain start");
    settle(release_delay);
    if (taken != held)
      fail($sformatf("%0d channel beats taken when the held one is released, expected all %0d ahead of it",
                     taken, held));
    released_at = cycle;
    send_limit = 2 * frame_length * LLR_BEATS;
    while (taken <= held)
      @(posedge clk);
    held_taken_at = cycle;
    $display("held beat released %0d cycles and taken %0d cycles after the first beat of position %0d",
             released_at - first_cycle[frame_length - 3], held_taken_at - first_cycle[frame_length - 3],
             frame_length - 3);

    wait_output(expected_beats, (2 * frame_length + 10) * STEP_CYCLES, "both frames decoded");
    settle(QUIET_CYCLES);
    check_gaps(2 * frame_length);
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  initial begin : main
    int watchdog_cycles;

    $assertoff;
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8888;
    void'($value$plusargs("cases=%s", cases_dir));
    $display("test %s clk %0.4f ns", test_name, period_ns);

    case (test_name)
      "silence":         watchdog_cycles = 8000;
      "late_frame":      watchdog_cycles = 12000;
      "late_after_wait": watchdog_cycles = 14000;
      default: begin
        fail({"unknown test ", test_name});
        finish_run();
      end
    endcase

    fork
      run_clk();
      run_hclk();
      begin
        repeat (watchdog_cycles) @(posedge clk);
        fail($sformatf("watchdog: run %s not finished after %0d cycles", test_name, watchdog_cycles));
        finish_run();
      end
    join_none

    load_case("threshold");
    if (frame_length < 3)
      fail($sformatf("frame length %0d leaves no position ahead of the drain wait", frame_length));
    start_up();

    // In late_frame the held beat follows the marker by two cycles, so its
    // position is loaded a few slots into the wait. The window cannot take
    // it before the release, and must take it before the wait runs out. In
    // late_after_wait the release comes twice the wait later, after the
    // window has begun a group of empty steps.
    case (test_name)
      "silence": test_silence();
      "late_frame": begin
        drain_gap_low  = STEP_CYCLES + LATE_RELEASE;
        drain_gap_high = STEP_CYCLES + DRAIN_CYCLES - SLOT_CYCLES;
        test_late(LATE_RELEASE);
      end
      "late_after_wait": begin
        empty_steps = EMPTY_GROUP;
        test_late(2 * DRAIN_CYCLES);
      end
      default: ;
    endcase

    if (received != expected_beats)
      fail($sformatf("%0d decoded beats, expected %0d", received, expected_beats));
    finish_run();
  end

endmodule
