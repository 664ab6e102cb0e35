diff --git a/tb/ldpc_tile_tb.sv b/tb/ldpc_tile_tb.sv
index 450d5e2..59fd851 100644
--- a/tb/ldpc_tile_tb.sv
+++ b/tb/ldpc_tile_tb.sv
@@ -22,6 +22,9 @@ module ldpc_tile_tb;
   localparam int STEP_CYCLES     = 512;
   localparam int CROSSING_CYCLES = 128;
   localparam int WAIT_STATE_MAX  = 64;
+  localparam int META_FIELDS     = 8;
+  localparam int FRAMES_TRACKED  = 64;
+  localparam int HUNT_REPEATS    = 12;
 
   // ---------------------------------------------------------------------------
   // Register map
@@ -34,7 +37,8 @@ module ldpc_tile_tb;
   localparam int REG_SYNDROME_LAST  = 5;
   localparam int REG_SYNDROME_TOTAL = 6;
   localparam int REG_DISCARD_COUNT  = 7;
-  localparam int REG_COUNT          = 8;
+  localparam int REG_FAILED_FRAMES  = 8;
+  localparam int REG_COUNT          = 9;
 
   localparam logic [31:0] ID_VALUE      = 32'h4C44_5043;
   localparam logic [31:0] CONTROL_RESET = 32'h0000_0008;
@@ -122,11 +126,23 @@ module ldpc_tile_tb;
   int          hclk_ps = 2000;
   int          hclk_phase_ps = 0;
   int          watchdog_cycles = 100000;
+  // The runs start in the project's root. The ECO's vectors are those of
+  // its patched copy (designs/tile_eco.json, bench data).
+  string       cases_dir = "build/tile_eco/src/tests/cases";
 
   int          error_count = 0;
   longint      cycle = 0;
   realtime     last_rise_time = 0.0;
 
+  // Counter reads are judged only from a crossing's time after the last
+  // decoder reset, when no copy can hold counts from before it.
+  int          decoder_resets = 0;
+  longint      snapshots_from = 0;
+  int          judged_reads = 0;
+  int          judged_across = 0;
+  event        judge_reads;
+  logic        judging = 1'b0;
+
   logic [31:0] main_random = 32'h1;
   logic [31:0] llr_random = 32'h2;
   logic [31:0] dec_random = 32'h3;
@@ -147,6 +163,8 @@ module ldpc_tile_tb;
 
   task automatic finish_run();
     $display("FIGURE cycles %0d", cycle);
+    $display("FAILED_FRAMES reads judged on the model %0d, %0d of them while FRAME_COUNT advanced", judged_reads,
+             judged_across);
     if (error_count == 0)
       $display("BENCH PASS");
     else
@@ -180,10 +198,16 @@ module ldpc_tile_tb;
     end
   endtask
 
+  // hclk_shift_ps lengthens the next low phase once, moving hclk against clk
+  int          hclk_shift_ps = 0;
+
   task automatic run_hclk();
+    int shift_ps;
     #(hclk_phase_ps / 1000.0);
     forever begin
-      #((hclk_ps - hclk_ps / 2) / 1000.0);
+      shift_ps = hclk_shift_ps;
+      hclk_shift_ps = 0;
+      #((hclk_ps - hclk_ps / 2 + shift_ps) / 1000.0);
       hclk = 1'b1;
       #((hclk_ps / 2) / 1000.0);
       hclk = 1'b0;
@@ -195,7 +219,7 @@ module ldpc_tile_tb;
   // ---------------------------------------------------------------------------
   logic [51:0] llr_mem [LLR_DEPTH];
   logic [35:0] dec_mem [DEC_DEPTH];
-  logic [31:0] meta_mem [8];
+  logic [31:0] meta_mem [META_FIELDS + FRAME_MAX + 1];
 
   int          case_count = 0;
   int          llr_used = 0;
@@ -209,14 +233,32 @@ module ldpc_tile_tb;
   int          case_syndrome_last [CASE_MAX];
   int          case_syndrome_total [CASE_MAX];
   int          case_discard [CASE_MAX];
+  int          case_failed_frames [CASE_MAX];
+  logic [31:0] case_frame_checks [CASE_MAX][FRAME_MAX];
   int          case_llr_starts [CASE_MAX];
   int          case_llr_start [CASE_MAX][FRAME_MAX];
   int          case_dec_starts [CASE_MAX];
   int          case_dec_start [CASE_MAX][FRAME_MAX];
 
+  // The model's frames must add up to its case fields
+  task automatic check_frame_fields(input int slot, input string name);
+    int          failed;
+    logic [31:0] total;
+    failed = 0;
+    total = '0;
+    for (int frame = 0; frame < case_frames[slot]; frame++) begin
+      failed += case_frame_checks[slot][frame] != 0;
+      total += case_frame_checks[slot][frame];
+    end
+    if (failed != case_failed_frames[slot] || total !== 32'(case_syndrome_total[slot]) ||
+        (case_frames[slot] > 0 &&
+         case_frame_checks[slot][case_frames[slot] - 1] !== 32'(case_syndrome_last[slot])))
+      fail({name, "_meta.hex: the frames' failed checks disagree with the case fields"});
+  endtask
+
   task automatic load_case(input string name, output int slot);
     string prefix;
-    prefix = {"tests/cases/", name};
+    prefix = {cases_dir, "/", name};
     slot = case_count;
     if (slot >= CASE_MAX) begin
       fail("too many cases in one run");
@@ -224,12 +266,15 @@ module ldpc_tile_tb;
     end
     case_count++;
 
-    // meta file
+    // meta file: the fields of release 1.0, FAILED_FRAMES, then the failed
+    // checks of each completed frame
     foreach (meta_mem[index])
       meta_mem[index] = '1;
     $readmemh({prefix, "_meta.hex"}, meta_mem);
-    if (meta_mem[6] === '1 || meta_mem[7] !== '1) begin
-      fail({prefix, "_meta.hex does not hold exactly seven values"});
+    if (meta_mem[META_FIELDS - 1] === '1 || meta_mem[3] > FRAME_MAX ||
+        (meta_mem[3] > 0 && meta_mem[META_FIELDS + meta_mem[3] - 1] === '1) ||
+        meta_mem[META_FIELDS + meta_mem[3]] !== '1) begin
+      fail({prefix, "_meta.hex does not hold eight values and one for each frame"});
       finish_run();
     end
     case_llr_count[slot]      = int'(meta_mem[0]);
@@ -239,6 +284,10 @@ module ldpc_tile_tb;
     case_syndrome_last[slot]  = int'(meta_mem[4]);
     case_syndrome_total[slot] = int'(meta_mem[5]);
     case_discard[slot]        = int'(meta_mem[6]);
+    case_failed_frames[slot]  = int'(meta_mem[7]);
+    for (int frame = 0; frame < case_frames[slot]; frame++)
+      case_frame_checks[slot][frame] = meta_mem[META_FIELDS + frame];
+    check_frame_fields(slot, name);
     if (llr_used + case_llr_count[slot] >= LLR_DEPTH || dec_used + case_dec_count[slot] >= DEC_DEPTH) begin
       fail({name, " does not fit the vector memories"});
       finish_run();
@@ -609,6 +658,10 @@ module ldpc_tile_tb;
     int   waits;
     int   cycles;
     logic error_first;
+    longint start_cycle;
+    int   start_resets;
+    start_cycle = cycle;
+    start_resets = decoder_resets;
     next = 0;
     data = -1;
     data_idle_tile = 1'b0;
@@ -657,6 +710,8 @@ module ldpc_tile_tb;
         end else if (error_first) begin
           fail("ERROR response without its second cycle");
           error_first = 1'b0;
+        end else if (ahb_readyout && cycles > 1) begin
+          fail($sformatf("OKAY to 0x%03h after %0d wait states", xfer_addr[data], cycles - 1));
         end
         if (cycles > WAIT_STATE_MAX) begin
           fail($sformatf("transfer to 0x%03h not completed after %0d cycles", xfer_addr[data], cycles));
@@ -696,6 +751,11 @@ module ldpc_tile_tb;
     ahb_trans   = TRANS_IDLE;
     mux_tile    = 1'b0;
     other_ready = 1'b1;
+    if (start_resets == decoder_resets && start_cycle >= snapshots_from) begin
+      judging = 1'b1;
+      -> judge_reads;
+      wait (!judging);
+    end
   endtask
 
   task automatic bus_read(input logic [11:0] address, output logic [31:0] value);
@@ -717,12 +777,15 @@ module ldpc_tile_tb;
       fail($sformatf("write of 0x%03h got ERROR", address));
   endtask
 
-  // Every register in one pipelined burst
+  // Every register in one pipelined burst, and FRAME_COUNT again after
+  // them, so that the counters between its two reads are judged together
   task automatic read_registers();
     int index [REG_COUNT];
+    int closing;
     xfer_count = 0;
     for (int register = 0; register < REG_COUNT; register++)
       xfer_tile(1'b0, 12'(4 * register), SIZE_WORD, '0, index[register]);
+    xfer_tile(1'b0, 12'h00C, SIZE_WORD, '0, closing);
     ahb_run(1'b0);
     for (int register = 0; register < REG_COUNT; register++) begin
       if (xfer_error[index[register]])
@@ -745,6 +808,16 @@ module ldpc_tile_tb;
   logic [31:0] expect_syndrome_last = '0;
   logic [31:0] expect_syndrome_total = '0;
   int          expect_discard = 0;
+  logic [31:0] expect_failed = '0;
+
+  // The model's counters after each of the frames counted since the last
+  // decoder reset: entry k holds them after k frames.
+  int          frames_known = 0;
+  // Zero from the start, since the gate-level runs fill every variable that
+  // has no initial value and the first reads come before clear_counters
+  logic [31:0] failed_after [FRAMES_TRACKED + 1] = '{default: '0};
+  logic [31:0] last_after [FRAMES_TRACKED + 1] = '{default: '0};
+  logic [31:0] total_after [FRAMES_TRACKED + 1] = '{default: '0};
 
   task automatic clear_counters();
     expect_frames = 0;
@@ -752,6 +825,22 @@ module ldpc_tile_tb;
     expect_syndrome_last = '0;
     expect_syndrome_total = '0;
     expect_discard = 0;
+    expect_failed = '0;
+    frames_known = 0;
+    failed_after[0] = '0;
+    last_after[0] = '0;
+    total_after[0] = '0;
+  endtask
+
+  task automatic count_frame(input int slot, input int frame);
+    logic [31:0] checks;
+    checks = case_frame_checks[slot][frame];
+    if (frames_known < FRAMES_TRACKED) begin
+      failed_after[frames_known + 1] = failed_after[frames_known] + (checks != 0 ? 1 : 0);
+      last_after[frames_known + 1] = checks;
+      total_after[frames_known + 1] = total_after[frames_known] + checks;
+      frames_known++;
+    end
   endtask
 
   task automatic count_case(input int slot);
@@ -760,8 +849,74 @@ module ldpc_tile_tb;
     expect_syndrome_last = case_syndrome_last[slot];
     expect_syndrome_total += case_syndrome_total[slot];
     expect_discard += case_discard[slot];
+    expect_failed += case_failed_frames[slot];
+    for (int frame = 0; frame < case_frames[slot]; frame++)
+      count_frame(slot, frame);
+  endtask
+
+  // One snapshot holds FRAME_COUNT k with the model's FAILED_FRAMES,
+  // SYNDROME_LAST and SYNDROME_TOTAL after k frames. Reads in bus order give
+  // the copy at successive edges, so a counter read between FRAME_COUNT reads
+  // of a and b must match the model after some k from a to b.
+  function automatic logic [31:0] model_after(input logic [11:0] address, input int frames);
+    case (address)
+      12'h014: return last_after[frames];
+      12'h018: return total_after[frames];
+      default: return failed_after[frames];
+    endcase
+  endfunction
+
+  task automatic check_counter_reads();
+    int   lower;
+    int   upper;
+    logic seen;
+    for (int entry = 0; entry < xfer_count; entry++) begin
+      if (!xfer_ours[entry] || xfer_write[entry] || xfer_error[entry])
+        continue;
+      if (xfer_addr[entry] == 12'h00C) begin
+        for (int later = entry + 1; later < xfer_count; later++)
+          if (xfer_ours[later] && !xfer_write[later] && !xfer_error[later] && xfer_addr[later] == 12'h00C &&
+              xfer_rdata[later] < xfer_rdata[entry])
+            fail($sformatf("FRAME_COUNT read %0d after a read of %0d in one transfer list", xfer_rdata[later],
+                           xfer_rdata[entry]));
+        continue;
+      end
+      if (xfer_addr[entry] != 12'h014 && xfer_addr[entry] != 12'h018 && xfer_addr[entry] != 12'h020)
+        continue;
+      lower = -1;
+      upper = -1;
+      for (int other = 0; other < xfer_count; other++)
+        if (xfer_ours[other] && !xfer_write[other] && !xfer_error[other] && xfer_addr[other] == 12'h00C) begin
+          if (other < entry)
+            lower = int'(xfer_rdata[other]);
+          else if (upper < 0)
+            upper = int'(xfer_rdata[other]);
+        end
+      if (lower < 0 || upper < lower || upper > frames_known)
+        continue;
+      seen = 1'b0;
+      for (int frames = lower; frames <= upper; frames++)
+        if (xfer_rdata[entry] === model_after(xfer_addr[entry], frames))
+          seen = 1'b1;
+      if (!seen)
+        fail($sformatf("0x%03h reads 0x%08h between FRAME_COUNT reads of %0d and %0d; the model gives 0x%08h to 0x%08h",
+                       xfer_addr[entry], xfer_rdata[entry], lower, upper, model_after(xfer_addr[entry], lower),
+                       model_after(xfer_addr[entry], upper)));
+      if (xfer_addr[entry] == 12'h020) begin
+        judged_reads++;
+        if (upper > lower)
+          judged_across++;
+      end
+    end
   endtask
 
+  // One copy of the judge serves every transfer list, since tasks are
+  // inlined where they are called
+  always @(judge_reads) begin : counter_judge
+    check_counter_reads();
+    judging = 1'b0;
+  end
+
   // Polls STATUS until its bits under mask read value
   task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int polls, input string what);
     logic [31:0] status;
@@ -776,12 +931,13 @@ module ldpc_tile_tb;
 
   // Polls until a snapshot shows the expected counters
   task automatic check_counters(input int frames, input int positions, input logic [31:0] syndrome_last,
-                                input logic [31:0] syndrome_total, input int discard);
+                                input logic [31:0] syndrome_total, input int discard, input logic [31:0] failed);
     for (int poll = 0; poll < 20; poll++) begin
       read_registers();
       if (register_value[REG_FRAME_COUNT] == frames && register_value[REG_POSITION_COUNT] == positions &&
           register_value[REG_SYNDROME_LAST] == syndrome_last &&
-          register_value[REG_SYNDROME_TOTAL] == syndrome_total && register_value[REG_DISCARD_COUNT] == discard)
+          register_value[REG_SYNDROME_TOTAL] == syndrome_total && register_value[REG_DISCARD_COUNT] == discard &&
+          register_value[REG_FAILED_FRAMES] == failed)
         break;
       repeat (8) @(posedge hclk);
     end
@@ -792,13 +948,102 @@ module ldpc_tile_tb;
     expect_register(REG_SYNDROME_LAST, syndrome_last, "SYNDROME_LAST");
     expect_register(REG_SYNDROME_TOTAL, syndrome_total, "SYNDROME_TOTAL");
     expect_register(REG_DISCARD_COUNT, discard, "DISCARD_COUNT");
+    expect_register(REG_FAILED_FRAMES, failed, "FAILED_FRAMES");
   endtask
 
   // After the traffic has drained: busy clears, then the counters must match
   task automatic check_drained();
     wait_status(32'h1, 32'h0, 200, "busy to clear");
     check_counters(expect_frames, expect_positions, expect_syndrome_last, expect_syndrome_total,
-                   expect_discard);
+                   expect_discard, expect_failed);
+  endtask
+
+  // The branch reads module variables only: one that reads the task's
+  // own would keep the bench from being inlined into the model's root.
+  logic        waits_done = 1'b0;
+  int          watch_sent_limit = 0;
+  int          watch_output_limit = 0;
+
+  // wait_sent and wait_all_output, while the counters are read back to back,
+  // FRAME_COUNT every other transfer, until busy has cleared too. Frames then
+  // complete beside reads of FAILED_FRAMES, and ahb_run judges each list.
+  // hclk moves by up to one clk period before each list, since with the
+  // clocks at 9 to 4 a frame would otherwise complete at the same phase of
+  // the snapshot handshake every time.
+  task automatic watch_counters(input int sent_limit, input int output_limit);
+    logic [11:0] order [14] = '{12'h00C, 12'h020, 12'h00C, 12'h020, 12'h00C, 12'h014, 12'h00C,
+                                12'h020, 12'h00C, 12'h018, 12'h00C, 12'h020, 12'h00C, 12'h008};
+    longint      done_at;
+    int          index;
+    logic        busy;
+    waits_done = 1'b0;
+    watch_sent_limit = sent_limit;
+    watch_output_limit = output_limit;
+    fork
+      begin
+        wait_sent(watch_sent_limit);
+        wait_all_output(watch_output_limit);
+        waits_done = 1'b1;
+      end
+    join_none
+    busy = 1'b1;
+    done_at = -1;
+    while (!waits_done || (busy && cycle - done_at < output_limit)) begin
+      hclk_shift_ps = pick(int'(period_ns * 1000.0));
+      xfer_count = 0;
+      foreach (order[entry])
+        xfer_tile(1'b0, order[entry], SIZE_WORD, '0, index);
+      ahb_run(1'b0);
+      busy = xfer_error[index] || xfer_rdata[index][0];
+      if (waits_done && done_at < 0)
+        done_at = cycle;
+    end
+  endtask
+
+  // Reads FAILED_FRAMES every other transfer from the first cycle of the
+  // list, between FRAME_COUNT, SYNDROME_LAST and SYNDROME_TOTAL. Each read
+  // gives the value before the reset or after it, and once one of the four
+  // has shown its later value, all four keep theirs. With first_old the
+  // first read must give the earlier value. With release_fabric the list
+  // starts as hresetn rises, as in ahb_run.
+  task automatic check_reset_reads(input logic release_fabric, input logic first_old,
+                                   input logic [31:0] old_values [4], input logic [31:0] new_values [4],
+                                   input string what);
+    logic [11:0] address [4] = '{12'h020, 12'h00C, 12'h014, 12'h018};
+    int          which [XFER_MAX];
+    int          reads;
+    int          first_new;
+    logic [31:0] value;
+    xfer_count = 0;
+    for (int entry = 0; entry < XFER_MAX; entry++) begin
+      which[entry] = entry % 2 == 0 ? 0 : 1 + (entry / 2) % 3;
+      xfer_add(1'b1, 1'b0, address[which[entry]], SIZE_WORD, '0, 0, 0);
+    end
+    if (release_fabric)
+      ahb_run(1'b1);
+    else
+      ahb_run(1'b0);
+    reads = xfer_count;
+    first_new = -1;
+    for (int entry = 0; entry < reads; entry++) begin
+      value = xfer_rdata[entry];
+      if (xfer_error[entry]) begin
+        fail($sformatf("read %0d of 0x%03h %s got ERROR", entry, address[which[entry]], what));
+      end else if (value !== old_values[which[entry]] && value !== new_values[which[entry]]) begin
+        fail($sformatf("read %0d of 0x%03h %s is 0x%08h, expected 0x%08h or 0x%08h", entry,
+                       address[which[entry]], what, value, old_values[which[entry]], new_values[which[entry]]));
+      end else if (old_values[which[entry]] !== new_values[which[entry]]) begin
+        if (value === new_values[which[entry]] && first_new < 0)
+          first_new = entry;
+        else if (value === old_values[which[entry]] && first_new >= 0)
+          fail($sformatf("read %0d of 0x%03h %s gives the earlier value after read %0d gave a later one",
+                         entry, address[which[entry]], what, first_new));
+      end
+    end
+    if (first_old && xfer_rdata[0] !== old_values[0])
+      fail($sformatf("FAILED_FRAMES in the first cycle %s is 0x%08h, expected 0x%08h", what, xfer_rdata[0],
+                     old_values[0]));
+    $display("FAILED_FRAMES and the counters %s: first later value at read %0d of %0d", what, first_new, reads);
   endtask
 
   // ---------------------------------------------------------------------------
@@ -868,6 +1113,7 @@ module ldpc_tile_tb;
     avoid_clk_edges();
     rst_n = 1'b0;
     reset_junk = 1'b1;
+    decoder_resets++;
     #(low_ns);
     send_flush_to = send_write;
     send_flush_request++;
@@ -876,6 +1122,7 @@ module ldpc_tile_tb;
     last_frame_entry = -1;
     rst_n = 1'b1;
     reset_junk = 1'b0;
+    snapshots_from = cycle + CROSSING_CYCLES;
     clear_counters();
   endtask
 
@@ -947,8 +1194,7 @@ module ldpc_tile_tb;
     int    figure;
     load_case("workload", slot);
     play_case(slot);
-    wait_sent(40 * STEP_CYCLES);
-    wait_all_output(60 * STEP_CYCLES);
+    watch_counters(40 * STEP_CYCLES, 60 * STEP_CYCLES);
 
     first = case_dec_start[slot][0] + 2 * DEC_BEATS;
     last = case_dec_start[slot][0] + 10 * DEC_BEATS;
@@ -1004,8 +1250,7 @@ module ldpc_tile_tb;
         play_case(slot);
       end
     endcase
-    wait_sent(100 * STEP_CYCLES);
-    wait_all_output(100 * STEP_CYCLES);
+    watch_counters(100 * STEP_CYCLES, 100 * STEP_CYCLES);
     check_drained();
   endtask
 
@@ -1082,6 +1327,11 @@ module ldpc_tile_tb;
     int          margin;
     int          index;
     logic [31:0] previous [REG_COUNT];
+    logic [31:0] value;
+    logic [31:0] cleared [4];
+    logic [31:0] counted [4];
+    logic [11:0] outside [12] = '{12'h024, 12'h028, 12'h030, 12'h03C, 12'h040, 12'h060, 12'h080, 12'h0A0,
+                                  12'h100, 12'h220, 12'h400, 12'h820};
     ahb_other_percent = 50;
 
     // idle registers
@@ -1104,8 +1354,22 @@ module ldpc_tile_tb;
       expect_error(1'b1, 12'(12'h004 + offset), SIZE_WORD);
       expect_error(1'b0, 12'(12'h008 + offset), SIZE_WORD);
     end
-    expect_error(1'b1, 12'h020, SIZE_WORD);
-    expect_error(1'b0, 12'h020, SIZE_WORD);
+    // Release 1.1: 0x020 is FAILED_FRAMES and 0x024 is the first address
+    // outside the table. The listed addresses set each of bits 2 to 11.
+    for (int offset = 1; offset < 4; offset++) begin
+      expect_error(1'b1, 12'(12'h020 + offset), SIZE_WORD);
+      expect_error(1'b0, 12'(12'h020 + offset), SIZE_WORD);
+    end
+    expect_error(1'b1, 12'h020, SIZE_BYTE);
+    expect_error(1'b0, 12'h020, 3'd3);
+    foreach (outside[entry]) begin
+      expect_error(1'b1, outside[entry], SIZE_WORD);
+      expect_error(1'b0, outside[entry], SIZE_WORD);
+    end
+    bus_write(12'h020, 32'hFFFF_FFFF);
+    bus_read(12'h020, value);
+    if (value !== '0)
+      fail($sformatf("FAILED_FRAMES reads 0x%08h after reset and a write", value));
     expect_error(1'b1, 12'h804, SIZE_WORD);
     expect_error(1'b0, 12'hFFC, SIZE_WORD);
     expect_control(CONTROL_RESET, "after writes answered with ERROR");
@@ -1172,6 +1436,43 @@ module ldpc_tile_tb;
     wait_all_output(40 * STEP_CYCLES);
     check_drained();
 
+    // Writes to FAILED_FRAMES, of all zeros and all ones, each followed by a
+    // read, and ERROR responses beside them change nothing
+    xfer_count = 0;
+    xfer_add(1'b1, 1'b1, 12'h020, SIZE_WORD, 32'h0000_0000, 0, 0);
+    xfer_add(1'b1, 1'b0, 12'h020, SIZE_WORD, '0, 0, 0);
+    xfer_add(1'b1, 1'b1, 12'h020, SIZE_WORD, 32'hFFFF_FFFF, 0, 0);
+    xfer_add(1'b1, 1'b0, 12'h020, SIZE_WORD, '0, 0, 0);
+    xfer_add(1'b1, 1'b1, 12'h024, SIZE_WORD, 32'h0000_0000, 0, 0);
+    xfer_add(1'b1, 1'b0, 12'h020, SIZE_WORD, '0, 0, 0);
+    xfer_add(1'b1, 1'b1, 12'h020, SIZE_BYTE, 32'h0000_0000, 0, 0);
+    xfer_add(1'b1, 1'b0, 12'h024, SIZE_WORD, '0, 0, 0);
+    xfer_add(1'b1, 1'b0, 12'h020, SIZE_WORD, '0, 0, 0);
+    xfer_add(1'b1, 1'b0, 12'h00C, SIZE_WORD, '0, 0, 0);
+    ahb_run(1'b0);
+    for (int entry = 0; entry < xfer_count; entry++) begin
+      if (xfer_error[entry] !== (entry == 4 || entry == 6 || entry == 7))
+        fail($sformatf("transfer %0d to 0x%03h next to FAILED_FRAMES writes: wrong response", entry,
+                       xfer_addr[entry]));
+      else if (!xfer_write[entry] && !xfer_error[entry] && xfer_addr[entry] == 12'h020 &&
+               xfer_rdata[entry] !== expect_failed)
+        fail($sformatf("FAILED_FRAMES reads 0x%08h after a write, expected 0x%08h", xfer_rdata[entry],
+                       expect_failed));
+    end
+    if (xfer_rdata[9] !== expect_frames)
+      fail($sformatf("FRAME_COUNT reads 0x%08h after writes to FAILED_FRAMES", xfer_rdata[9]));
+
+    // hresetn alone, with FAILED_FRAMES read in the first cycle after it: the
+    // cleared copy until the next snapshot, then the counts, which the fabric
+    // reset leaves as they are
+    control_model = CONTROL_RESET;
+    hresetn = 1'b0;
+    repeat (2) @(posedge hclk);
+    cleared = '{32'h0, 32'h0, 32'h0, 32'h0};
+    counted = '{expect_failed, expect_frames, expect_syndrome_last, expect_syndrome_total};
+    check_reset_reads(1'b1, 1'b1, cleared, counted, "after hresetn alone");
+    check_drained();
+
     // a write and a read in the first cycle after a fabric reset
     xfer_count = 0;
     xfer_add(1'b1, 1'b1, 12'h004, SIZE_WORD, 32'h0000_0005, 0, 0);
@@ -1196,16 +1497,24 @@ module ldpc_tile_tb;
   // ---------------------------------------------------------------------------
   task automatic test_truncate();
     int slot;
+    int hunt;
     load_case("truncate", slot);
     play_case(slot);
-    load_case("hunt", slot);
-    play_case(slot);
+    load_case("hunt", hunt);
+    play_case(hunt);
     load_case("dense", slot);
     play_case(slot);
     load_case("erasure", slot);
     play_case(slot);
-    wait_sent(60 * STEP_CYCLES);
-    wait_all_output(60 * STEP_CYCLES);
+    watch_counters(60 * STEP_CYCLES, 60 * STEP_CYCLES);
+    check_drained();
+
+    // Short failing frames back to back, junk beats between them, while the
+    // counters are read: frames complete at many phases of the snapshot
+    // handshake, each to be seen in all four counters at once.
+    for (int repeat_ = 0; repeat_ < HUNT_REPEATS; repeat_++)
+      play_case(hunt);
+    watch_counters(60 * STEP_CYCLES, 60 * STEP_CYCLES);
     check_drained();
   endtask
 
@@ -1219,6 +1528,8 @@ module ldpc_tile_tb;
     int single;
     int entry;
     int last;
+    logic [31:0] counts_before [4];
+    logic [31:0] cleared [4];
     dec_stall_percent = 10;
     dec_spell_max = 20;
     load_case("basic", basic);
@@ -1246,7 +1557,7 @@ module ldpc_tile_tb;
     decoder_reset_random(8 + pick(4));
     dec_hold_low = 1'b0;
     settle(CROSSING_CYCLES);
-    check_counters(0, 0, '0, '0, 0);
+    check_counters(0, 0, '0, '0, 0, '0);
     wait_status(32'h3, 32'h2, 20, "hunting after the decoder reset");
 
     // the whole case again, then the counters from the last reset on
@@ -1255,21 +1566,29 @@ module ldpc_tile_tb;
     count_case(basic);
     load_case("dense", dense);
     play_case(dense);
-    wait_sent(60 * STEP_CYCLES);
-    wait_all_output(60 * STEP_CYCLES);
+    watch_counters(60 * STEP_CYCLES, 60 * STEP_CYCLES);
     check_drained();
 
     // A frame offered from the first cycle after the reset, with CONTROL
     // away from its reset value. It must wait for the programmed length,
     // and being the last frame it is never cut short by a later llr_first.
     last = case_llr_starts[dense] - 1;
+
+    // The counters are read from the first cycle after rst_n rises: the
+    // copies may hold the counts from before the reset until the next
+    // snapshot has crossed, and then show the cleared counters.
+    counts_before = '{expect_failed, expect_frames, expect_syndrome_last, expect_syndrome_total};
     decoder_reset_random(9 + pick(8));
     send_beats(dense, case_llr_start[dense][last], llr_frame_size(dense, last));
     expect_beats(dense, case_dec_start[dense][last], dec_frame_size(dense, last));
+    cleared = '{32'h0, 32'h0, 32'h0, 32'h0};
+    check_reset_reads(1'b0, 1'b0, counts_before, cleared, "after rst_n alone");
     expect_frames = 1;
     expect_positions = case_length[dense];
     expect_syndrome_last = case_syndrome_last[dense];
     expect_syndrome_total = case_syndrome_last[dense];
+    count_frame(dense, last);
+    expect_failed = failed_after[1];
     wait_sent(20 * STEP_CYCLES);
     wait_all_output(20 * STEP_CYCLES);
     check_drained();
@@ -1302,7 +1621,7 @@ module ldpc_tile_tb;
     decoder_reset((8 + pick(4)) * period_ns);
     dec_hold_low = 1'b0;
     settle(CROSSING_CYCLES);
-    check_counters(0, 0, '0, '0, 0);
+    check_counters(0, 0, '0, '0, 0, '0);
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1345,6 +1664,13 @@ module ldpc_tile_tb;
     for (int read = 0; read < 4; read++)
       xfer_add(1'b1, 1'b0, 12'h008, SIZE_WORD, '0, 0, 0);
     xfer_add(1'b1, 1'b0, 12'h004, SIZE_WORD, '0, 0, 0);
+    // then FAILED_FRAMES between FRAME_COUNT reads, judged by ahb_run: the
+    // cleared copy or the model's count for the frames completed
+    for (int read = 0; read < 3; read++) begin
+      xfer_add(1'b1, 1'b0, 12'h00C, SIZE_WORD, '0, 0, 0);
+      xfer_add(1'b1, 1'b0, 12'h020, SIZE_WORD, '0, 0, 0);
+    end
+    xfer_add(1'b1, 1'b0, 12'h00C, SIZE_WORD, '0, 0, 0);
     #(pick(2000) / 1000.0);
     fabric_reset(2);
     for (int read = 0; read < 4; read++)
@@ -1392,16 +1718,16 @@ module ldpc_tile_tb;
               register_value[REG_FRAME_COUNT] == 0 && register_value[REG_POSITION_COUNT] == 0 &&
               register_value[REG_SYNDROME_LAST] == 0 && register_value[REG_SYNDROME_TOTAL] == 0 &&
               register_value[REG_DISCARD_COUNT] == discard && register_value[REG_ID] == ID_VALUE &&
-              register_value[REG_CONTROL] == control_model;
+              register_value[REG_CONTROL] == control_model && register_value[REG_FAILED_FRAMES] == 0;
       if (match)
         return;
       repeat (4) @(posedge hclk);
     end
-    fail($sformatf("after a reset: STATUS 0x%08h CONTROL 0x%08h counters %0d %0d %0d %0d %0d, expected STATUS 0x%08h CONTROL 0x%08h discard %0d",
+    fail($sformatf("after a reset: STATUS 0x%08h CONTROL 0x%08h counters %0d %0d %0d %0d %0d %0d, expected STATUS 0x%08h CONTROL 0x%08h discard %0d",
                    register_value[REG_STATUS], register_value[REG_CONTROL], register_value[REG_FRAME_COUNT],
                    register_value[REG_POSITION_COUNT], register_value[REG_SYNDROME_LAST],
-                   register_value[REG_SYNDROME_TOTAL], register_value[REG_DISCARD_COUNT], expected_status,
-                   control_model, discard));
+                   register_value[REG_SYNDROME_TOTAL], register_value[REG_DISCARD_COUNT],
+                   register_value[REG_FAILED_FRAMES], expected_status, control_model, discard));
   endtask
 
   task automatic test_reset_sweep();
@@ -1464,9 +1790,12 @@ module ldpc_tile_tb;
       if (kind != 0) begin
         xfer_count = 0;
         xfer_add(1'b1, 1'b0, 12'h004, SIZE_WORD, '0, 0, 0);
+        xfer_add(1'b1, 1'b0, 12'h020, SIZE_WORD, '0, 0, 0);
         fabric_reset(2);
         if (xfer_rdata[0] !== CONTROL_RESET)
           fail($sformatf("CONTROL read in the first cycle after hresetn is 0x%08h", xfer_rdata[0]));
+        if (xfer_error[1] || xfer_rdata[1] !== '0)
+          fail($sformatf("FAILED_FRAMES read in the second cycle after hresetn is 0x%08h", xfer_rdata[1]));
       end
       wait (release_done);
       if (kind != 1) begin
@@ -1507,6 +1836,7 @@ module ldpc_tile_tb;
       period_ns = 0.8888;
     if (!$value$plusargs("hclk_ps=%d", hclk_ps))
       hclk_ps = 2000;
+    void'($value$plusargs("cases=%s", cases_dir));
     main_random = xorshift(32'h9E37_79B9 ^ 32'(seed));
     llr_random = xorshift(main_random ^ 32'h0000_1111);
     dec_random = xorshift(main_random ^ 32'h0000_2222);
@@ -1520,7 +1850,7 @@ module ldpc_tile_tb;
       "stalls":         watchdog_cycles = 150000;
       "drain":          watchdog_cycles = 80000;
       "ahb":            watchdog_cycles = 60000;
-      "truncate":       watchdog_cycles = 60000;
+      "truncate":       watchdog_cycles = 90000;
       "decoder_reset":  watchdog_cycles = 80000;
       "fabric_reset":   watchdog_cycles = 60000;
       "reset_sweep":    watchdog_cycles = 100000;
