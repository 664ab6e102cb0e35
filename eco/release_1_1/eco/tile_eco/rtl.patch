diff --git a/rtl/cdc_status.sv b/rtl/cdc_status.sv
index 39df08f..a693662 100644
--- a/rtl/cdc_status.sv
+++ b/rtl/cdc_status.sv
@@ -6,24 +6,24 @@ module cdc_status (
   input  logic         clk,
   input  logic         rst_n,
   input  logic         test_mode,
-  input  logic [153:0] snapshot_in,
+  input  logic [185:0] snapshot_in,
   input  logic         hclk,
   input  logic         hresetn,
   input  logic         link_hresetn,
-  output logic [153:0] snapshot_out
+  output logic [185:0] snapshot_out
 );
 
   logic         request_q;
   logic         acknowledge_seen;
   logic         load;
   logic         snapshot_clk;
-  logic [153:0] snapshot_q;
+  logic [185:0] snapshot_q;
 
   logic         request_seen;
   logic         acknowledge_q;
   logic         take;
   logic         copy_clk;
-  logic [153:0] copy_q;
+  logic [185:0] copy_q;
 
   // -------------------------------------------------------------------------
   // clk side
diff --git a/rtl/ldpc_regs.sv b/rtl/ldpc_regs.sv
index 79a8d73..b486a8c 100644
--- a/rtl/ldpc_regs.sv
+++ b/rtl/ldpc_regs.sv
@@ -83,22 +83,26 @@ module ldpc_regs (
   logic       bad_access;
   logic       write_pending_q;
   logic [2:0] index_q;
+  logic       high_index_q;
   logic       error_first_q;
   logic       error_second_q;
 
   assign address_phase = ahb_sel & ahb_ready & ahb_trans[1];
-  assign bad_access    = (ahb_size != SIZE_WORD) | (ahb_addr[1:0] != 2'd0) | (ahb_addr[11:5] != 7'd0);
+  assign bad_access    = (ahb_size != SIZE_WORD) | (ahb_addr[1:0] != 2'd0) | (ahb_addr[11:6] != 6'd0) |
+                         (ahb_addr[5] & (ahb_addr[4:2] != 3'd0));
 
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
       write_pending_q <= 1'b0;
       index_q         <= INDEX_ID;
+      high_index_q    <= 1'b0;
       error_first_q   <= 1'b0;
       error_second_q  <= 1'b0;
     end else begin
       if (ahb_ready) begin
         write_pending_q <= address_phase & ~bad_access & ahb_write;
         index_q         <= ahb_addr[4:2];
+        high_index_q    <= ahb_addr[5];
       end
       error_first_q  <= address_phase & bad_access;
       error_second_q <= error_first_q | (error_second_q & ~ahb_ready);
@@ -144,6 +148,7 @@ module ldpc_regs (
   logic [31:0] syndrome_total_q;
   logic [31:0] position_count_q;
   logic [31:0] discard_count_q;
+  logic [31:0] failed_frames_q;
 
   clock_gate u_frame_gate (
     .clk       (clk),
@@ -176,10 +181,12 @@ module ldpc_regs (
       frame_count_q    <= '0;
       syndrome_last_q  <= '0;
       syndrome_total_q <= '0;
+      failed_frames_q  <= '0;
     end else begin
       frame_count_q    <= frame_count_q + 32'd1;
       syndrome_last_q  <= frame_failed_checks;
       syndrome_total_q <= syndrome_total_q + {16'd0, frame_failed_checks};
+      failed_frames_q  <= failed_frames_q + {31'd0, frame_failed_checks != 16'd0};
     end
   end
 
@@ -201,8 +208,8 @@ module ldpc_regs (
   // Status copies on hclk
   // -------------------------------------------------------------------------
 
-  logic [153:0] snapshot;
-  logic [153:0] copy;
+  logic [185:0] snapshot;
+  logic [185:0] copy;
   logic         busy_copy;
   logic         hunting_copy;
   logic [7:0]   frame_length_in_use_copy;
@@ -211,8 +218,10 @@ module ldpc_regs (
   logic [15:0]  syndrome_last_copy;
   logic [31:0]  syndrome_total_copy;
   logic [31:0]  discard_count_copy;
+  logic [31:0]  failed_frames_copy;
 
-  assign snapshot = {discard_count_q,
+  assign snapshot = {failed_frames_q,
+                     discard_count_q,
                      syndrome_total_q,
                      syndrome_last_q,
                      position_count_q,
@@ -232,7 +241,8 @@ module ldpc_regs (
     .snapshot_out (copy)
   );
 
-  assign {discard_count_copy,
+  assign {failed_frames_copy,
+          discard_count_copy,
           syndrome_total_copy,
           syndrome_last_copy,
           position_count_copy,
@@ -245,17 +255,22 @@ module ldpc_regs (
   // Read data
   // -------------------------------------------------------------------------
 
+  // FAILED_FRAMES sits above the first eight words. Bit 3 of the index is
+  // kept in a register of its own, so the first eight decode as before.
   always_comb begin
-    case (index_q)
-      INDEX_ID:             ahb_rdata = ID_VALUE;
-      INDEX_CONTROL:        ahb_rdata = {24'd0, control_q};
-      INDEX_STATUS:         ahb_rdata = {16'd0, frame_length_in_use_copy, 6'd0, hunting_copy, busy_copy};
-      INDEX_FRAME_COUNT:    ahb_rdata = frame_count_copy;
-      INDEX_POSITION_COUNT: ahb_rdata = position_count_copy;
-      INDEX_SYNDROME_LAST:  ahb_rdata = {16'd0, syndrome_last_copy};
-      INDEX_SYNDROME_TOTAL: ahb_rdata = syndrome_total_copy;
-      default:              ahb_rdata = discard_count_copy;
-    endcase
+    if (high_index_q)
+      ahb_rdata = failed_frames_copy;
+    else
+      case (index_q)
+        INDEX_ID:             ahb_rdata = ID_VALUE;
+        INDEX_CONTROL:        ahb_rdata = {24'd0, control_q};
+        INDEX_STATUS:         ahb_rdata = {16'd0, frame_length_in_use_copy, 6'd0, hunting_copy, busy_copy};
+        INDEX_FRAME_COUNT:    ahb_rdata = frame_count_copy;
+        INDEX_POSITION_COUNT: ahb_rdata = position_count_copy;
+        INDEX_SYNDROME_LAST:  ahb_rdata = {16'd0, syndrome_last_copy};
+        INDEX_SYNDROME_TOTAL: ahb_rdata = syndrome_total_copy;
+        default:              ahb_rdata = discard_count_copy;
+      endcase
   end
 
 endmodule
