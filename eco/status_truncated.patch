--- a/rtl/idc_core.v
+++ b/rtl/idc_core.v
@@ -204,6 +204,7 @@
     .ev_frame_err(ev_frame_err),
     .ev_overrun(ev_overrun),
     .ev_segment(ev_segment),
+    .header_truncated(header_truncated),
     .in_frame(in_frame),
     .bist_start(bist_start),
     .bist_busy(bist_busy),
--- a/rtl/idc_regs.v
+++ b/rtl/idc_regs.v
@@ -18,6 +18,7 @@
   input             ev_frame_err,
   input             ev_overrun,
   input             ev_segment,
+  input             header_truncated,
   input             in_frame,
   output reg        bist_start,
   input             bist_busy,
@@ -39,9 +40,12 @@
   reg [3:0]  ctrl;
   reg [6:0]  strips;
   reg [15:0] limit;
-  // STATUS and IRQ_EN bit 2 is reserved
+  // STATUS and IRQ_EN bits 5:3 and 1:0
   reg [4:0]  status;
   reg [4:0]  irq_en;
+  // bit 2, added in release 1.2 on spare flops
+  reg        status_truncated;
+  reg        irq_en_truncated;
   reg [15:0] segs;
 
   wire wr_ctrl = reg_wr & (reg_addr == A_CTRL);
@@ -77,6 +81,7 @@
       strips <= 7'd64;
       limit <= 16'h2000;
       irq_en <= 5'd0;
+      irq_en_truncated <= 1'b0;
     end else begin
       if (wr_ctrl)
         ctrl <= reg_wdata[3:0];
@@ -84,8 +89,10 @@
         strips <= strips_written;
       if (wr_limit)
         limit <= reg_wdata;
-      if (wr_irq_en)
+      if (wr_irq_en) begin
         irq_en <= {reg_wdata[5:3], reg_wdata[1:0]};
+        irq_en_truncated <= reg_wdata[2];
+      end
     end
   end
 
@@ -110,10 +117,18 @@
       irq <= 1'b0;
     end else begin
       status <= status_set | (status & ~status_clear);
-      irq <= |(status & irq_en);
+      irq <= |(status & irq_en) | (status_truncated & irq_en_truncated);
     end
   end
 
+  // A segment cut at LIMIT, flagged by the event that counts its header
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      status_truncated <= 1'b0;
+    else
+      status_truncated <= (ev_segment & header_truncated) | (status_truncated & ~(wr_status & reg_wdata[2]));
+  end
+
   // segment count, cleared with the pipeline
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n)
@@ -131,8 +146,8 @@
       A_CTRL: reg_rdata = {12'd0, ctrl};
       A_LINES: reg_rdata = {6'd0, strips, 3'd0};
       A_LIMIT: reg_rdata = limit;
-      A_STATUS: reg_rdata = {bist_macro, 2'd0, in_frame, bist_busy, 2'd0, status[4:2], 1'b0, status[1:0]};
-      A_IRQ_EN: reg_rdata = {10'd0, irq_en[4:2], 1'b0, irq_en[1:0]};
+      A_STATUS: reg_rdata = {bist_macro, 2'd0, in_frame, bist_busy, 2'd0, status[4:2], status_truncated, status[1:0]};
+      A_IRQ_EN: reg_rdata = {10'd0, irq_en[4:2], irq_en_truncated, irq_en[1:0]};
       A_BIST: reg_rdata = {15'd0, bist_busy};
       A_SEGS: reg_rdata = segs;
       default: reg_rdata = 16'd0;
