diff --git a/rtl/frc_output_packer.sv b/rtl/frc_output_packer.sv
--- a/rtl/frc_output_packer.sv
+++ b/rtl/frc_output_packer.sv
@@ -15,7 +15,8 @@ module frc_output_packer (
     output logic [39:0] out_tdata,
     output logic        out_tlast,
     output logic [1:0]  out_tuser,
-    output logic        beat_popped
+    output logic        beat_popped,
+    output logic        event_frame_end
 );
 
     localparam int BEAT_BITS = 43;
@@ -188,4 +189,17 @@ module frc_output_packer (
     assign out_tlast = head[40] & out_tvalid;
     assign out_tuser = head[42:41] & {2{out_tvalid}};
 
+    // Hold each frame end for both core_clk cycles of a cfg_clk cycle
+    // The handshake is registered here first, beside the port, because out_tready arrives late.
+    // Neither flop needs a reset, since out_tvalid is low while the core is in reset.
+    logic frame_end;
+    logic frame_end_held;
+
+    always_ff @(posedge clock) begin
+        frame_end      <= out_tuser[1] & out_tready;
+        frame_end_held <= frame_end;
+    end
+
+    assign event_frame_end = frame_end | frame_end_held;
+
 endmodule
diff --git a/rtl/frc_registers.sv b/rtl/frc_registers.sv
--- a/rtl/frc_registers.sv
+++ b/rtl/frc_registers.sv
@@ -36,6 +36,7 @@ module frc_registers (
     input  logic [3:0]  commit_seq,
     input  logic        event_commit,
     input  logic        event_frame_start,
+    input  logic        event_frame_end,
     input  logic [5:0]  event_error
 );
 
@@ -44,7 +45,7 @@ module frc_registers (
     localparam logic [5:0]  ADDR_ACTIVE_SIZE = 6'h02;
     localparam logic [5:0]  ADDR_STATUS      = 6'h03;
     localparam logic [5:0]  ADDR_FRAME_COUNT = 6'h04;
-    localparam logic [31:0] ID_VALUE         = 32'h4652_4301;
+    localparam logic [31:0] ID_VALUE         = 32'h4652_4302;
 
     // Address bits 1:0 and the empty fields are never read
     logic unused_bits;
@@ -215,6 +216,21 @@ module frc_registers (
         end
     end
 
+    // Sticky frame-done flag
+    logic frame_done;
+    logic frame_done_clear;
+
+    assign frame_done_clear = write_status && wstrb_q[1] && wdata_low[9];
+
+    always_ff @(posedge clock) begin
+        if (!rst_n) begin
+            frame_done <= 1'b0;
+        end
+        else begin
+            frame_done <= event_frame_end | (frame_done & ~frame_done_clear);
+        end
+    end
+
     // Frame counter
     logic [31:0] frame_count;
 
@@ -277,7 +293,7 @@ module frc_registers (
             ADDR_ID:          read_value = ID_VALUE;
             ADDR_FRAME_SIZE:  read_value = {4'd0, pending_height, 3'd0, 4'd0, pending_width, 5'd0};
             ADDR_ACTIVE_SIZE: read_value = {4'd0, active_height, 3'd0, 4'd0, active_width, 5'd0};
-            ADDR_STATUS:      read_value = {23'd0, dirty, 2'd0, status};
+            ADDR_STATUS:      read_value = {22'd0, frame_done, dirty, 2'd0, status};
             ADDR_FRAME_COUNT: read_value = frame_count;
             default:          read_value = '0;
         endcase
diff --git a/rtl/frc_sampler.sv b/rtl/frc_sampler.sv
--- a/rtl/frc_sampler.sv
+++ b/rtl/frc_sampler.sv
@@ -221,6 +221,7 @@ module frc_sampler #(
     logic [3:0]  commit_seq;
     logic        event_commit;
     logic        event_frame_start;
+    logic        event_frame_end;
     logic [5:0]  event_error;
 
     frc_sequencer u_sequencer (
@@ -454,7 +455,8 @@ module frc_sampler #(
         .out_tdata            (out_tdata),
         .out_tlast            (out_tlast),
         .out_tuser            (out_tuser),
-        .beat_popped          (beat_popped)
+        .beat_popped          (beat_popped),
+        .event_frame_end      (event_frame_end)
     );
 
     // Registers
@@ -489,6 +491,7 @@ module frc_sampler #(
         .commit_seq        (commit_seq),
         .event_commit      (event_commit),
         .event_frame_start (event_frame_start),
+        .event_frame_end   (event_frame_end),
         .event_error       (event_error)
     );
 
