// ===========================================================================
// ldpc_tile_tb.sv : self-checking testbench of the decoder tile
// ===========================================================================

`timescale 1ns/1ps

module ldpc_tile_tb;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int LLR_DEPTH       = 16384;
  localparam int DEC_DEPTH       = 4096;
  localparam int SEND_DEPTH      = 32768;
  localparam int EXPECT_DEPTH    = 16384;
  localparam int CASE_MAX        = 4;
  localparam int FRAME_MAX       = 8;
  localparam int XFER_MAX        = 32;
  localparam int ERROR_MAX       = 20;
  localparam int LLR_BEATS       = 128;
  localparam int DEC_BEATS       = 32;
  localparam int STEP_CYCLES     = 512;
  localparam int CROSSING_CYCLES = 128;
  localparam int WAIT_STATE_MAX  = 64;
  localparam int META_FIELDS     = 8;
  localparam int FRAMES_TRACKED  = 64;
  localparam int HUNT_REPEATS    = 12;
  // STEP_CYCLES is a window step at the longest list, STEADY_CYCLES one of
  // the tile as built
  localparam int LIST_LENGTH     = 6;
  localparam int STEADY_CYCLES   = 64 * LIST_LENGTH;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam int REG_ID             = 0;
  localparam int REG_CONTROL        = 1;
  localparam int REG_STATUS         = 2;
  localparam int REG_FRAME_COUNT    = 3;
  localparam int REG_POSITION_COUNT = 4;
  localparam int REG_SYNDROME_LAST  = 5;
  localparam int REG_SYNDROME_TOTAL = 6;
  localparam int REG_DISCARD_COUNT  = 7;
  localparam int REG_FAILED_FRAMES  = 8;
  localparam int REG_COUNT          = 9;

  localparam logic [31:0] ID_VALUE      = 32'h4C44_5043;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0008;

  localparam logic [1:0]  TRANS_IDLE    = 2'b00;
  localparam logic [1:0]  TRANS_NONSEQ  = 2'b10;
  localparam logic [2:0]  SIZE_BYTE     = 3'd0;
  localparam logic [2:0]  SIZE_WORD     = 3'd2;

  // ---------------------------------------------------------------------------
  // Tile ports
  // ---------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         release_done = 1'b0;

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
  // Run settings
  // ---------------------------------------------------------------------------
  string       test_name = "";
  // +then= names a test that runs after the first in the same run
  string       then_name = "";
  int          seed = 1;
  real         period_ns = 0.8888;
  int          hclk_ps = 2000;
  int          hclk_phase_ps = 0;
  int          watchdog_cycles = 100000;
  // the runs start in the project's root; +cases= points elsewhere
  string       cases_dir = "tests/cases";

  int          error_count = 0;
  longint      cycle = 0;
  realtime     last_rise_time = 0.0;

  // Counter reads are judged only from a crossing's time after the last
  // decoder reset, when no copy can hold counts from before it.
  int          decoder_resets = 0;
  longint      snapshots_from = 0;
  int          judged_reads = 0;
  int          judged_across = 0;
  event        judge_reads;
  logic        judging = 1'b0;

  logic [31:0] main_random = 32'h1;
  logic [31:0] llr_random = 32'h2;
  logic [31:0] dec_random = 32'h3;
  logic [31:0] tx_random = 32'h4;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int pick(input int span);
    main_random = xorshift(main_random);
    return int'(main_random[30:0] % span);
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("FAILED_FRAMES reads judged on the model %0d, %0d of them while FRAME_COUNT advanced", judged_reads,
             judged_across);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s%s", error_count, test_name,
               then_name == "" ? "" : {" then ", then_name});
    $finish;
  endtask

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count >= ERROR_MAX)
      finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // Stimulus changes at falling edges and outputs are sampled at rising edges.
  // Under --timing, a nonblocking write from a process resumed at a rising
  // edge reaches the design's flops at that same edge, so none is used.
  task automatic run_clk();
    int high_ps;
    int low_ps;
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  endtask

  // hclk_shift_ps lengthens the next low phase once, moving hclk against clk
  int          hclk_shift_ps = 0;

  task automatic run_hclk();
    int shift_ps;
    #(hclk_phase_ps / 1000.0);
    forever begin
      shift_ps = hclk_shift_ps;
      hclk_shift_ps = 0;
      #((hclk_ps - hclk_ps / 2 + shift_ps) / 1000.0);
      hclk = 1'b1;
      #((hclk_ps / 2) / 1000.0);
      hclk = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test vectors
  // ---------------------------------------------------------------------------
  logic [51:0] llr_mem [LLR_DEPTH];
  logic [35:0] dec_mem [DEC_DEPTH];
  logic [31:0] meta_mem [META_FIELDS + FRAME_MAX + 1];

  int          case_count = 0;
  int          llr_used = 0;
  int          dec_used = 0;
  int          case_llr_base [CASE_MAX];
  int          case_llr_count [CASE_MAX];
  int          case_dec_base [CASE_MAX];
  int          case_dec_count [CASE_MAX];
  int          case_length [CASE_MAX];
  int          case_frames [CASE_MAX];
  int          case_syndrome_last [CASE_MAX];
  int          case_syndrome_total [CASE_MAX];
  int          case_discard [CASE_MAX];
  int          case_failed_frames [CASE_MAX];
  logic [31:0] case_frame_checks [CASE_MAX][FRAME_MAX];
  int          case_llr_starts [CASE_MAX];
  int          case_llr_start [CASE_MAX][FRAME_MAX];
  int          case_dec_starts [CASE_MAX];
  int          case_dec_start [CASE_MAX][FRAME_MAX];

  // The model's frames must add up to its case fields
  task automatic check_frame_fields(input int slot, input string name);
    int          failed;
    logic [31:0] total;
    failed = 0;
    total = '0;
    for (int frame = 0; frame < case_frames[slot]; frame++) begin
      failed += case_frame_checks[slot][frame] != 0;
      total += case_frame_checks[slot][frame];
    end
    if (failed != case_failed_frames[slot] || total !== 32'(case_syndrome_total[slot]) ||
        (case_frames[slot] > 0 &&
         case_frame_checks[slot][case_frames[slot] - 1] !== 32'(case_syndrome_last[slot])))
      fail({name, "_meta.hex: the frames' failed checks disagree with the case fields"});
  endtask

  task automatic load_case(input string name, output int slot);
    string prefix;
    prefix = {cases_dir, "/", name};
    slot = case_count;
    if (slot >= CASE_MAX) begin
      fail("too many cases in one run");
      return;
    end
    case_count++;

    // meta file: the fields of release 1.0, FAILED_FRAMES, then the failed
    // checks of each completed frame
    foreach (meta_mem[index])
      meta_mem[index] = '1;
    $readmemh({prefix, "_meta.hex"}, meta_mem);
    if (meta_mem[META_FIELDS - 1] === '1 || meta_mem[3] > FRAME_MAX ||
        (meta_mem[3] > 0 && meta_mem[META_FIELDS + meta_mem[3] - 1] === '1) ||
        meta_mem[META_FIELDS + meta_mem[3]] !== '1) begin
      fail({prefix, "_meta.hex does not hold eight values and one for each frame"});
      finish_run();
    end
    case_llr_count[slot]      = int'(meta_mem[0]);
    case_dec_count[slot]      = int'(meta_mem[1]);
    case_length[slot]         = int'(meta_mem[2]);
    case_frames[slot]         = int'(meta_mem[3]);
    case_syndrome_last[slot]  = int'(meta_mem[4]);
    case_syndrome_total[slot] = int'(meta_mem[5]);
    case_discard[slot]        = int'(meta_mem[6]);
    case_failed_frames[slot]  = int'(meta_mem[7]);
    for (int frame = 0; frame < case_frames[slot]; frame++)
      case_frame_checks[slot][frame] = meta_mem[META_FIELDS + frame];
    check_frame_fields(slot, name);
    if (llr_used + case_llr_count[slot] >= LLR_DEPTH || dec_used + case_dec_count[slot] >= DEC_DEPTH) begin
      fail({name, " does not fit the vector memories"});
      finish_run();
    end

    // beats, each file checked for its exact length
    case_llr_base[slot] = llr_used;
    case_dec_base[slot] = dec_used;
    $readmemh({prefix, "_llr.hex"}, llr_mem, llr_used);
    $readmemh({prefix, "_dec.hex"}, dec_mem, dec_used);
    if (llr_mem[llr_used + case_llr_count[slot] - 1][51:49] !== 3'b000 ||
        llr_mem[llr_used + case_llr_count[slot]] !== '1) begin
      fail({prefix, "_llr.hex does not match its beat count"});
      finish_run();
    end
    if (dec_mem[dec_used + case_dec_count[slot] - 1][35:33] !== 3'b000 ||
        dec_mem[dec_used + case_dec_count[slot]] !== '1) begin
      fail({prefix, "_dec.hex does not match its beat count"});
      finish_run();
    end
    llr_used += case_llr_count[slot];
    dec_used += case_dec_count[slot];

    // frame starts
    case_llr_starts[slot] = 0;
    for (int beat = 0; beat < case_llr_count[slot]; beat++)
      if (llr_mem[case_llr_base[slot] + beat][48] && case_llr_starts[slot] < FRAME_MAX) begin
        case_llr_start[slot][case_llr_starts[slot]] = beat;
        case_llr_starts[slot]++;
      end
    case_dec_starts[slot] = 0;
    for (int beat = 0; beat < case_dec_count[slot]; beat++)
      if (dec_mem[case_dec_base[slot] + beat][32] && case_dec_starts[slot] < FRAME_MAX) begin
        case_dec_start[slot][case_dec_starts[slot]] = beat;
        case_dec_starts[slot]++;
      end
    if (case_dec_starts[slot] != case_frames[slot])
      fail($sformatf("%s: %0d decoded frame starts for %0d frames", name, case_dec_starts[slot],
                     case_frames[slot]));
  endtask

  // ---------------------------------------------------------------------------
  // Channel stream
  // ---------------------------------------------------------------------------
  // A send entry is an index into llr_mem, or -1 for a random beat without
  // llr_first. While reset_junk is set the driver offers random beats that
  // belong to no entry.
  int          send_list [SEND_DEPTH];
  int          send_write = 0;
  int          send_read = 0;
  int          send_flush_to = 0;
  int          send_flush_request = 0;
  int          send_flush_done = 0;
  int          last_frame_entry = -1;
  logic        reset_junk = 1'b0;
  int          llr_shown = -1;

  int          llr_gap_percent = 0;
  int          llr_pause_permille = 0;
  int          llr_pause_max = 1;
  int          llr_pause = 0;

  task automatic send_beats(input int slot, input int first, input int count);
    for (int beat = first; beat < first + count; beat++) begin
      if (llr_mem[case_llr_base[slot] + beat][48])
        last_frame_entry = send_write;
      send_list[send_write] = case_llr_base[slot] + beat;
      send_write++;
    end
  endtask

  task automatic send_junk(input int count);
    repeat (count) begin
      send_list[send_write] = -1;
      send_write++;
    end
  endtask

  function automatic int llr_frame_size(input int slot, input int frame);
    if (frame + 1 < case_llr_starts[slot])
      return case_llr_start[slot][frame + 1] - case_llr_start[slot][frame];
    return case_llr_count[slot] - case_llr_start[slot][frame];
  endfunction

  function automatic int dec_frame_size(input int slot, input int frame);
    if (frame + 1 < case_dec_starts[slot])
      return case_dec_start[slot][frame + 1] - case_dec_start[slot][frame];
    return case_dec_count[slot] - case_dec_start[slot][frame];
  endfunction

  always @(negedge clk) begin : llr_drive
    int entry;
    llr_random = xorshift(llr_random);
    entry = (send_flush_request != send_flush_done) ? send_flush_to : send_read;

    if (llr_pause > 0)
      llr_pause--;
    else if (llr_pause_permille > 0 && int'(llr_random[9:0]) < llr_pause_permille)
      llr_pause = 1 + int'(llr_random[31:12] % llr_pause_max);

    if (reset_junk) begin
      llr_valid = 1'b1;
      llr_first = llr_random[31];
      llr_data  = {llr_random[15:0], xorshift(llr_random ^ 32'h5a5a_0001)};
      llr_shown = -1;
    end else if (entry < send_write && llr_pause == 0 && int'(llr_random[22:16] % 100) >= llr_gap_percent) begin
      llr_valid = 1'b1;
      llr_shown = entry;
      if (send_list[entry] < 0) begin
        llr_first = 1'b0;
        llr_data  = {llr_random[15:0], xorshift(llr_random ^ 32'h5a5a_0002)};
      end else begin
        llr_first = llr_mem[send_list[entry]][48];
        llr_data  = llr_mem[send_list[entry]][47:0];
      end
    end else begin
      llr_valid = 1'b0;
      llr_shown = -1;
      llr_first = llr_random[27];
      llr_data  = {llr_random[15:0], xorshift(llr_random ^ 32'h5a5a_0003)};
    end
  end

  // ---------------------------------------------------------------------------
  // Decoded stream
  // ---------------------------------------------------------------------------
  // An expect entry is an index into dec_mem, or -1 for a beat whose data
  // no case gives, which must still come without dec_first.
  int          expect_list [EXPECT_DEPTH];
  longint      beat_cycle [EXPECT_DEPTH];
  int          expect_write = 0;
  int          expect_read = 0;
  int          expect_flush_to = 0;
  int          expect_flush_request = 0;
  int          expect_flush_done = 0;

  int          dec_stall_percent = 0;
  int          dec_spell_max = 1;
  int          dec_long_permille = 0;
  int          dec_long_max = 1;
  int          dec_spell = 0;
  logic        dec_hold_low = 1'b0;

  task automatic expect_beats(input int slot, input int first, input int count);
    for (int beat = first; beat < first + count; beat++) begin
      expect_list[expect_write] = case_dec_base[slot] + beat;
      expect_write++;
    end
  endtask

  task automatic expect_unknown(input int count);
    repeat (count) begin
      expect_list[expect_write] = -1;
      expect_write++;
    end
  endtask

  always @(negedge clk) begin : dec_drive
    dec_random = xorshift(dec_random);
    if (dec_hold_low) begin
      dec_ready = 1'b0;
    end else if (dec_spell > 0) begin
      dec_spell--;
      dec_ready = 1'b0;
    end else if (dec_long_permille > 0 && int'(dec_random[9:0]) < dec_long_permille) begin
      dec_spell = int'(dec_random[31:12] % dec_long_max);
      dec_ready = 1'b0;
    end else if (int'(dec_random[22:16] % 100) < dec_stall_percent) begin
      dec_spell = int'(dec_random[31:24]) % dec_spell_max;
      dec_ready = 1'b0;
    end else begin
      dec_ready = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Pass-through bus stimulus
  // ---------------------------------------------------------------------------
  always @(negedge clk) begin : tx_drive
    for (int word = 0; word < 16; word++) begin
      tx_random = xorshift(tx_random);
      tx_in[32*word +: 32] = tx_random;
    end
  end

  // ---------------------------------------------------------------------------
  // Decoder clock monitor
  // ---------------------------------------------------------------------------
  logic         judged = 1'b0;
  logic         reset_applied = 1'b0;
  int           fall_edges = 0;
  int           rise_edges = 0;
  logic         ready_after_edge = 1'b0;
  logic         valid_after_edge = 1'b0;
  logic [511:0] tx_history [3];
  int           tx_edges = 0;
  logic         hold_pending = 1'b0;
  logic         hold_first = 1'b0;
  logic [31:0]  hold_data = '0;
  logic [35:0]  expected_beat;

  always @(posedge clk) begin : clk_monitor
    cycle++;
    last_rise_time = $realtime;

    // The two synchronizer stages and the distribution register delay the
    // reset by three edges, and llr_ready and dec_valid are low from the third
    // rising edge after rst_n falls, or from the first with test_mode
    // bypassing the synchronizer. fall_edges counts the edges before this one,
    // and the outputs seen here are those of the cycle this edge ends. The
    // flops can leave reset three edges after rst_n rises; only two are
    // checked, in case a synchronizer stage runs on the falling edge.
    if (!rst_n) begin
      if (fall_edges >= (test_mode ? 1 : 3)) begin
        judged = 1'b1;
        if (llr_ready || dec_valid)
          fail($sformatf("llr_ready %b dec_valid %b while the decoder is in reset", llr_ready, dec_valid));
      end
      fall_edges++;
      rise_edges = 0;

      // Design assertions are off from time zero until the reset has reached
      // every flop, because a random power-up state can trip their guards.
      if (fall_edges >= 8 && !reset_applied) begin
        reset_applied = 1'b1;
        $asserton;
      end
    end else begin
      if (judged && rise_edges <= 2 && (llr_ready || dec_valid))
        fail($sformatf("llr_ready %b dec_valid %b %0d edges after rst_n rose", llr_ready, dec_valid,
                       rise_edges));
      rise_edges++;
      fall_edges = 0;
    end

    // handshake outputs change only at rising edges
    if (judged) begin
      assert (llr_ready === ready_after_edge && dec_valid === valid_after_edge)
        else fail("llr_ready or dec_valid changed between rising edges of clk");
    end

    // pass-through bus
    if (tx_edges >= 3 && tx_out !== tx_history[2])
      fail("tx_out differs from tx_in three clk edges earlier");
    tx_history[2] = tx_history[1];
    tx_history[1] = tx_history[0];
    tx_history[0] = tx_in;
    if (tx_edges < 3)
      tx_edges++;

    // channel beats taken
    if (send_flush_request != send_flush_done) begin
      send_read = send_flush_to;
      send_flush_done = send_flush_request;
    end
    if (llr_valid && llr_ready && llr_shown >= 0) begin
      if (llr_shown != send_read)
        fail("testbench channel queue out of step");
      else
        send_read++;
    end

    // decoded beats
    if (expect_flush_request != expect_flush_done) begin
      expect_read = expect_flush_to;
      expect_flush_done = expect_flush_request;
    end
    if (judged) begin
      if (hold_pending && rst_n) begin
        if (!dec_valid)
          fail("dec_valid fell before the beat was taken");
        else if (dec_data !== hold_data || dec_first !== hold_first)
          fail("decoded beat changed before it was taken");
      end
      if (dec_valid && dec_ready) begin
        if (expect_read >= expect_write) begin
          fail($sformatf("unexpected decoded beat %b %h", dec_first, dec_data));
        end else if (expect_list[expect_read] < 0) begin
          if (dec_first !== 1'b0 || $isunknown(dec_data))
            fail($sformatf("decoded beat %0d is %b %h, expected no frame start and known data", expect_read,
                           dec_first, dec_data));
          beat_cycle[expect_read] = cycle;
          expect_read++;
        end else begin
          expected_beat = dec_mem[expect_list[expect_read]];
          if (dec_first !== expected_beat[32] || dec_data !== expected_beat[31:0])
            fail($sformatf("decoded beat %0d is %b %h, expected %b %h", expect_read, dec_first, dec_data,
                           expected_beat[32], expected_beat[31:0]));
          beat_cycle[expect_read] = cycle;
          expect_read++;
        end
      end
      hold_pending = dec_valid && !dec_ready;
      hold_first = dec_first;
      hold_data = dec_data;
    end
  end

  // The outputs are sampled after each rising edge and again at the falling
  // edge and before the next rising edge, so a change between edges shows.
  always @(posedge clk) begin : edge_sample
    #0.001;
    ready_after_edge = llr_ready;
    valid_after_edge = dec_valid;
  end

  always @(negedge clk) begin : falling_edge_check
    if (judged) begin
      assert (llr_ready === ready_after_edge && dec_valid === valid_after_edge)
        else fail("llr_ready or dec_valid changed before the falling edge of clk");
    end
  end

  // ---------------------------------------------------------------------------
  // Fabric reset monitor
  // ---------------------------------------------------------------------------
  always @(negedge hresetn) begin : readyout_in_reset
    #0.001;
    if (!hresetn && ahb_readyout !== 1'b1)
      fail("ahb_readyout not high right after hresetn fell");
  end

  always @(posedge hclk) begin : readyout_check
    if (!hresetn && ahb_readyout !== 1'b1)
      fail("ahb_readyout not high during the fabric reset");
  end

  // channel beats taken while hresetn is low, and the longest wait between
  logic        fabric_watch = 1'b0;
  int          fabric_cycles = 0;
  int          fabric_beats = 0;
  int          fabric_wait = 0;
  int          fabric_wait_max = 0;

  always @(posedge clk) begin : fabric_traffic_monitor
    if (fabric_watch && !hresetn) begin
      fabric_cycles++;
      if (llr_valid && llr_ready) begin
        fabric_beats++;
        fabric_wait = 0;
      end else begin
        fabric_wait++;
        if (fabric_wait > fabric_wait_max)
          fabric_wait_max = fabric_wait;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Decoder reset entry monitor
  // ---------------------------------------------------------------------------
  // Edge 1 is the first rising edge of clk after rst_n falls. A transfer can
  // still take place at edge 3, and none from edge 4 on.
  logic        entry_watch = 1'b0;
  int          entry_edges = 0;
  int          entry_llr_edge = 0;
  int          entry_dec_edge = 0;

  always @(posedge clk) begin : entry_monitor
    if (entry_watch && !rst_n) begin
      entry_edges++;
      if (llr_valid && llr_ready)
        entry_llr_edge = entry_edges;
      if (dec_valid && dec_ready)
        entry_dec_edge = entry_edges;
      if (entry_edges >= 4) begin
        if (llr_valid && llr_ready)
          fail($sformatf("channel beat taken at edge %0d after rst_n fell", entry_edges));
        if (dec_valid && dec_ready)
          fail($sformatf("decoded beat taken at edge %0d after rst_n fell", entry_edges));
        if (llr_ready || dec_valid)
          fail($sformatf("llr_ready %b dec_valid %b after edge %0d, with rst_n low", llr_ready, dec_valid,
                         entry_edges - 1));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master and interconnect
  // ---------------------------------------------------------------------------
  // A transfer with ours = 0 goes to another slave, which holds ahb_ready low
  // for its wait states. The interconnect returns the tile's ahb_readyout in
  // the tile's data phases.
  logic        mux_tile = 1'b0;
  logic        other_ready = 1'b1;
  assign ahb_ready = mux_tile ? ahb_readyout : other_ready;

  logic        xfer_ours [XFER_MAX];
  logic        xfer_write [XFER_MAX];
  logic [11:0] xfer_addr [XFER_MAX];
  logic [2:0]  xfer_size [XFER_MAX];
  logic [31:0] xfer_wdata [XFER_MAX];
  int          xfer_idle [XFER_MAX];
  int          xfer_waits [XFER_MAX];
  logic [31:0] xfer_rdata [XFER_MAX];
  logic        xfer_error [XFER_MAX];
  int          xfer_count = 0;
  int          ahb_other_percent = 0;
  logic [31:0] register_value [REG_COUNT];

  task automatic xfer_add(input logic ours, input logic write, input logic [11:0] address,
                          input logic [2:0] size, input logic [31:0] wdata, input int idle, input int waits);
    if (xfer_count >= XFER_MAX) begin
      fail("transfer list full");
      return;
    end
    xfer_ours[xfer_count]  = ours;
    xfer_write[xfer_count] = write;
    xfer_addr[xfer_count]  = address;
    xfer_size[xfer_count]  = size;
    xfer_wdata[xfer_count] = wdata;
    xfer_idle[xfer_count]  = idle;
    xfer_waits[xfer_count] = waits;
    xfer_rdata[xfer_count] = '0;
    xfer_error[xfer_count] = 1'b0;
    xfer_count++;
  endtask

  // A tile transfer, behind another slave's transfer now and then
  task automatic xfer_tile(input logic write, input logic [11:0] address, input logic [2:0] size,
                           input logic [31:0] wdata, output int index);
    if (ahb_other_percent > 0 && pick(100) < ahb_other_percent)
      xfer_add(1'b0, pick(2) == 1, 12'(pick(4096)), SIZE_WORD, xorshift(main_random), pick(3), 1 + pick(5));
    index = xfer_count;
    xfer_add(1'b1, write, address, size, wdata, ahb_other_percent > 0 ? pick(3) : 0, 0);
  endtask

  // Runs the transfer list, pipelined. With release_fabric the fabric reset
  // ends at the first falling edge, where the first address phase starts.
  task automatic ahb_run(input logic release_fabric);
    int   next;
    int   data;
    logic data_idle_tile;
    int   idle;
    int   waits;
    int   cycles;
    logic error_first;
    longint start_cycle;
    int   start_resets;
    start_cycle = cycle;
    start_resets = decoder_resets;
    next = 0;
    data = -1;
    data_idle_tile = 1'b0;
    idle = xfer_count > 0 ? xfer_idle[0] : 0;
    waits = 0;
    cycles = 0;
    error_first = 1'b0;
    @(negedge hclk);
    if (release_fabric)
      hresetn = 1'b1;
    forever begin
      // address phase
      main_random = xorshift(main_random);
      if (next < xfer_count && idle == 0) begin
        ahb_sel   = xfer_ours[next];
        ahb_trans = TRANS_NONSEQ;
        ahb_addr  = xfer_addr[next];
        ahb_write = xfer_write[next];
        ahb_size  = xfer_size[next];
      end else begin
        ahb_sel   = main_random[0];
        ahb_trans = TRANS_IDLE;
        ahb_addr  = {main_random[10:8], 9'h004};
        ahb_write = main_random[1];
        ahb_size  = SIZE_WORD;
      end

      // data phase
      mux_tile    = (data >= 0 && xfer_ours[data]) || data_idle_tile;
      other_ready = !(data >= 0 && !xfer_ours[data] && waits > 0);
      ahb_wdata   = data >= 0 ? xfer_wdata[data] : xorshift(main_random);

      @(posedge hclk);
      if (data_idle_tile && (!ahb_readyout || ahb_resp))
        fail("tile did not answer an IDLE transfer with a zero-wait OKAY");
      if (data >= 0 && xfer_ours[data]) begin
        cycles++;
        if (ahb_resp) begin
          if (!ahb_readyout) begin
            if (error_first)
              fail("first cycle of an ERROR response repeated");
            error_first = 1'b1;
          end else if (!error_first) begin
            fail("ERROR response without its first cycle");
          end
        end else if (error_first) begin
          fail("ERROR response without its second cycle");
          error_first = 1'b0;
        end else if (ahb_readyout && cycles > 1) begin
          fail($sformatf("OKAY to 0x%03h after %0d wait states", xfer_addr[data], cycles - 1));
        end
        if (cycles > WAIT_STATE_MAX) begin
          fail($sformatf("transfer to 0x%03h not completed after %0d cycles", xfer_addr[data], cycles));
          break;
        end
      end

      if (ahb_ready) begin
        if (data >= 0) begin
          xfer_rdata[data] = ahb_rdata;
          xfer_error[data] = xfer_ours[data] && ahb_resp;
        end
        data_idle_tile = 1'b0;
        if (next < xfer_count && idle == 0) begin
          data = next;
          next++;
          idle = next < xfer_count ? xfer_idle[next] : 0;
          waits = xfer_waits[data];
          cycles = 0;
          error_first = 1'b0;
        end else begin
          data_idle_tile = ahb_sel;
          data = -1;
          if (idle > 0)
            idle--;
        end
      end else if (data >= 0 && !xfer_ours[data] && waits > 0) begin
        waits--;
      end
      if (data < 0 && next >= xfer_count)
        break;
      @(negedge hclk);
    end

    @(negedge hclk);
    ahb_sel     = 1'b0;
    ahb_trans   = TRANS_IDLE;
    mux_tile    = 1'b0;
    other_ready = 1'b1;
    if (start_resets == decoder_resets && start_cycle >= snapshots_from) begin
      judging = 1'b1;
      -> judge_reads;
      wait (!judging);
    end
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] value);
    int index;
    xfer_count = 0;
    xfer_tile(1'b0, address, SIZE_WORD, '0, index);
    ahb_run(1'b0);
    if (xfer_error[index])
      fail($sformatf("read of 0x%03h got ERROR", address));
    value = xfer_rdata[index];
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] value);
    int index;
    xfer_count = 0;
    xfer_tile(1'b1, address, SIZE_WORD, value, index);
    ahb_run(1'b0);
    if (xfer_error[index])
      fail($sformatf("write of 0x%03h got ERROR", address));
  endtask

  // Every register in one pipelined burst, and FRAME_COUNT again after
  // them, so that the counters between its two reads are judged together
  task automatic read_registers();
    int index [REG_COUNT];
    int closing;
    xfer_count = 0;
    for (int register = 0; register < REG_COUNT; register++)
      xfer_tile(1'b0, 12'(4 * register), SIZE_WORD, '0, index[register]);
    xfer_tile(1'b0, 12'h00C, SIZE_WORD, '0, closing);
    ahb_run(1'b0);
    for (int register = 0; register < REG_COUNT; register++) begin
      if (xfer_error[index[register]])
        fail($sformatf("read of register %0d got ERROR", register));
      register_value[register] = xfer_rdata[index[register]];
    end
  endtask

  task automatic expect_register(input int register, input logic [31:0] expected, input string name);
    if (register_value[register] !== expected)
      fail($sformatf("%s is 0x%08h, expected 0x%08h", name, register_value[register], expected));
  endtask

  // ---------------------------------------------------------------------------
  // Expected counters
  // ---------------------------------------------------------------------------
  logic [31:0] control_model = CONTROL_RESET;
  int          expect_frames = 0;
  int          expect_positions = 0;
  logic [31:0] expect_syndrome_last = '0;
  logic [31:0] expect_syndrome_total = '0;
  int          expect_discard = 0;
  logic [31:0] expect_failed = '0;

  // The model's counters after each of the frames counted since the last
  // decoder reset: entry k holds them after k frames.
  int          frames_known = 0;
  // Zero from the start, since the gate-level runs fill every variable that
  // has no initial value and the first reads come before clear_counters
  logic [31:0] failed_after [FRAMES_TRACKED + 1] = '{default: '0};
  logic [31:0] last_after [FRAMES_TRACKED + 1] = '{default: '0};
  logic [31:0] total_after [FRAMES_TRACKED + 1] = '{default: '0};

  task automatic clear_counters();
    expect_frames = 0;
    expect_positions = 0;
    expect_syndrome_last = '0;
    expect_syndrome_total = '0;
    expect_discard = 0;
    expect_failed = '0;
    frames_known = 0;
    failed_after[0] = '0;
    last_after[0] = '0;
    total_after[0] = '0;
  endtask

  task automatic count_frame(input int slot, input int frame);
    logic [31:0] checks;
    checks = case_frame_checks[slot][frame];
    if (frames_known < FRAMES_TRACKED) begin
      failed_after[frames_known + 1] = failed_after[frames_known] + (checks != 0 ? 1 : 0);
      last_after[frames_known + 1] = checks;
      total_after[frames_known + 1] = total_after[frames_known] + checks;
      frames_known++;
    end
  endtask

  task automatic count_case(input int slot);
    expect_frames += case_frames[slot];
    expect_positions += case_dec_count[slot] / DEC_BEATS;
    expect_syndrome_last = case_syndrome_last[slot];
    expect_syndrome_total += case_syndrome_total[slot];
    expect_discard += case_discard[slot];
    expect_failed += case_failed_frames[slot];
    for (int frame = 0; frame < case_frames[slot]; frame++)
      count_frame(slot, frame);
  endtask

  // One snapshot holds FRAME_COUNT k with the model's FAILED_FRAMES,
  // SYNDROME_LAST and SYNDROME_TOTAL after k frames. Reads in bus order give
  // the copy at successive edges, so a counter read between FRAME_COUNT reads
  // of a and b must match the model after some k from a to b.
  function automatic logic [31:0] model_after(input logic [11:0] address, input int frames);
    case (address)
      12'h014: return last_after[frames];
      12'h018: return total_after[frames];
      default: return failed_after[frames];
    endcase
  endfunction

  task automatic check_counter_reads();
    int   lower;
    int   upper;
    logic seen;
    for (int entry = 0; entry < xfer_count; entry++) begin
      if (!xfer_ours[entry] || xfer_write[entry] || xfer_error[entry])
        continue;
      if (xfer_addr[entry] == 12'h00C) begin
        for (int later = entry + 1; later < xfer_count; later++)
          if (xfer_ours[later] && !xfer_write[later] && !xfer_error[later] && xfer_addr[later] == 12'h00C &&
              xfer_rdata[later] < xfer_rdata[entry])
            fail($sformatf("FRAME_COUNT read %0d after a read of %0d in one transfer list", xfer_rdata[later],
                           xfer_rdata[entry]));
        continue;
      end
      if (xfer_addr[entry] != 12'h014 && xfer_addr[entry] != 12'h018 && xfer_addr[entry] != 12'h020)
        continue;
      lower = -1;
      upper = -1;
      for (int other = 0; other < xfer_count; other++)
        if (xfer_ours[other] && !xfer_write[other] && !xfer_error[other] && xfer_addr[other] == 12'h00C) begin
          if (other < entry)
            lower = int'(xfer_rdata[other]);
          else if (upper < 0)
            upper = int'(xfer_rdata[other]);
        end
      if (lower < 0 || upper < lower || upper > frames_known)
        continue;
      seen = 1'b0;
      for (int frames = lower; frames <= upper; frames++)
        if (xfer_rdata[entry] === model_after(xfer_addr[entry], frames))
          seen = 1'b1;
      if (!seen)
        fail($sformatf("0x%03h reads 0x%08h between FRAME_COUNT reads of %0d and %0d; the model gives 0x%08h to 0x%08h",
                       xfer_addr[entry], xfer_rdata[entry], lower, upper, model_after(xfer_addr[entry], lower),
                       model_after(xfer_addr[entry], upper)));
      if (xfer_addr[entry] == 12'h020) begin
        judged_reads++;
        if (upper > lower)
          judged_across++;
      end
    end
  endtask

  // One copy of the judge serves every transfer list, since tasks are
  // inlined where they are called
  always @(judge_reads) begin : counter_judge
    check_counter_reads();
    judging = 1'b0;
  end

  // Polls STATUS until its bits under mask read value
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int polls, input string what);
    logic [31:0] status;
    for (int poll = 0; poll < polls; poll++) begin
      bus_read(12'h008, status);
      if ((status & mask) == value)
        return;
      repeat (4) @(posedge hclk);
    end
    fail($sformatf("STATUS 0x%08h after %0d polls waiting for %s", status, polls, what));
  endtask

  // Polls until a snapshot shows the expected counters
  task automatic check_counters(input int frames, input int positions, input logic [31:0] syndrome_last,
                                input logic [31:0] syndrome_total, input int discard, input logic [31:0] failed);
    for (int poll = 0; poll < 20; poll++) begin
      read_registers();
      if (register_value[REG_FRAME_COUNT] == frames && register_value[REG_POSITION_COUNT] == positions &&
          register_value[REG_SYNDROME_LAST] == syndrome_last &&
          register_value[REG_SYNDROME_TOTAL] == syndrome_total && register_value[REG_DISCARD_COUNT] == discard &&
          register_value[REG_FAILED_FRAMES] == failed)
        break;
      repeat (8) @(posedge hclk);
    end
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CONTROL, control_model, "CONTROL");
    expect_register(REG_FRAME_COUNT, frames, "FRAME_COUNT");
    expect_register(REG_POSITION_COUNT, positions, "POSITION_COUNT");
    expect_register(REG_SYNDROME_LAST, syndrome_last, "SYNDROME_LAST");
    expect_register(REG_SYNDROME_TOTAL, syndrome_total, "SYNDROME_TOTAL");
    expect_register(REG_DISCARD_COUNT, discard, "DISCARD_COUNT");
    expect_register(REG_FAILED_FRAMES, failed, "FAILED_FRAMES");
  endtask

  // After the traffic has drained: busy clears, then the counters must match
  task automatic check_drained();
    wait_status(32'h1, 32'h0, 200, "busy to clear");
    check_counters(expect_frames, expect_positions, expect_syndrome_last, expect_syndrome_total,
                   expect_discard, expect_failed);
  endtask

  // The branch reads module variables only: one that reads the task's
  // own would keep the bench from being inlined into the model's root.
  logic        waits_done = 1'b0;
  int          watch_sent_limit = 0;
  int          watch_output_limit = 0;

  // wait_sent and wait_all_output, while the counters are read back to back,
  // FRAME_COUNT every other transfer, until busy has cleared too. Frames then
  // complete beside reads of FAILED_FRAMES, and ahb_run judges each list.
  // hclk moves by up to one clk period before each list, since with the
  // clocks at 9 to 4 a frame would otherwise complete at the same phase of
  // the snapshot handshake every time.
  task automatic watch_counters(input int sent_limit, input int output_limit);
    logic [11:0] order [14] = '{12'h00C, 12'h020, 12'h00C, 12'h020, 12'h00C, 12'h014, 12'h00C,
                                12'h020, 12'h00C, 12'h018, 12'h00C, 12'h020, 12'h00C, 12'h008};
    longint      done_at;
    int          index;
    logic        busy;
    waits_done = 1'b0;
    watch_sent_limit = sent_limit;
    watch_output_limit = output_limit;
    fork
      begin
        wait_sent(watch_sent_limit);
        wait_all_output(watch_output_limit);
        waits_done = 1'b1;
      end
    join_none
    busy = 1'b1;
    done_at = -1;
    while (!waits_done || (busy && cycle - done_at < output_limit)) begin
      hclk_shift_ps = pick(int'(period_ns * 1000.0));
      xfer_count = 0;
      foreach (order[entry])
        xfer_tile(1'b0, order[entry], SIZE_WORD, '0, index);
      ahb_run(1'b0);
      busy = xfer_error[index] || xfer_rdata[index][0];
      if (waits_done && done_at < 0)
        done_at = cycle;
    end
  endtask

  // Reads FAILED_FRAMES every other transfer from the first cycle of the
  // list, between FRAME_COUNT, SYNDROME_LAST and SYNDROME_TOTAL. Each read
  // gives the value before the reset or after it, and once one of the four
  // has shown its later value, all four keep theirs. With first_old the
  // first read must give the earlier value. With release_fabric the list
  // starts as hresetn rises, as in ahb_run.
  task automatic check_reset_reads(input logic release_fabric, input logic first_old,
                                   input logic [31:0] old_values [4], input logic [31:0] new_values [4],
                                   input string what);
    logic [11:0] address [4] = '{12'h020, 12'h00C, 12'h014, 12'h018};
    int          which [XFER_MAX];
    int          reads;
    int          first_new;
    logic [31:0] value;
    xfer_count = 0;
    for (int entry = 0; entry < XFER_MAX; entry++) begin
      which[entry] = entry % 2 == 0 ? 0 : 1 + (entry / 2) % 3;
      xfer_add(1'b1, 1'b0, address[which[entry]], SIZE_WORD, '0, 0, 0);
    end
    if (release_fabric)
      ahb_run(1'b1);
    else
      ahb_run(1'b0);
    reads = xfer_count;
    first_new = -1;
    for (int entry = 0; entry < reads; entry++) begin
      value = xfer_rdata[entry];
      if (xfer_error[entry]) begin
        fail($sformatf("read %0d of 0x%03h %s got ERROR", entry, address[which[entry]], what));
      end else if (value !== old_values[which[entry]] && value !== new_values[which[entry]]) begin
        fail($sformatf("read %0d of 0x%03h %s is 0x%08h, expected 0x%08h or 0x%08h", entry,
                       address[which[entry]], what, value, old_values[which[entry]], new_values[which[entry]]));
      end else if (old_values[which[entry]] !== new_values[which[entry]]) begin
        if (value === new_values[which[entry]] && first_new < 0)
          first_new = entry;
        else if (value === old_values[which[entry]] && first_new >= 0)
          fail($sformatf("read %0d of 0x%03h %s gives the earlier value after read %0d gave a later one",
                         entry, address[which[entry]], what, first_new));
      end
    end
    if (first_old && xfer_rdata[0] !== old_values[0])
      fail($sformatf("FAILED_FRAMES in the first cycle %s is 0x%08h, expected 0x%08h", what, xfer_rdata[0],
                     old_values[0]));
    $display("FAILED_FRAMES and the counters %s: first later value at read %0d of %0d", what, first_new, reads);
  endtask

  // ---------------------------------------------------------------------------
  // Traffic helpers
  // ---------------------------------------------------------------------------
  task automatic program_length(input int length);
    bus_write(12'h004, length);
    control_model = length;
    repeat (CROSSING_CYCLES) @(posedge clk);
  endtask

  task automatic wait_taken(input int entry, input int limit, input string what);
    int waited;
    waited = 0;
    while (send_read <= entry && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (send_read <= entry)
      fail($sformatf("channel beat %0d not taken after %0d cycles (%s)", entry, limit, what));
  endtask

  task automatic wait_sent(input int limit);
    wait_taken(send_write - 1, limit, "all beats");
  endtask

  task automatic wait_output(input int count, input int limit, input string what);
    int waited;
    waited = 0;
    while (expect_read < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (expect_read < count)
      fail($sformatf("%0d of %0d decoded beats after %0d cycles (%s)", expect_read, count, limit, what));
  endtask

  task automatic wait_all_output(input int limit);
    wait_output(expect_write, limit, "all frames");
  endtask

  // Queues a whole case. The frame length changes only after the previous
  // case's last frame has started, so that frame keeps its own length.
  task automatic play_case(input int slot);
    if (case_length[slot] != int'(control_model) || send_write == 0) begin
      if (last_frame_entry >= 0)
        wait_taken(last_frame_entry, 60 * STEP_CYCLES, "last frame start before a length change");
      program_length(case_length[slot]);
    end
    send_beats(slot, 0, case_llr_count[slot]);
    expect_beats(slot, 0, case_dec_count[slot]);
    count_case(slot);
  endtask

  // Keeps a reset edge away from the clock edges
  task automatic avoid_clk_edges();
    realtime phase;
    phase = $realtime - last_rise_time;
    if (phase < 0.02 || (phase > period_ns / 2.0 - 0.02 && phase < period_ns / 2.0 + 0.02) ||
        phase > period_ns - 0.02)
      #0.05;
  endtask

  // rst_n low for low_ns from now. Pending beats and expectations are
  // dropped before rst_n rises; the caller queues the next frames.
  task automatic decoder_reset(input real low_ns);
    avoid_clk_edges();
    rst_n = 1'b0;
    reset_junk = 1'b1;
    decoder_resets++;
    #(low_ns);
    send_flush_to = send_write;
    send_flush_request++;
    expect_flush_to = expect_write;
    expect_flush_request++;
    last_frame_entry = -1;
    rst_n = 1'b1;
    reset_junk = 1'b0;
    snapshots_from = cycle + CROSSING_CYCLES;
    clear_counters();
  endtask

  // rst_n falls at a random fraction of the period and rises in the high
  // phase, so a beat queued by the caller is offered in the first cycle
  task automatic decoder_reset_random(input int cycles);
    real fall;
    real rise;
    @(posedge clk);
    fall = 0.05 + 0.9 * pick(1000) / 1000.0;
    rise = 0.05 + 0.4 * pick(1000) / 1000.0;
    #(fall * period_ns);
    decoder_reset((cycles + rise - fall) * period_ns);
  endtask

  // hresetn low from now over the given rising edges of hclk. The transfer
  // list then runs from the first cycle after the reset.
  task automatic fabric_reset(input int cycles);
    control_model = CONTROL_RESET;
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    ahb_run(1'b1);
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Start-up
  // ---------------------------------------------------------------------------
  // Both resets are low from time zero. The first two reads start in the
  // first cycle after hresetn rises.
  task automatic start_up();
    settle(12);
    // The decoder reset is released beside the first bus transfers. The
    // branches meet on a flag, since Verilator's fork-join breaks under
    // split C functions.
    release_done = 1'b0;
    fork
      begin
        #((0.05 + 0.9 * pick(1000) / 1000.0) * period_ns);
        rst_n = 1'b1;
        release_done = 1'b1;
      end
    join_none
    xfer_count = 0;
    xfer_add(1'b1, 1'b0, 12'h004, SIZE_WORD, '0, 0, 0);
    xfer_add(1'b1, 1'b0, 12'h000, SIZE_WORD, '0, 0, 0);
    ahb_run(1'b1);
    if (xfer_error[0] || xfer_rdata[0] !== CONTROL_RESET)
      fail($sformatf("CONTROL read in the first cycle after reset is 0x%08h", xfer_rdata[0]));
    if (xfer_error[1] || xfer_rdata[1] !== ID_VALUE)
      fail($sformatf("ID is 0x%08h", xfer_rdata[1]));
    wait (release_done);
    settle(8);
  endtask

  // Both resets from the end of one test, with the stimulus settings back at
  // their initial values, then the start-up as from time zero
  task automatic restart();
    llr_gap_percent = 0;
    llr_pause_permille = 0;
    llr_pause_max = 1;
    llr_pause = 0;
    dec_stall_percent = 0;
    dec_spell_max = 1;
    dec_long_permille = 0;
    dec_long_max = 1;
    dec_spell = 0;
    dec_hold_low = 1'b0;
    ahb_other_percent = 0;
    test_mode = 1'b0;

    avoid_clk_edges();
    rst_n = 1'b0;
    hresetn = 1'b0;
    decoder_resets++;
    control_model = CONTROL_RESET;
    send_flush_to = send_write;
    send_flush_request++;
    expect_flush_to = expect_write;
    expect_flush_request++;
    last_frame_entry = -1;
    clear_counters();
    start_up();
    snapshots_from = cycle + CROSSING_CYCLES;
  endtask

  // ---------------------------------------------------------------------------
  // Test: workload at full rate, throughput
  // ---------------------------------------------------------------------------
  // The first beats of positions 2 and 10 of the first frame are eight window
  // steps apart once the window has filled.
  task automatic test_workload();
    int    slot;
    int    first;
    int    last;
    longint span;
    int    figure;
    load_case("workload", slot);
    play_case(slot);
    watch_counters(40 * STEP_CYCLES, 60 * STEP_CYCLES);

    first = case_dec_start[slot][0] + 2 * DEC_BEATS;
    last = case_dec_start[slot][0] + 10 * DEC_BEATS;
    if (case_length[slot] < 11 || expect_read <= last) begin
      fail("no steady-state positions to measure");
    end else begin
      span = beat_cycle[last] - beat_cycle[first];
      figure = int'((8 * 1024 * 1000 + span / 2) / span);
      $display("FIGURE coded_bits_per_kcycle %0d", figure);
      if (span > 8 * STEP_CYCLES)
        fail($sformatf("8 window steps took %0d cycles, not %0d", span, 8 * STEP_CYCLES));
    end
    check_drained();
  endtask

  // ---------------------------------------------------------------------------
  // Test: random back-pressure on both streams
  // ---------------------------------------------------------------------------
  task automatic test_stalls();
    int slot;
    llr_gap_percent = 30;
    llr_pause_permille = 3;
    llr_pause_max = 300;
    dec_stall_percent = 25;
    dec_spell_max = 40;
    dec_long_permille = 1;
    dec_long_max = 1500;
    case (seed % 3)
      1: begin
        load_case("noisy", slot);
        play_case(slot);
        load_case("basic", slot);
        play_case(slot);
        load_case("single", slot);
        play_case(slot);
        load_case("dense", slot);
        play_case(slot);
      end
      2: begin
        load_case("hunt", slot);
        play_case(slot);
        load_case("truncate", slot);
        play_case(slot);
        load_case("noisy", slot);
        play_case(slot);
        load_case("threshold", slot);
        play_case(slot);
      end
      default: begin
        load_case("workload", slot);
        play_case(slot);
        load_case("dense", slot);
        play_case(slot);
      end
    endcase
    watch_counters(100 * STEP_CYCLES, 100 * STEP_CYCLES);
    check_drained();
  endtask

  // ---------------------------------------------------------------------------
  // Test: drain without further input
  // ---------------------------------------------------------------------------
  task automatic test_drain();
    int single;
    int basic;
    int threshold;
    int frame_one;
    int base;

    // one frame, then silence
    load_case("single", single);
    play_case(single);
    wait_sent(8 * STEP_CYCLES);
    wait_all_output(16 * STEP_CYCLES);
    check_drained();

    // one beat of the next frame waits in the intake while the first drains
    load_case("basic", basic);
    program_length(case_length[basic]);
    frame_one = case_llr_start[basic][1];
    base = expect_write;
    send_beats(basic, 0, frame_one + 1);
    expect_beats(basic, 0, case_dec_count[basic]);
    count_case(basic);
    wait_output(base + case_dec_start[basic][1], 24 * STEP_CYCLES, "first frame drained");
    settle(4 * STEP_CYCLES);
    if (expect_read != base + case_dec_start[basic][1])
      fail("output beyond the first frame before the second frame was sent");
    wait_status(32'h3, 32'h1, 50, "busy with the intake mid-frame");
    send_beats(basic, frame_one + 1, case_llr_count[basic] - frame_one - 1);
    wait_sent(40 * STEP_CYCLES);
    wait_all_output(40 * STEP_CYCLES);
    check_drained();

    // frames near the threshold, each drained before the next is sent
    load_case("threshold", threshold);
    program_length(case_length[threshold]);
    for (int frame = 0; frame < case_llr_starts[threshold]; frame++) begin
      base = expect_write;
      send_beats(threshold, case_llr_start[threshold][frame], llr_frame_size(threshold, frame));
      expect_beats(threshold, case_dec_start[threshold][frame], dec_frame_size(threshold, frame));
      wait_output(base + dec_frame_size(threshold, frame), 40 * STEP_CYCLES, "threshold frame drained");
    end
    count_case(threshold);
    check_drained();
  endtask

  // ---------------------------------------------------------------------------
  // Test: AHB-Lite registers
  // ---------------------------------------------------------------------------
  task automatic expect_error(input logic write, input logic [11:0] address, input logic [2:0] size);
    int index;
    xfer_count = 0;
    xfer_tile(write, address, size, xorshift(main_random), index);
    ahb_run(1'b0);
    if (!xfer_error[index])
      fail($sformatf("%s of 0x%03h size %0d not answered with ERROR", write ? "write" : "read", address, size));
  endtask

  task automatic expect_control(input logic [31:0] expected, input string when);
    logic [31:0] value;
    bus_read(12'h004, value);
    if (value !== expected)
      fail($sformatf("CONTROL is 0x%08h %s, expected 0x%08h", value, when, expected));
  endtask

  task automatic test_ahb();
    int          basic;
    int          single;
    int          margin;
    int          index;
    logic [31:0] previous [REG_COUNT];
    logic [31:0] value;
    logic [31:0] cleared [4];
    logic [31:0] counted [4];
    logic [11:0] outside [12] = '{12'h024, 12'h028, 12'h030, 12'h03C, 12'h040, 12'h060, 12'h080, 12'h0A0,
                                  12'h100, 12'h220, 12'h400, 12'h820};
    ahb_other_percent = 50;

    // idle registers
    settle(CROSSING_CYCLES);
    read_registers();
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CONTROL, CONTROL_RESET, "CONTROL");
    if (register_value[REG_STATUS][1:0] !== 2'b10)
      fail($sformatf("STATUS 0x%08h after reset, expected hunting and not busy", register_value[REG_STATUS]));
    for (int register = REG_FRAME_COUNT; register < REG_COUNT; register++)
      expect_register(register, '0, $sformatf("counter at 0x%03h after reset", 4 * register));

    // errors change nothing
    for (int size = 0; size < 8; size++)
      if (size != SIZE_WORD) begin
        expect_error(1'b1, 12'h004, 3'(size));
        expect_error(1'b0, 12'h000, 3'(size));
      end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1'b1, 12'(12'h004 + offset), SIZE_WORD);
      expect_error(1'b0, 12'(12'h008 + offset), SIZE_WORD);
    end
    // Release 1.1: 0x020 is FAILED_FRAMES and 0x024 is the first address
    // outside the table. The listed addresses set each of bits 2 to 11.
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1'b1, 12'(12'h020 + offset), SIZE_WORD);
      expect_error(1'b0, 12'(12'h020 + offset), SIZE_WORD);
    end
    expect_error(1'b1, 12'h020, SIZE_BYTE);
    expect_error(1'b0, 12'h020, 3'd3);
    foreach (outside[entry]) begin
      expect_error(1'b1, outside[entry], SIZE_WORD);
      expect_error(1'b0, outside[entry], SIZE_WORD);
    end
    bus_write(12'h020, 32'hFFFF_FFFF);
    bus_read(12'h020, value);
    if (value !== '0)
      fail($sformatf("FAILED_FRAMES reads 0x%08h after reset and a write", value));
    expect_error(1'b1, 12'h804, SIZE_WORD);
    expect_error(1'b0, 12'hFFC, SIZE_WORD);
    expect_control(CONTROL_RESET, "after writes answered with ERROR");

    // an ERROR with the next transfer waiting in its address phase
    xfer_count = 0;
    xfer_add(1'b1, 1'b1, 12'h006, SIZE_WORD, 32'h0000_0055, 0, 0);
    xfer_add(1'b1, 1'b0, 12'h004, SIZE_WORD, '0, 0, 0);
    xfer_add(1'b1, 1'b1, 12'h004, SIZE_BYTE, 32'h0000_0066, 0, 0);
    xfer_add(1'b1, 1'b0, 12'h000, SIZE_WORD, '0, 0, 0);
    ahb_run(1'b0);
    if (!xfer_error[0] || xfer_error[1] || !xfer_error[2] || xfer_error[3])
      fail("wrong responses in a pipelined run of ERROR and OKAY transfers");
    if (xfer_rdata[1] !== CONTROL_RESET || xfer_rdata[3] !== ID_VALUE)
      fail("wrong read data next to ERROR responses");

    // read-only registers ignore writes
    read_registers();
    foreach (previous[register])
      previous[register] = register_value[register];
    xfer_count = 0;
    for (int register = 0; register < REG_COUNT; register++)
      if (register != REG_CONTROL)
        xfer_tile(1'b1, 12'(4 * register), SIZE_WORD, xorshift(main_random) | 32'h0000_0101, index);
    ahb_run(1'b0);
    for (int entry = 0; entry < xfer_count; entry++)
      if (xfer_ours[entry] && xfer_error[entry])
        fail($sformatf("write to read-only 0x%03h got ERROR", xfer_addr[entry]));
    read_registers();
    foreach (previous[register])
      expect_register(register, previous[register], $sformatf("register 0x%03h after a write", 4 * register));

    // write then read back to back
    xfer_count = 0;
    xfer_add(1'b1, 1'b1, 12'h004, SIZE_WORD, 32'h0000_00A5, 0, 0);
    xfer_add(1'b1, 1'b0, 12'h004, SIZE_WORD, '0, 0, 0);
    xfer_add(1'b1, 1'b1, 12'h004, SIZE_WORD, 32'h0000_0003, 0, 0);
    xfer_add(1'b1, 1'b0, 12'h004, SIZE_WORD, '0, 0, 0);
    ahb_run(1'b0);
    if (xfer_rdata[1] !== 32'h0000_00A5 || xfer_rdata[3] !== 32'h0000_0003)
      fail($sformatf("CONTROL read back 0x%08h and 0x%08h", xfer_rdata[1], xfer_rdata[3]));
    control_model = 3;

    // traffic, with STATUS seen while a frame loads
    load_case("basic", basic);
    load_case("single", single);
    play_case(basic);
    wait_taken(case_llr_start[basic][1] + 10, 20 * STEP_CYCLES, "second frame started");
    wait_status(32'h0000_FF03, 32'h0000_0301, 50, "busy, not hunting, length 3");

    // CONTROL written while the window runs: the length in use stays 3 until
    // the next frame starts
    wait_taken(last_frame_entry, 20 * STEP_CYCLES, "last frame started");
    bus_write(12'h004, 32'h0000_0002);
    control_model = 2;
    settle(CROSSING_CYCLES);
    read_registers();
    if (register_value[REG_STATUS][15:8] !== 8'd3)
      fail($sformatf("STATUS 0x%08h while the last length-3 frame loads", register_value[REG_STATUS]));
    play_case(single);
    wait_taken(last_frame_entry + 4, 20 * STEP_CYCLES, "single frame started");
    wait_status(32'h0000_FF00, 32'h0000_0200, 50, "length 2 in use");
    wait_sent(40 * STEP_CYCLES);
    wait_all_output(40 * STEP_CYCLES);
    check_drained();

    // Writes to FAILED_FRAMES, of all zeros and all ones, each followed by a
    // read, and ERROR responses beside them change nothing
    xfer_count = 0;
    xfer_add(1'b1, 1'b1, 12'h020, SIZE_WORD, 32'h0000_0000, 0, 0);
    xfer_add(1'b1, 1'b0, 12'h020, SIZE_WORD, '0, 0, 0);
    xfer_add(1'b1, 1'b1, 12'h020, SIZE_WORD, 32'hFFFF_FFFF, 0, 0);
    xfer_add(1'b1, 1'b0, 12'h020, SIZE_WORD, '0, 0, 0);
    xfer_add(1'b1, 1'b1, 12'h024, SIZE_WORD, 32'h0000_0000, 0, 0);
    xfer_add(1'b1, 1'b0, 12'h020, SIZE_WORD, '0, 0, 0);
    xfer_add(1'b1, 1'b1, 12'h020, SIZE_BYTE, 32'h0000_0000, 0, 0);
    xfer_add(1'b1, 1'b0, 12'h024, SIZE_WORD, '0, 0, 0);
    xfer_add(1'b1, 1'b0, 12'h020, SIZE_WORD, '0, 0, 0);
    xfer_add(1'b1, 1'b0, 12'h00C, SIZE_WORD, '0, 0, 0);
    ahb_run(1'b0);
    for (int entry = 0; entry < xfer_count; entry++) begin
      if (xfer_error[entry] !== (entry == 4 || entry == 6 || entry == 7))
        fail($sformatf("transfer %0d to 0x%03h next to FAILED_FRAMES writes: wrong response", entry,
                       xfer_addr[entry]));
      else if (!xfer_write[entry] && !xfer_error[entry] && xfer_addr[entry] == 12'h020 &&
               xfer_rdata[entry] !== expect_failed)
        fail($sformatf("FAILED_FRAMES reads 0x%08h after a write, expected 0x%08h", xfer_rdata[entry],
                       expect_failed));
    end
    if (xfer_rdata[9] !== expect_frames)
      fail($sformatf("FRAME_COUNT reads 0x%08h after writes to FAILED_FRAMES", xfer_rdata[9]));

    // hresetn alone, with FAILED_FRAMES read in the first cycle after it: the
    // cleared copy until the next snapshot, then the counts, which the fabric
    // reset leaves as they are
    control_model = CONTROL_RESET;
    hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    cleared = '{32'h0, 32'h0, 32'h0, 32'h0};
    counted = '{expect_failed, expect_frames, expect_syndrome_last, expect_syndrome_total};
    check_reset_reads(1'b1, 1'b1, cleared, counted, "after hresetn alone");
    check_drained();

    // a write and a read in the first cycle after a fabric reset
    xfer_count = 0;
    xfer_add(1'b1, 1'b1, 12'h004, SIZE_WORD, 32'h0000_0005, 0, 0);
    xfer_add(1'b1, 1'b0, 12'h004, SIZE_WORD, '0, 0, 0);
    fabric_reset(2);
    if (xfer_error[0] || xfer_error[1] || xfer_rdata[1] !== 32'h0000_0005)
      fail($sformatf("CONTROL write and read after the fabric reset gave 0x%08h", xfer_rdata[1]));
    control_model = 5;
    settle(CROSSING_CYCLES);
    check_drained();

    // frames near the threshold
    load_case("margin", margin);
    play_case(margin);
    wait_sent(40 * STEP_CYCLES);
    wait_all_output(40 * STEP_CYCLES);
    check_drained();
  endtask

  // ---------------------------------------------------------------------------
  // Test: truncated frame, hunting and erased bits
  // ---------------------------------------------------------------------------
  task automatic test_truncate();
    int slot;
    int hunt;
    load_case("truncate", slot);
    play_case(slot);
    load_case("hunt", hunt);
    play_case(hunt);
    load_case("dense", slot);
    play_case(slot);
    load_case("erasure", slot);
    play_case(slot);
    watch_counters(60 * STEP_CYCLES, 60 * STEP_CYCLES);
    check_drained();

    // Short failing frames back to back, junk beats between them, while the
    // counters are read: frames complete at many phases of the snapshot
    // handshake, each to be seen in all four counters at once.
    for (int repeat_ = 0; repeat_ < HUNT_REPEATS; repeat_++)
      play_case(hunt);
    watch_counters(60 * STEP_CYCLES, 60 * STEP_CYCLES);
    check_drained();
  endtask

  // ---------------------------------------------------------------------------
  // Test: decoder reset in mid-traffic
  // ---------------------------------------------------------------------------
  // The frames after each reset find the memories written by earlier frames.
  task automatic test_decoder_reset();
    int basic;
    int dense;
    int single;
    int entry;
    int last;
    logic [31:0] counts_before [4];
    logic [31:0] cleared [4];
    dec_stall_percent = 10;
    dec_spell_max = 20;
    load_case("basic", basic);
    program_length(case_length[basic]);

    // reset while a frame loads and earlier frames decode
    send_beats(basic, 0, case_llr_count[basic]);
    expect_beats(basic, 0, case_dec_count[basic]);
    entry = case_llr_start[basic][1] + 1 + pick(llr_frame_size(basic, 1) - 2);
    wait_taken(entry, 20 * STEP_CYCLES, "mid-frame point");
    decoder_reset_random(8 + pick(12));
    send_beats(basic, case_llr_start[basic][1], case_llr_count[basic] - case_llr_start[basic][1]);
    expect_beats(basic, case_dec_start[basic][1], case_dec_count[basic] - case_dec_start[basic][1]);
    wait_taken(send_write - 1 - pick(200), 30 * STEP_CYCLES, "frames after the first reset");
    settle(pick(STEP_CYCLES));

    // reset while a decoded beat is held by dec_ready
    wait_output(expect_write - DEC_BEATS - pick(DEC_BEATS), 30 * STEP_CYCLES, "output before the hold");
    dec_hold_low = 1'b1;
    for (int waited = 0; waited < 8 * STEP_CYCLES && !dec_valid; waited++)
      @(posedge clk);
    if (!dec_valid)
      fail("no decoded beat offered while dec_ready is held low");
    settle(pick(STEP_CYCLES));
    decoder_reset_random(8 + pick(4));
    dec_hold_low = 1'b0;
    settle(CROSSING_CYCLES);
    check_counters(0, 0, '0, '0, 0, '0);
    wait_status(32'h3, 32'h2, 20, "hunting after the decoder reset");

    // the whole case again, then the counters from the last reset on
    send_beats(basic, 0, case_llr_count[basic]);
    expect_beats(basic, 0, case_dec_count[basic]);
    count_case(basic);
    load_case("dense", dense);
    play_case(dense);
    watch_counters(60 * STEP_CYCLES, 60 * STEP_CYCLES);
    check_drained();

    // A frame offered from the first cycle after the reset, with CONTROL
    // away from its reset value. It must wait for the programmed length,
    // and being the last frame it is never cut short by a later llr_first.
    last = case_llr_starts[dense] - 1;

    // The counters are read from the first cycle after rst_n rises: the
    // copies may hold the counts from before the reset until the next
    // snapshot has crossed, and then show the cleared counters.
    counts_before = '{expect_failed, expect_frames, expect_syndrome_last, expect_syndrome_total};
    decoder_reset_random(9 + pick(8));
    send_beats(dense, case_llr_start[dense][last], llr_frame_size(dense, last));
    expect_beats(dense, case_dec_start[dense][last], dec_frame_size(dense, last));
    cleared = '{32'h0, 32'h0, 32'h0, 32'h0};
    check_reset_reads(1'b0, 1'b0, counts_before, cleared, "after rst_n alone");
    expect_frames = 1;
    expect_positions = case_length[dense];
    expect_syndrome_last = case_syndrome_last[dense];
    expect_syndrome_total = case_syndrome_last[dense];
    count_frame(dense, last);
    expect_failed = failed_after[1];
    wait_sent(20 * STEP_CYCLES);
    wait_all_output(20 * STEP_CYCLES);
    check_drained();

    // A decoded beat is held when rst_n falls with test_mode high, which
    // bypasses the reset synchronizer, so dec_valid must drop by the second
    // edge. test_mode falls again while rst_n is still low, because it also
    // opens every clock gate, with which the decoder does not decode.
    load_case("single", single);
    program_length(case_length[single]);
    send_beats(single, 0, case_llr_count[single]);
    expect_beats(single, 0, case_dec_count[single]);
    wait_output(expect_write - DEC_BEATS + 1 + pick(DEC_BEATS - 2), 20 * STEP_CYCLES, "output before the hold");
    dec_hold_low = 1'b1;
    for (int waited = 0; waited < 8 * STEP_CYCLES && !dec_valid; waited++)
      @(posedge clk);
    if (!dec_valid)
      fail("no decoded beat held before the reset in test mode");
    settle(pick(8));
    @(posedge clk);
    #(0.3 * period_ns);
    fork
      begin
        repeat (4) @(posedge clk);
        #(0.3 * period_ns);
        test_mode = 1'b0;
      end
    join_none
    test_mode = 1'b1;
    decoder_reset((8 + pick(4)) * period_ns);
    dec_hold_low = 1'b0;
    settle(CROSSING_CYCLES);
    check_counters(0, 0, '0, '0, 0, '0);
  endtask

  // ---------------------------------------------------------------------------
  // Test: fabric reset during decoding
  // ---------------------------------------------------------------------------
  task automatic test_fabric_reset();
    int basic;
    int single;
    int uneven;
    dec_stall_percent = 10;
    dec_spell_max = 20;
    llr_gap_percent = 10;
    load_case("basic", basic);
    load_case("single", single);
    play_case(basic);

    // reset in the middle of the second frame, CONTROL restored at once
    wait_taken(case_llr_start[basic][1] + 20 + pick(200), 20 * STEP_CYCLES, "second frame loading");
    xfer_count = 0;
    xfer_add(1'b1, 1'b0, 12'h004, SIZE_WORD, '0, 0, 0);
    xfer_add(1'b1, 1'b1, 12'h004, SIZE_WORD, 32'h0000_0003, 0, 0);
    xfer_add(1'b1, 1'b0, 12'h004, SIZE_WORD, '0, 0, 0);
    #(pick(2000) / 1000.0);
    fabric_reset(2 + pick(3));
    if (xfer_rdata[0] !== CONTROL_RESET)
      fail($sformatf("CONTROL is 0x%08h after the fabric reset", xfer_rdata[0]));
    if (xfer_rdata[2] !== 32'h0000_0003)
      fail($sformatf("CONTROL reads 0x%08h after writing 3", xfer_rdata[2]));
    control_model = 3;
    wait_status(32'h0000_FF03, 32'h0000_0301, 50, "status copies back after the fabric reset");

    // Reset in the last frame, CONTROL left at its reset value. STATUS is
    // read in the first four cycles. The link reset of the status handshake
    // ends two hclk edges after hresetn, once the decoder-running flag has
    // crossed, and the request then crosses two more stages, so no snapshot
    // can reach the copy before the edge that ends the fourth read. All four
    // must show the cleared copy.
    wait_taken(last_frame_entry + 20 + pick(200), 20 * STEP_CYCLES, "last frame loading");
    xfer_count = 0;
    for (int read = 0; read < 4; read++)
      xfer_add(1'b1, 1'b0, 12'h008, SIZE_WORD, '0, 0, 0);
    xfer_add(1'b1, 1'b0, 12'h004, SIZE_WORD, '0, 0, 0);
    // then FAILED_FRAMES between FRAME_COUNT reads, judged by ahb_run: the
    // cleared copy or the model's count for the frames completed
    for (int read = 0; read < 3; read++) begin
      xfer_add(1'b1, 1'b0, 12'h00C, SIZE_WORD, '0, 0, 0);
      xfer_add(1'b1, 1'b0, 12'h020, SIZE_WORD, '0, 0, 0);
    end
    xfer_add(1'b1, 1'b0, 12'h00C, SIZE_WORD, '0, 0, 0);
    #(pick(2000) / 1000.0);
    fabric_reset(2);
    for (int read = 0; read < 4; read++)
      if (xfer_rdata[read] !== '0)
        fail($sformatf("STATUS read %0d after the fabric reset is 0x%08h, expected the cleared copy", read,
                       xfer_rdata[read]));
    if (xfer_rdata[4] !== CONTROL_RESET)
      fail($sformatf("CONTROL is 0x%08h after the fabric reset", xfer_rdata[4]));
    wait_status(32'h0000_FF03, 32'h0000_0301, 50, "length 3 kept until the next frame");
    wait_sent(40 * STEP_CYCLES);
    wait_all_output(40 * STEP_CYCLES);
    check_drained();

    // the reset value is taken at the next frame start
    send_beats(single, 0, 1);
    wait_status(32'h0000_FF03, 32'h0000_0801, 50, "reset length in use after a frame start");

    // The next llr_first drops that beat without a position, so the uneven
    // frames start in engine 0 as the basic frames did.
    load_case("uneven", uneven);
    play_case(uneven);
    wait_sent(40 * STEP_CYCLES);
    wait_all_output(40 * STEP_CYCLES);
    check_drained();
  endtask

  // ---------------------------------------------------------------------------
  // Test: minimum-length resets swept over the handshakes
  // ---------------------------------------------------------------------------
  // Each step leaves a frame open in the intake with a known length, starts a
  // CONTROL write, and asserts rst_n, hresetn or both at a swept offset after
  // it. The status and configuration crossings must then recover.
  localparam int  SWEEP_STEPS   = 24;
  localparam real SWEEP_STEP_NS = 0.333;

  task automatic sweep_status(input logic decoder, input logic hunting, input int length, input int discard);
    logic [31:0] expected_status;
    logic [31:0] mask;
    logic        match;
    mask = decoder ? 32'h0000_0003 : 32'h0000_FF03;
    expected_status = {16'h0, length == 0 ? 8'd1 : 8'(length), 6'h0, hunting, !hunting} & mask;
    for (int poll = 0; poll < 40; poll++) begin
      read_registers();
      match = (register_value[REG_STATUS] & mask) == expected_status &&
              register_value[REG_FRAME_COUNT] == 0 && register_value[REG_POSITION_COUNT] == 0 &&
              register_value[REG_SYNDROME_LAST] == 0 && register_value[REG_SYNDROME_TOTAL] == 0 &&
              register_value[REG_DISCARD_COUNT] == discard && register_value[REG_ID] == ID_VALUE &&
              register_value[REG_CONTROL] == control_model && register_value[REG_FAILED_FRAMES] == 0;
      if (match)
        return;
      repeat (4) @(posedge hclk);
    end
    fail($sformatf("after a reset: STATUS 0x%08h CONTROL 0x%08h counters %0d %0d %0d %0d %0d %0d, expected STATUS 0x%08h CONTROL 0x%08h discard %0d",
                   register_value[REG_STATUS], register_value[REG_CONTROL], register_value[REG_FRAME_COUNT],
                   register_value[REG_POSITION_COUNT], register_value[REG_SYNDROME_LAST],
                   register_value[REG_SYNDROME_TOTAL], register_value[REG_DISCARD_COUNT],
                   register_value[REG_FAILED_FRAMES], expected_status, control_model, discard));
  endtask

  task automatic test_reset_sweep();
    int   single;
    int   kind;
    int   length;
    int   discard;
    int   junk;
    logic [31:0] control;
    logic hunting;
    real  offset;
    llr_gap_percent = 20;
    dec_stall_percent = 20;
    dec_spell_max = 16;
    ahb_other_percent = 30;
    load_case("single", single);
    hunting = 1'b1;
    discard = 0;

    for (int step = 0; step < SWEEP_STEPS; step++) begin
      kind = step % 3;
      offset = (step + (seed % 2 == 0 ? 0.5 : 0.0)) * SWEEP_STEP_NS;

      // random start state: discarded beats, then an open frame
      if (hunting) begin
        junk = 1 + pick(4);
        send_junk(junk);
        discard += junk;
      end
      if (kind != 1 && pick(3) == 0) begin
        length = 2;
        program_length(length);
        send_beats(single, 0, case_llr_count[single]);
        expect_beats(single, 0, case_dec_count[single]);
      end else begin
        length = step == 1 ? 0 : 1 + pick(255);
        program_length(length);
      end
      send_beats(single, 0, 1 + pick(LLR_BEATS - 2));
      wait_sent(20 * STEP_CYCLES);
      hunting = 1'b0;
      sweep_status(1'b0, hunting, length, discard);

      // a CONTROL write starts the configuration crossing, then the reset
      control = 32'(1 + pick(255));
      bus_write(12'h004, control);
      control_model = control;
      #(offset);
      release_done = 1'b1;
      if (kind != 1) begin
        release_done = 1'b0;
        fork
          begin
            decoder_reset(8 * period_ns);
            send_junk(1);
            release_done = 1'b1;
          end
        join_none
      end
      if (kind != 0) begin
        xfer_count = 0;
        xfer_add(1'b1, 1'b0, 12'h004, SIZE_WORD, '0, 0, 0);
        xfer_add(1'b1, 1'b0, 12'h020, SIZE_WORD, '0, 0, 0);
        fabric_reset(2);
        if (xfer_rdata[0] !== CONTROL_RESET)
          fail($sformatf("CONTROL read in the first cycle after hresetn is 0x%08h", xfer_rdata[0]));
        if (xfer_error[1] || xfer_rdata[1] !== '0)
          fail($sformatf("FAILED_FRAMES read in the second cycle after hresetn is 0x%08h", xfer_rdata[1]));
      end
      wait (release_done);
      if (kind != 1) begin
        hunting = 1'b1;
        discard = 1;
      end
      settle(16);
      sweep_status(kind != 1, hunting, length, discard);
    end

    // a whole frame decoded after the sweep
    @(posedge clk);
    #(0.3 * period_ns);
    decoder_reset(10 * period_ns);
    ahb_other_percent = 0;
    program_length(case_length[single]);
    play_case(single);
    wait_sent(20 * STEP_CYCLES);
    wait_all_output(30 * STEP_CYCLES);
    check_drained();
  endtask

  // ---------------------------------------------------------------------------
  // Test: decoder reset entry in steady traffic
  // ---------------------------------------------------------------------------
  // rst_n falls so that the chosen output, seen rising at a steady interval
  // within limit cycles, would rise again at edge 3, or at edge 2 with aligned
  // low. Without such a pattern it falls in the next cycle.
  task automatic entry_reset(input logic decoded, input logic aligned, input int limit, input real phase,
                             input string what);
    longint last_rise;
    int     period;
    int     wait_edges;
    int     low_cycles;
    logic   level;
    logic   previous;
    last_rise = -1;
    period = 0;
    previous = 1'b1;
    for (int waited = 0; waited < limit && period == 0; waited++) begin
      @(posedge clk);
      #0.1;
      level = decoded ? dec_valid : llr_ready;
      if (level && !previous) begin
        if (last_rise >= 0)
          period = int'(cycle - last_rise);
        last_rise = cycle;
      end
      previous = level;
    end
    wait_edges = 1;
    if (period > 0) begin
      wait_edges = period - (aligned ? 3 : 2);
      while (wait_edges < 1)
        wait_edges += period;
    end
    repeat (wait_edges)
      @(posedge clk);
    #(phase * period_ns);

    entry_edges = 0;
    entry_llr_edge = 0;
    entry_dec_edge = 0;
    entry_watch = 1'b1;
    low_cycles = 8 + pick(13);
    decoder_reset(low_cycles * period_ns);
    entry_watch = 1'b0;
    if (period > 0)
      $display("rst_n low for %0d cycles from %0.2f of the period, %s, %s due to rise at edge %0d: last channel beat at edge %0d, last decoded beat at edge %0d",
               low_cycles, phase, what, decoded ? "dec_valid" : "llr_ready", aligned ? 3 : 2, entry_llr_edge,
               entry_dec_edge);
    else
      $display("rst_n low for %0d cycles from %0.2f of the period, %s: last channel beat at edge %0d, last decoded beat at edge %0d",
               low_cycles, phase, what, entry_llr_edge, entry_dec_edge);
  endtask

  task automatic test_reset_entry();
    real  phases [7] = '{0.05, 0.3, 0.55, 0.95, 0.3, 0.95, 0.3};
    logic decoded [7] = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0};
    int   single;
    int   base;
    load_case("single", single);

    // frames of one position, a decoded beat held by dec_ready
    for (int index = 0; index < 2; index++) begin
      program_length(1);
      dec_hold_low = 1'b1;
      repeat (6)
        send_beats(single, 0, case_llr_count[single]);
      for (int waited = 0; waited < 16 * STEP_CYCLES && !dec_valid; waited++)
        @(posedge clk);
      if (!dec_valid)
        fail("no decoded beat offered while dec_ready is held low");
      settle(pick(8));
      entry_reset(1'b1, 1'b1, 0, index == 0 ? 0.3 : 0.95, "decoded beat held");
      dec_hold_low = 1'b0;

      program_length(case_length[single]);
      send_beats(single, 0, case_llr_count[single]);
      expect_beats(single, 0, case_dec_count[single]);
      wait_sent(8 * STEP_CYCLES);
      wait_all_output(16 * STEP_CYCLES);
    end

    // Frames of two positions back to back, reset during the second frame's
    // output once the first has been decoded. The last reset lets a channel
    // beat be taken at edge 3.
    foreach (phases[index]) begin
      base = expect_write;
      repeat (4) begin
        send_beats(single, 0, case_llr_count[single]);
        expect_beats(single, 0, case_dec_count[single]);
      end
      wait_output(base + case_dec_count[single] + 4 + pick(8), 16 * STEP_CYCLES, "second frame output");
      entry_reset(decoded[index], index < $size(phases) - 1, 2 * STEP_CYCLES, phases[index],
                  "frames of two positions");
    end

    play_case(single);
    wait_sent(8 * STEP_CYCLES);
    wait_all_output(16 * STEP_CYCLES);
    check_drained();
  endtask

  // ---------------------------------------------------------------------------
  // Test: fabric reset in steady traffic
  // ---------------------------------------------------------------------------
  // No case holds a frame of 40 positions. The frame is built from the first
  // workload frame followed by its later positions over again. A position's
  // decisions depend on the frame's positions up to three after it, so the
  // first length - 3 positions must match the model's frame and the rest are
  // checked for their beat count and spacing.
  localparam int TRAFFIC_POSITIONS = 40;
  localparam int LONG_PULSE        = 500;

  // hresetn falls and rises at falling edges of hclk, so it is low for
  // exactly the given number of hclk cycles
  task automatic fabric_pulse(input int cycles, input string what);
    xfer_count = 0;
    xfer_add(1'b1, 1'b0, 12'h004, SIZE_WORD, '0, 0, 0);
    fabric_cycles = 0;
    fabric_beats = 0;
    fabric_wait = 0;
    fabric_wait_max = 0;
    fabric_watch = 1'b1;
    @(negedge hclk);
    fabric_reset(cycles);
    fabric_watch = 1'b0;
    if (xfer_error[0] || xfer_rdata[0] !== CONTROL_RESET)
      fail($sformatf("CONTROL is 0x%08h after the fabric reset %s", xfer_rdata[0], what));
    $display("hresetn low for %0d hclk cycles %s: %0d channel beats in %0d clk cycles, longest wait %0d cycles",
             cycles, what, fabric_beats, fabric_cycles, fabric_wait_max);
    if (fabric_beats == 0 || fabric_wait_max >= STEADY_CYCLES)
      fail($sformatf("%0d channel beats taken while hresetn was low %s, the longest wait %0d cycles", fabric_beats,
                     what, fabric_wait_max));
  endtask

  task automatic test_fabric_traffic();
    int     workload;
    int     length;
    int     reset_length;
    int     start;
    int     entry;
    int     base;
    int     second;
    longint spacing;
    longint spacing_min;
    longint spacing_max;
    load_case("workload", workload);
    length = case_length[workload];
    reset_length = int'(CONTROL_RESET);
    start = case_llr_start[workload][0];
    program_length(TRAFFIC_POSITIONS);

    // the long frame, then one of the reset length and its positions to discard
    entry = send_write;
    base = expect_write;
    send_beats(workload, start, length * LLR_BEATS);
    for (int position = length; position < TRAFFIC_POSITIONS; position++)
      send_beats(workload, start + (1 + (position - length) % (length - 1)) * LLR_BEATS, LLR_BEATS);
    expect_beats(workload, case_dec_start[workload][0], (length - 3) * DEC_BEATS);
    expect_unknown((TRAFFIC_POSITIONS - length + 3) * DEC_BEATS);
    second = send_write;
    send_beats(workload, start, length * LLR_BEATS);
    expect_beats(workload, case_dec_start[workload][0], (reset_length - 3) * DEC_BEATS);
    expect_unknown(3 * DEC_BEATS);

    // pulses while positions 10 and 20 load
    wait_taken(entry + 10 * LLR_BEATS + 16, 20 * STEP_CYCLES, "position 10 loading");
    fabric_pulse(2, "while position 10 loads");
    wait_taken(entry + 20 * LLR_BEATS + 16, 20 * STEP_CYCLES, "position 20 loading");
    fabric_pulse(LONG_PULSE, "while position 20 loads");

    // window steps of the long frame
    wait_output(base + TRAFFIC_POSITIONS * DEC_BEATS, 60 * STEP_CYCLES, "long frame");
    spacing_min = -1;
    spacing_max = -1;
    for (int position = 1; position < TRAFFIC_POSITIONS; position++) begin
      spacing = beat_cycle[base + position * DEC_BEATS] - beat_cycle[base + (position - 1) * DEC_BEATS];
      if (spacing_min < 0 || spacing < spacing_min)
        spacing_min = spacing;
      if (spacing > spacing_max)
        spacing_max = spacing;
      if (spacing != STEADY_CYCLES)
        fail($sformatf("position %0d decoded %0d cycles after position %0d, not %0d", position, spacing,
                       position - 1, STEADY_CYCLES));
    end
    $display("positions of the %0d-position frame decoded %0d to %0d cycles apart", TRAFFIC_POSITIONS,
             spacing_min, spacing_max);

    // the next frame takes the reset length without a CONTROL write
    wait_taken(second + 16, 4 * STEP_CYCLES, "next frame started");
    wait_status(32'h0000_FF00, 32'h0000_0800, 50, "reset length in use after the fabric reset");
    wait_sent(20 * STEP_CYCLES);
    wait_all_output(20 * STEP_CYCLES);
    wait_status(32'h1, 32'h0, 200, "busy to clear");
    for (int poll = 0; poll < 20; poll++) begin
      read_registers();
      if (register_value[REG_FRAME_COUNT] == 2 &&
          register_value[REG_POSITION_COUNT] == TRAFFIC_POSITIONS + reset_length &&
          register_value[REG_DISCARD_COUNT] == (length - reset_length) * LLR_BEATS)
        break;
      repeat (8) @(posedge hclk);
    end
    expect_register(REG_CONTROL, CONTROL_RESET, "CONTROL");
    expect_register(REG_FRAME_COUNT, 2, "FRAME_COUNT");
    expect_register(REG_POSITION_COUNT, TRAFFIC_POSITIONS + reset_length, "POSITION_COUNT");
    expect_register(REG_DISCARD_COUNT, (length - reset_length) * LLR_BEATS, "DISCARD_COUNT");
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  function automatic int watchdog_of(input string name);
    case (name)
      "workload":       return 60000;
      "stalls":         return 150000;
      "drain":          return 80000;
      "ahb":            return 60000;
      "truncate":       return 90000;
      "decoder_reset":  return 80000;
      "fabric_reset":   return 60000;
      "reset_sweep":    return 100000;
      "reset_entry":    return 50000;
      "fabric_traffic": return 40000;
      default:          return 0;
    endcase
  endfunction

  initial begin : main
    $assertoff;
    for (int entry = 0; entry < LLR_DEPTH; entry++)
      llr_mem[entry] = '1;
    for (int entry = 0; entry < DEC_DEPTH; entry++)
      dec_mem[entry] = '1;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("then=%s", then_name));
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8888;
    if (!$value$plusargs("hclk_ps=%d", hclk_ps))
      hclk_ps = 2000;
    void'($value$plusargs("cases=%s", cases_dir));
    main_random = xorshift(32'h9E37_79B9 ^ 32'(seed));
    llr_random = xorshift(main_random ^ 32'h0000_1111);
    dec_random = xorshift(main_random ^ 32'h0000_2222);
    tx_random = xorshift(main_random ^ 32'h0000_3333);
    hclk_phase_ps = pick(hclk_ps);
    $display("test %s seed %0d clk %0.4f ns hclk %0d ps phase %0d ps", test_name, seed, period_ns, hclk_ps,
             hclk_phase_ps);

    watchdog_cycles = watchdog_of(test_name);
    if (then_name != "")
      watchdog_cycles += watchdog_of(then_name);
    if (watchdog_of(test_name) == 0 || (then_name != "" && watchdog_of(then_name) == 0)) begin
      fail({"unknown test ", test_name, " ", then_name});
      finish_run();
    end

    fork
      run_clk();
      run_hclk();
      begin
        repeat (watchdog_cycles) @(posedge clk);
        fail($sformatf("watchdog: run %s not finished after %0d cycles", test_name, watchdog_cycles));
        finish_run();
      end
    join_none

    start_up();
    for (int part = 0; part < (then_name == "" ? 1 : 2); part++) begin
      if (part > 0) begin
        $display("then test %s", then_name);
        restart();
      end
      case (part == 0 ? test_name : then_name)
        "workload":       test_workload();
        "stalls":         test_stalls();
        "drain":          test_drain();
        "ahb":            test_ahb();
        "truncate":       test_truncate();
        "decoder_reset":  test_decoder_reset();
        "fabric_reset":   test_fabric_reset();
        "reset_sweep":    test_reset_sweep();
        "reset_entry":    test_reset_entry();
        "fabric_traffic": test_fabric_traffic();
        default:          ;
      endcase

      // no stray beats after the last expected one
      settle(2 * STEP_CYCLES);
      if (expect_read != expect_write)
        fail($sformatf("%0d decoded beats still missing at the end", expect_write - expect_read));
    end
    finish_run();
  end

endmodule
