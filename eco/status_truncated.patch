diff -ruN a/rtl/idc_core.v b/rtl/idc_core.v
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
diff -ruN a/rtl/idc_regs.v b/rtl/idc_regs.v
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
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -128,7 +128,7 @@
                    skipped segment indices and flags, and recovery afterwards;
                    sign-off runs it twice, the second time with ``+seed=2``
 ``spi``            every register's reset value and bits, read-only registers,
-                   the reserved bit 2 of ``STATUS`` and ``IRQ_EN``, ``LINES``
+                   bit 2 of ``STATUS`` and ``IRQ_EN``, ``LINES``
                    rounding and clamping, W1C, ``IRQ_EN`` and ``irq``, unused
                    addresses that differ from a register's in one bit, writes
                    that might alias, cut and overlong transactions,
@@ -173,6 +173,50 @@
 sends the whole 512-line ``natural_full`` scene, about a million core cycles,
 and ``+test=case +case=NAME`` plays any case as it stands.
 
+Runs of STATUS.TRUNCATED
+------------------------
+
+Release 1.2 adds ``STATUS.TRUNCATED`` and its enable, bit 2 of ``IRQ_EN``. Four
+runs check them. Sign-off takes at most twelve runs, so the ``spi`` run goes on
+with all four after its own checks, and ``+test=status_bit2`` runs the four
+alone. The first three fail on the RTL of 1.1. Like every run, they see the chip only at its pins. Where a check depends
+on the exact clk_core cycle, the bench counts clk_core edges and takes the bit's
+edge from ``irq``, which rises one edge after it. To aim an SPI access at one
+edge, the bench holds ``spi_sck`` low before the 8th or 24th rising edge and
+raises it half a cycle after the fourth edge ahead. The timing run checks that
+aim through the fall of ``irq`` after a clear. The FIFO write of a header cannot
+be seen at the pins, so the rule that places the bit two edges after it is
+checked only through ``SEGS``, which must count the header at the bit's edge.
+These runs reach SPI through a single process, because Verilator inlines each
+call of a task with timing and every copy adds triggers that slow every run.
+
+======================  ==================================================================
+Run                     What it checks
+======================  ==================================================================
+``truncated``           ``IRQ_EN`` bit 2 beside the other bits, and three frames after
+                        whose every header the flag at the port, ``STATUS`` and ``irq``
+                        are compared: constant strips above, at and below ``LIMIT`` 128,
+                        ``LIMIT`` 0 on a natural, an empty and a constant strip with
+                        ``IRQ_EN`` bit 2 clear, and ``TRUNC`` and ``LIMIT`` written
+                        between the headers of one frame. Writes of 0 and 1 to bit 2 are
+                        checked beside ``BIST_REFUSED``
+``truncated_timing``    seven frames of one truncated strip. The first finds the edge at
+                        which ``irq`` rises, and each later one must repeat it. ``STATUS``
+                        and ``SEGS`` are read at the edge before it, where both must move,
+                        and at that edge. A clear at the edge before loses, one at the
+                        edge itself wins, and ``irq`` falls one edge after a clear
+``truncated_resets``    each soft reset alone, which keeps the bit, its enable and ``irq``.
+                        Output and pipeline resets over a truncated segment stopped in the
+                        FIFO keep the bit, and the segment never leaves. An output reset
+                        over a truncated header waiting in the framer leaves the bit
+                        clear. ``rst_n`` clears both, read from the first clk_core edge
+                        at which a read is served after it
+``reset_read``          reads of ``ID`` that start 1 ns after the first and second
+                        clk_core edge after ``rst_n``, which the slave must ignore, and
+                        reads of ``ID`` and ``LINES`` from the third edge, which it must
+                        serve
+======================  ==================================================================
+
 Faulty memory models
 ====================
 
diff -ruN a/tb/idc_tb.sv b/tb/idc_tb.sv
--- a/tb/idc_tb.sv
+++ b/tb/idc_tb.sv
@@ -26,11 +26,11 @@
 
   localparam int FRAME_ERR = 16'h0001;
   localparam int OVERRUN = 16'h0002;
-  localparam int RESERVED = 16'h0004;
+  localparam int TRUNCATED = 16'h0004;
   localparam int BIST_REFUSED = 16'h0008;
   localparam int BIST_DONE = 16'h0010;
   localparam int BIST_FAIL = 16'h0020;
-  localparam int STICKY = 16'h003B;
+  localparam int STICKY = 16'h003F;
   localparam int EVENTS = 16'h003F;
   localparam int BIST_BUSY = 16'h0100;
   localparam int IN_FRAME = 16'h0200;
@@ -96,6 +96,8 @@
   int seed;
   bit monitor_on;
   real reset_release_ns;
+  longint core_cycle;
+  event core_edge;
 
   function automatic void error(string text);
     errors++;
@@ -440,6 +442,7 @@
   int rx_pos;
   int rx_total;
   logic [15:0] rx_head[4];
+  logic [31:0] rx_heads[$];
   int segs_received;
   real last_halfword_ns;
   bit group_seen[int];
@@ -492,6 +495,7 @@
     int found;
     h0 = {rx_head[0], rx_head[1]};
     h1 = {rx_head[2], rx_head[3]};
+    rx_heads.push_back(h1);
     rx_total = 4 + 2 * ((h1[15:0] + 3) / 4);
     rx_bad = 1'b0;
     rx_has_entry = 1'b0;
@@ -794,7 +798,7 @@
   end
 
   task automatic spi_transfer(input bit write, input int addr, input int wdata, output logic [15:0] rdata,
-                              input int bits = 24);
+                              input int bits = 24, input longint key_cycle = -1);
     logic [23:0] frame;
     wait (!spi_busy);
     spi_busy = 1'b1;
@@ -805,6 +809,12 @@
     spi_cs_n = 1'b0;
     #(SPI_HALF);
     for (int i = 0; i < bits; i++) begin
+      // hold spi_sck low before the edge that reads or writes, then raise it half a cycle after edge key_cycle
+      if (key_cycle >= 0 && i == (write ? 23 : 7)) begin
+        while (core_cycle < key_cycle)
+          @(core_edge);
+        #(core_period / 2);
+      end
       spi_sck = 1'b1;
       if (i < 8 && monitor_on && rst_n === 1'b1 && spi_miso !== 1'b0)
         error($sformatf("spi_miso is %b during bit %0d of a transaction", spi_miso, i));
@@ -993,6 +1003,80 @@
   endfunction
 
   // ------------------------------------------------------------------
+  // clk_core edges, irq and the SPI process of the status runs
+
+  // Edge n of clk_core is its nth rising edge. At each edge the bench sees irq as the edge before
+  // left it.
+  longint irq_rise_edge;
+  longint irq_fall_edge;
+  int irq_rises;
+  int irq_falls;
+  logic irq_seen;
+
+  always @(posedge clk_core) begin
+    core_cycle++;
+    if (irq === 1'b1 && irq_seen !== 1'b1) begin
+      irq_rise_edge = core_cycle - 1;
+      irq_rises++;
+    end
+    if (irq !== 1'b1 && irq_seen === 1'b1) begin
+      irq_fall_edge = core_cycle - 1;
+      irq_falls++;
+    end
+    irq_seen = irq;
+    -> core_edge;
+  end
+
+  // The status runs reach SPI through this one process. Verilator inlines a task with timing at
+  // every call, and each copy brings wait triggers that every evaluation checks, whichever run is
+  // going, so these runs keep their SPI traffic in one copy.
+  event bus_request;
+  event bus_done;
+  bit request_write;
+  int request_addr;
+  int request_data;
+  longint request_key;
+  logic [15:0] request_value;
+
+  initial
+    forever begin
+      @(bus_request);
+      spi_transfer(request_write, request_addr, request_data, request_value, 24, request_key);
+      -> bus_done;
+    end
+
+  // The slave synchronizes spi_sck in two flops and acts on the edge after that, so a write
+  // takes effect, and a read samples its register, at the third clk_core edge after the first one
+  // that sees the key spi_sck edge high. An access aimed at edge at_edge raises that spi_sck edge
+  // half a cycle after edge at_edge - 4. The timing run checks the aim against irq.
+  task automatic bus_access(input bit write, input int addr, input int data, output logic [15:0] value,
+                            input longint at_edge);
+    request_write = write;
+    request_addr = addr;
+    request_data = data;
+    request_key = at_edge < 0 ? -1 : at_edge - 4;
+    -> bus_request;
+    @(bus_done);
+    value = request_value;
+  endtask
+
+  task automatic bus_write(input int addr, input int value, input longint at_edge = -1);
+    logic [15:0] unused;
+    bus_access(1'b1, addr, value, unused, at_edge);
+  endtask
+
+  task automatic bus_read(input int addr, output logic [15:0] value, input longint at_edge = -1);
+    bus_access(1'b0, addr, 0, value, at_edge);
+  endtask
+
+  task automatic bus_check(input int addr, input int value, input string what, input int mask = 16'hFFFF);
+    logic [15:0] seen;
+    bus_read(addr, seen);
+    if ((seen & mask) !== (value & mask))
+      error($sformatf("%s: %s reads %04h, expected %04h under mask %04h", what, reg_name(addr), seen, value & 16'hFFFF, mask));
+  endtask
+
+  // ------------------------------------------------------------------
   // Runs
 
   task automatic run_workload();
@@ -1114,7 +1198,7 @@
       end
     join
     wait_drain();
-    expect_status(0, "after the natural frames");
+    expect_status(TRUNCATED, "after the natural frames");
     check_segs(segs_received, "after the natural frames");
   endtask
 
@@ -1232,17 +1316,17 @@
     reg_write(REG_LIMIT, 16'h5A5A);
     check_reg(REG_LIMIT, 16'h5A5A, "LIMIT");
     reg_write(REG_IRQ_EN, 16'hFFFF);
-    check_reg(REG_IRQ_EN, STICKY, "IRQ_EN unused and reserved bits");
+    check_reg(REG_IRQ_EN, EVENTS, "IRQ_EN unused bits");
     reg_write(REG_IRQ_EN, 16'h0015);
-    check_reg(REG_IRQ_EN, 16'h0011, "IRQ_EN with the reserved bit written");
+    check_reg(REG_IRQ_EN, 16'h0015, "IRQ_EN with TRUNCATED written");
     if (irq !== 1'b0)
       error("irq is set with no status bit");
     reg_write(REG_BIST, 16'hFFFE);
     check_reg(REG_BIST, 0, "BIST unused bits");
     reg_write(REG_STATUS, 16'hFFFF);
     check_reg(REG_STATUS, 0, "STATUS after writing ones");
-    reg_write(REG_STATUS, RESERVED);
-    check_reg(REG_STATUS, 0, "STATUS after writing its reserved bit");
+    reg_write(REG_STATUS, TRUNCATED);
+    check_reg(REG_STATUS, 0, "STATUS after writing 1 to a clear TRUNCATED");
 
     // LINES rounding and clamping
     foreach (lines_in[i]) begin
@@ -1260,7 +1344,7 @@
     check_reg(REG_CTRL, 0, "CTRL after writes to unused addresses");
     check_reg(REG_LINES, 24, "LINES after writes to unused addresses");
     check_reg(REG_LIMIT, 16'h5A5A, "LIMIT after writes to unused addresses");
-    check_reg(REG_IRQ_EN, 16'h0011, "IRQ_EN after writes to unused addresses");
+    check_reg(REG_IRQ_EN, 16'h0015, "IRQ_EN after writes to unused addresses");
     check_reg(REG_STATUS, 0, "STATUS after writes to unused addresses");
 
     // cut and overlong transactions
@@ -1302,7 +1386,7 @@
     reg_write(REG_IRQ_EN, BIST_REFUSED);
     if (irq !== 1'b1)
       error("irq is not set by BIST_REFUSED with IRQ_EN bit 3 set");
-    reg_write(REG_IRQ_EN, OVERRUN | RESERVED | BIST_DONE | BIST_FAIL);
+    reg_write(REG_IRQ_EN, OVERRUN | TRUNCATED | BIST_DONE | BIST_FAIL);
     if (irq !== 1'b0)
       error("irq is set with no enabled status bit");
     reg_write(REG_IRQ_EN, FRAME_ERR);
@@ -1915,7 +1999,7 @@
     void'(expect_frame(5, 8, 0, 1, 1'b1, 0));
     drive_frame(8);
     wait_drain();
-    expect_status(0, "after the frame formats");
+    expect_status(TRUNCATED, "after the frame formats");
     check_segs(segs_received, "after the frame formats");
   endtask
 
@@ -2025,6 +2109,482 @@
     check_segs(1, "after a frame that follows BIST");
   endtask
 
+  // ------------------------------------------------------------------
+  // STATUS.TRUNCATED
+
+  int port_first;
+  int segs_first;
+  longint rise_offset;
+
+  // Headers of the next frame count from here, at the port and in SEGS
+  task automatic mark_frame();
+    logic [15:0] value;
+    port_first = rx_heads.size();
+    bus_read(REG_SEGS, value);
+    segs_first = value;
+  endtask
+
+  task automatic bus_format(input int lines, input bit trunc, input int limit);
+    bus_write(REG_LINES, lines);
+    bus_write(REG_LIMIT, limit);
+    bus_write(REG_CTRL, trunc ? TRUNC : 0);
+  endtask
+
+  // Waits for header `strip` of the frame at the port, then checks its truncated flag, STATUS and
+  // irq. The bit must hold the flag, or stay set when it was left set. SEGS shows that the checks
+  // ended before the next header was counted.
+  task automatic check_flag(input int strip, input bit flag, input bit was_set, input bit irq_enabled,
+                            input bit clear, input string what);
+    logic [15:0] status;
+    logic [31:0] h1;
+    real start;
+    start = $realtime;
+    while (rx_heads.size() <= port_first + strip && $realtime - start < 300_000)
+      #(100);
+    if (rx_heads.size() <= port_first + strip) begin
+      error($sformatf("%s: no header at the port", what));
+      return;
+    end
+    h1 = rx_heads[port_first + strip];
+    if (h1[27] !== flag)
+      error($sformatf("%s: H1 %08h has the truncated flag %b, expected %b", what, h1, h1[27], flag));
+    bus_read(REG_STATUS, status);
+    if (!was_set && status[2] !== h1[27])
+      error($sformatf("%s: STATUS.TRUNCATED is %b and the header's flag %b", what, status[2], h1[27]));
+    if ((status & EVENTS) !== (flag || was_set ? TRUNCATED : 0))
+      error($sformatf("%s: STATUS reads %04h, expected %04h under mask %04h", what, status,
+                      flag || was_set ? TRUNCATED : 0, EVENTS));
+    if (irq !== (irq_enabled && (flag || was_set)))
+      error($sformatf("%s: irq is %b with STATUS %04h and IRQ_EN bit 2 %b", what, irq, status, irq_enabled));
+    bus_check(REG_SEGS, segs_first + strip + 1, {what, ", SEGS before the next header"});
+    if (clear) begin
+      bus_write(REG_STATUS, TRUNCATED);
+      bus_check(REG_STATUS, 0, {what, ", then cleared"}, EVENTS);
+      if (irq !== 1'b0)
+        error($sformatf("%s: irq stays set after TRUNCATED was cleared", what));
+    end
+  endtask
+
+  task automatic run_truncated();
+    int segs_start;
+    int nat;
+    int serial;
+    int rises;
+    nat = load_case("natural_full");
+    if (nat < 0)
+      return;
+    chip_reset();
+    #(100);
+    segs_start = segs_received;
+
+    // IRQ_EN bit 2 beside the others
+    bus_write(REG_IRQ_EN, TRUNCATED);
+    bus_check(REG_IRQ_EN, TRUNCATED, "IRQ_EN with TRUNCATED alone");
+    bus_write(REG_IRQ_EN, 16'hFFFF);
+    bus_check(REG_IRQ_EN, EVENTS, "IRQ_EN after writing ones");
+    bus_write(REG_IRQ_EN, EVENTS & ~TRUNCATED);
+    bus_check(REG_IRQ_EN, EVENTS & ~TRUNCATED, "IRQ_EN with TRUNCATED cleared");
+    if (irq !== 1'b0)
+      error("irq is set with every status bit clear");
+
+    // One limit against strips above, at and below it. Constant strips of 4, 2, 1 and 0 code to
+    // 184, 128, 72 and 0 bytes, and the stream checker holds every count and flag to that.
+    bus_write(REG_IRQ_EN, TRUNCATED);
+    bus_format(24, 1'b1, 128);
+    frame_src[0] = const_strip(4);
+    frame_src[1] = const_strip(2);
+    frame_src[2] = const_strip(1);
+    void'(expect_frame(0, 24, 0, 3, 1'b1, 128));
+    mark_frame();
+    fork
+      drive_frame(24);
+      begin
+        check_flag(0, 1'b1, 1'b0, 1'b1, 1'b1, "184 bytes at LIMIT 128");
+        check_flag(1, 1'b0, 1'b0, 1'b1, 1'b1, "128 bytes at LIMIT 128");
+        check_flag(2, 1'b0, 1'b0, 1'b1, 1'b1, "72 bytes at LIMIT 128");
+      end
+    join
+    wait_drain();
+
+    // LIMIT 0 cuts every segment with a coded byte, and irq stays 0 without IRQ_EN bit 2
+    bus_write(REG_IRQ_EN, EVENTS & ~TRUNCATED);
+    bus_format(24, 1'b1, 0);
+    frame_src[0] = case_strip(nat, 0, 3);
+    frame_src[1] = const_strip(0);
+    frame_src[2] = const_strip(1);
+    void'(expect_frame(1, 24, 0, 3, 1'b1, 0));
+    mark_frame();
+    rises = irq_rises;
+    fork
+      drive_frame(24);
+      begin
+        check_flag(0, 1'b1, 1'b0, 1'b0, 1'b1, "natural strip at LIMIT 0");
+        check_flag(1, 1'b0, 1'b0, 1'b0, 1'b0, "empty strip at LIMIT 0");
+        check_flag(2, 1'b1, 1'b0, 1'b0, 1'b0, "72 bytes at LIMIT 0");
+      end
+    join
+    wait_drain();
+    if (irq_rises != rises)
+      error("irq rose in the LIMIT 0 frame with IRQ_EN bit 2 clear");
+
+    // writing 0 to bit 2 leaves it, writing 1 clears it alone
+    bus_write(REG_BIST, 1);
+    bus_check(REG_STATUS, TRUNCATED | BIST_REFUSED, "STATUS with a refused BIST start beside TRUNCATED", EVENTS);
+    if (irq !== 1'b1)
+      error("irq is not set by BIST_REFUSED");
+    bus_write(REG_STATUS, EVENTS & ~TRUNCATED);
+    bus_check(REG_STATUS, TRUNCATED, "STATUS after writing 0 to TRUNCATED and 1 to the other bits", EVENTS);
+    if (irq !== 1'b0)
+      error("irq is set by TRUNCATED with IRQ_EN bit 2 clear");
+    bus_write(REG_IRQ_EN, TRUNCATED);
+    if (irq !== 1'b1)
+      error("irq is not set when IRQ_EN bit 2 is written under TRUNCATED");
+    bus_write(REG_BIST, 1);
+    bus_write(REG_STATUS, TRUNCATED);
+    bus_check(REG_STATUS, BIST_REFUSED, "STATUS after writing 1 to TRUNCATED alone", EVENTS);
+    if (irq !== 1'b0)
+      error("irq stays set after TRUNCATED was cleared");
+    bus_check(REG_IRQ_EN, TRUNCATED, "IRQ_EN after the status writes");
+    bus_write(REG_STATUS, BIST_REFUSED);
+    bus_check(REG_STATUS, 0, "STATUS after clearing BIST_REFUSED", EVENTS);
+
+    // TRUNC and LIMIT written between the headers of one frame, and a flag of 0 under a set bit
+    bus_format(32, 1'b1, 100);
+    frame_src[0] = const_strip(4);
+    frame_src[1] = const_strip(4);
+    frame_src[2] = case_strip(nat, 0, 1);
+    frame_src[3] = case_strip(nat, 0, 2);
+    serial = expect_frame(2, 32, 0, 4, 1'b1, 100);
+    change_limit(serial, 1, 1'b0, 100);
+    change_limit(serial, 2, 1'b1, 4000);
+    change_limit(serial, 3, 1'b1, 0);
+    mark_frame();
+    fork
+      drive_frame(32);
+      begin
+        check_flag(0, 1'b1, 1'b0, 1'b1, 1'b0, "184 bytes at LIMIT 100");
+        bus_write(REG_CTRL, 0);
+        check_flag(1, 1'b0, 1'b1, 1'b1, 1'b1, "TRUNC cleared after the first header");
+        bus_write(REG_LIMIT, 4000);
+        bus_write(REG_CTRL, TRUNC);
+        check_flag(2, 1'b0, 1'b0, 1'b1, 1'b1, "TRUNC set again with LIMIT 4000");
+        if (rx_pos == 0)
+          error("the natural segment had left before LIMIT was written");
+        bus_write(REG_LIMIT, 0);
+        check_flag(3, 1'b1, 1'b0, 1'b1, 1'b1, "LIMIT 0 written while the segment before went out");
+      end
+    join
+    wait_drain();
+    bus_check(REG_STATUS, 0, "STATUS at the end of the truncation frames", EVENTS);
+    bus_check(REG_SEGS, segs_received - segs_start, "SEGS at the end of the truncation frames");
+  endtask
+
+  // One 8-line frame of a constant strip that is cut at LIMIT 100, and an access aimed at an edge
+  // counted from the edge at which irq rises. The first frame of a run finds how far that edge
+  // lies from the strip's last pixel, and every later one must repeat it.
+  task automatic timed_frame(input int index, input bit write, input int addr, input int data,
+                             input int after_rise, output longint rise, output logic [15:0] value);
+    longint anchor;
+    int rises;
+    rises = irq_rises;
+    value = 'x;
+    frame_src[0] = const_strip(4);
+    void'(expect_frame(index, 8, 0, 1, 1'b1, 100));
+    pix_strips_done = 0;
+    fork
+      drive_frame(8);
+      begin
+        while (pix_strips_done < 1)
+          @(core_edge);
+        anchor = core_cycle;
+        if (rise_offset >= 0)
+          bus_access(write, addr, data, value, anchor + rise_offset + after_rise);
+      end
+    join
+    wait_drain();
+    rise = irq_rise_edge;
+    if (irq_rises != rises + 1)
+      error($sformatf("frame %0d: irq rose %0d times, expected once", index, irq_rises - rises));
+    else if (rise_offset < 0) begin
+      rise_offset = rise - anchor;
+      info($sformatf("irq rises %0d core cycles after the strip's last pixel", rise_offset));
+    end else if (rise != anchor + rise_offset)
+      error($sformatf("frame %0d: irq rose at core edge %0d, %0d cycles after the last pixel, not %0d",
+                      index, rise, rise - anchor, rise_offset));
+  endtask
+
+  // The pins show no FIFO write, so the run takes the bit's edge from irq, which rises one edge
+  // after it. Step 0 finds the edge R at which irq rises and checks the aim of a write through
+  // the irq fall that a clear gives. Steps 1 to 4 read STATUS and SEGS at R - 1, where the bit and
+  // the count must both move, and at R. Steps 5 and 6 clear the bit at R - 1, where the header's
+  // event wins, and at R, where the clear does. A read returns what its register held in the cycle
+  // before its sample edge.
+  task automatic run_truncated_timing();
+    int segs_start;
+    bit writes[7] = '{0, 0, 0, 0, 0, 1, 1};
+    int addrs[7] = '{REG_STATUS, REG_STATUS, REG_STATUS, REG_SEGS, REG_SEGS, REG_STATUS, REG_STATUS};
+    int after[7] = '{0, -1, 0, -1, 0, -1, 0};
+    longint rise;
+    longint clear_edge;
+    logic [15:0] value;
+    int segs;
+    int falls;
+    chip_reset();
+    #(100);
+    segs_start = segs_received;
+    rise_offset = -1;
+    bus_format(8, 1'b1, 100);
+    bus_write(REG_IRQ_EN, TRUNCATED);
+    for (int step = 0; step < 7; step++) begin
+      bus_read(REG_SEGS, value);
+      segs = value;
+      falls = irq_falls;
+      timed_frame(step, writes[step], addrs[step], writes[step] ? TRUNCATED : 0, after[step], rise, value);
+      if (rise_offset < 0)
+        return;
+      case (step)
+        0: begin
+          bus_check(REG_STATUS, TRUNCATED, "STATUS after the first frame", EVENTS);
+          clear_edge = core_cycle + 400;
+          bus_write(REG_STATUS, TRUNCATED, clear_edge);
+          if (irq_fall_edge != clear_edge + 1)
+            error($sformatf("irq fell at core edge %0d after a clear aimed at %0d, expected %0d",
+                            irq_fall_edge, clear_edge, clear_edge + 1));
+        end
+        1, 2:
+          if (value[2] !== (step == 2))
+            error($sformatf("STATUS sampled at core edge %0d, irq rising at %0d, reads %04h",
+                            rise + after[step], rise, value));
+        3, 4:
+          if (value !== 16'(segs + step - 3))
+            error($sformatf("SEGS sampled at core edge %0d, irq rising at %0d, reads %0d, expected %0d",
+                            rise + after[step], rise, value, segs + step - 3));
+        5: begin
+          bus_check(REG_STATUS, TRUNCATED, "STATUS after a clear at the edge that counted the header", EVENTS);
+          if (irq !== 1'b1 || irq_falls != falls)
+            error("irq fell after a clear at the edge that counted the header");
+        end
+        6: begin
+          bus_check(REG_STATUS, 0, "STATUS after a clear one edge after the header was counted", EVENTS);
+          if (irq_fall_edge != rise + 1)
+            error($sformatf("irq fell at core edge %0d after the clear at %0d, expected %0d", irq_fall_edge, rise, rise + 1));
+        end
+      endcase
+      bus_write(REG_STATUS, TRUNCATED);
+    end
+    bus_check(REG_SEGS, segs_received - segs_start, "SEGS after the timed frames");
+  endtask
+
+  // rst_n for its minimum time, then a read whose spi_cs_n falls in the first clk_core cycle after
+  // rst_n rises
+  // After rst_n the SPI slave must see spi_cs_n high at its first two clk_core edges. A read
+  // that starts earlier is ignored and MISO stays 0; one that starts at the third is served.
+  localparam int FIRST_SERVED_EDGE = 3;
+
+  // rst_n, then a read whose spi_cs_n falls 1 ns after the given clk_core edge after the release
+  task automatic reset_then_read(input int addr, input int edges, output logic [15:0] value);
+    rst_n = 1'b0;
+    #(RST_LOW);
+    if (irq !== 1'b0)
+      error("irq is not 0 while rst_n is low");
+    @(core_edge);
+    #(core_period / 2);
+    rst_n = 1'b1;
+    reset_release_ns = $realtime;
+    repeat (edges)
+      @(core_edge);
+    #(1);
+    bus_read(addr, value);
+  endtask
+
+  function automatic string reset_name(int bits);
+    case (bits)
+      PIX_RST: return "PIX_RST";
+      PIPE_RST: return "PIPE_RST";
+      OUT_RST: return "OUT_RST";
+      default: return $sformatf("CTRL %04h", bits);
+    endcase
+  endfunction
+
+  // A truncated segment stopped at the port, then flushed by a soft reset. irq rises once its
+  // header is counted.
+  task automatic flush_truncated(input int bits);
+    logic [15:0] value;
+    int segs;
+    int heads;
+    int falls;
+    int serial;
+    real start;
+    string what;
+    what = $sformatf("%s over a truncated segment in the FIFO", reset_name(bits));
+    bus_write(REG_STATUS, TRUNCATED);
+    bus_check(REG_STATUS, 0, {"STATUS before ", what}, EVENTS);
+    bus_read(REG_SEGS, value);
+    segs = value;
+    heads = rx_heads.size();
+    ready_mode = READY_STOP;
+    frame_src[0] = const_strip(4);
+    serial = expect_frame(0, 8, 0, 1, 1'b1, 100);
+    forget_strips(serial, 0);
+    drive_frame(8);
+    start = $realtime;
+    while (irq !== 1'b1 && $realtime - start < 300_000)
+      @(core_edge);
+    #(5000);
+    if (mm_valid !== 1'b1)
+      error($sformatf("%s: the segment is not waiting at the port", what));
+    bus_check(REG_STATUS, TRUNCATED, {"STATUS before ", what}, EVENTS);
+    bus_check(REG_SEGS, segs + 1, {"SEGS before ", what});
+    falls = irq_falls;
+    bus_write(REG_CTRL, TRUNC | bits);
+    bus_write(REG_CTRL, TRUNC);
+    ready_mode = READY_ALWAYS;
+    bus_check(REG_STATUS, TRUNCATED, {"STATUS after ", what}, EVENTS);
+    bus_check(REG_SEGS, bits == PIPE_RST ? 0 : segs + 1, {"SEGS after ", what});
+    if (irq !== 1'b1 || irq_falls != falls)
+      error($sformatf("irq fell during %s", what));
+    #(20_000);
+    if (rx_heads.size() != heads || mm_valid !== 1'b0)
+      error($sformatf("%s: the flushed segment left the chip", what));
+  endtask
+
+  task automatic run_truncated_resets();
+    int resets[3] = '{PIX_RST, PIPE_RST, OUT_RST};
+    int noise;
+    int serial;
+    int segs;
+    int falls;
+    logic [15:0] value;
+    noise = load_case("workload");
+    if (noise < 0)
+      return;
+    chip_reset();
+    #(100);
+    bus_format(8, 1'b1, 100);
+    bus_write(REG_IRQ_EN, TRUNCATED);
+    frame_src[0] = const_strip(4);
+    void'(expect_frame(0, 8, 0, 1, 1'b1, 100));
+    drive_frame(8);
+    wait_drain();
+    bus_check(REG_STATUS, TRUNCATED, "STATUS after a truncated segment", EVENTS);
+
+    // Each soft reset alone keeps the bit, its enable and irq. The reads follow the write that
+    // ends the reset at the shortest spacing that SPI allows, which is as near as a read can come.
+    foreach (resets[i]) begin
+      string name;
+      name = reset_name(resets[i]);
+      bus_read(REG_SEGS, value);
+      segs = value;
+      falls = irq_falls;
+      bus_write(REG_CTRL, TRUNC | resets[i]);
+      bus_check(REG_STATUS, TRUNCATED, {"STATUS while ", name, " is held"}, EVENTS);
+      bus_check(REG_IRQ_EN, TRUNCATED, {"IRQ_EN while ", name, " is held"});
+      bus_write(REG_CTRL, TRUNC);
+      bus_check(REG_STATUS, TRUNCATED, {"STATUS in the first read after ", name}, EVENTS);
+      bus_check(REG_IRQ_EN, TRUNCATED, {"IRQ_EN after ", name});
+      bus_check(REG_SEGS, resets[i] == PIPE_RST ? 0 : segs, {"SEGS after ", name});
+      if (irq !== 1'b1 || irq_falls != falls)
+        error($sformatf("irq fell during %s", name));
+    end
+
+    // output and pipeline resets after a truncated header entered the FIFO
+    flush_truncated(OUT_RST);
+    flush_truncated(PIPE_RST);
+
+    // A truncated header that waits in the framer behind a full FIFO never enters it, so the
+    // output reset that drops it leaves the bit clear and SEGS without it. The port stops with
+    // 518 words of the noise segment left, as in reset_stall, and OVERRUN stays clear, so the
+    // strip was not dropped.
+    bus_write(REG_STATUS, TRUNCATED);
+    bus_format(16, 1'b1, 16'h2000);
+    bus_read(REG_SEGS, value);
+    segs = value;
+    frame_src[0] = case_strip(noise, 0, 0);
+    frame_src[1] = const_strip(4);
+    serial = expect_frame(0, 16, 0, 2, 1'b1, 16'h2000);
+    forget_strips(serial, 1, 1);
+    mark_frame();
+    stop_uid = frame_uid[0];
+    stop_left = 2 * 518;
+    fork
+      drive_frame(16);
+      begin
+        wait (pix_strips_done >= 1);
+        ready_mode = READY_UNTIL;
+        wait (rx_heads.size() > port_first);
+        bus_write(REG_LIMIT, 100);
+        wait (ready_mode == READY_STOP);
+        wait (pix_strips_done >= 2);
+        #(20_000);
+        bus_check(REG_SEGS, segs + 1, "SEGS with a truncated header waiting in the framer");
+        bus_check(REG_STATUS, 0, "STATUS with a truncated header waiting in the framer", EVENTS);
+        bus_write(REG_CTRL, TRUNC | OUT_RST);
+        ready_mode = READY_ALWAYS;
+        bus_write(REG_CTRL, TRUNC);
+      end
+    join
+    wait_drain();
+    bus_check(REG_STATUS, 0, "STATUS after an output reset dropped a waiting truncated header", EVENTS);
+    bus_check(REG_SEGS, segs + 1, "SEGS after an output reset dropped a waiting truncated header");
+
+    // rst_n clears the bit and its enable
+    bus_check(REG_IRQ_EN, TRUNCATED, "IRQ_EN before rst_n");
+    reset_then_read(REG_STATUS, FIRST_SERVED_EDGE, value);
+    if ((value & EVENTS) !== 0)
+      error($sformatf("STATUS read in the first cycle served after rst_n returns %04h", value));
+    bus_check(REG_STATUS, 0, "STATUS after rst_n", EVENTS);
+    bus_check(REG_IRQ_EN, 0, "IRQ_EN after rst_n");
+    if (irq !== 1'b0)
+      error("irq is set after rst_n");
+    bus_write(REG_IRQ_EN, TRUNCATED);
+    bus_check(REG_IRQ_EN, TRUNCATED, "IRQ_EN before the second rst_n");
+    reset_then_read(REG_IRQ_EN, FIRST_SERVED_EDGE, value);
+    if (value !== 16'h0000)
+      error($sformatf("IRQ_EN read in the first cycle served after rst_n returns %04h", value));
+    bus_check(REG_IRQ_EN, 0, "IRQ_EN after the second rst_n");
+  endtask
+
+  task automatic run_reset_read();
+    logic [15:0] value;
+    chip_reset();
+    #(100);
+    for (int edges = 1; edges < FIRST_SERVED_EDGE; edges++) begin
+      reset_then_read(REG_ID, edges, value);
+      if (value !== 16'h0000)
+        error($sformatf("ID read from clk_core edge %0d after rst_n returns %04h, not ignored", edges, value));
+    end
+    reset_then_read(REG_ID, FIRST_SERVED_EDGE, value);
+    if (value !== 16'h1DC1)
+      error($sformatf("ID read from clk_core edge %0d after rst_n returns %04h, not 1DC1", FIRST_SERVED_EDGE, value));
+    bus_write(REG_LINES, 16);
+    reset_then_read(REG_LINES, FIRST_SERVED_EDGE, value);
+    if (value !== 16'd512)
+      error($sformatf("LINES read from clk_core edge %0d after rst_n returns %0d, not 512", FIRST_SERVED_EDGE, value));
+    bus_check(REG_ID, 16'h1DC1, "ID in a later read");
+  endtask
+
+  // The status runs go in a process of their own. Verilator compiles each process as one
+  // function, and the build time of the main one grows faster than its size.
+  bit status_go;
+  bit status_done;
+
+  initial begin
+    wait (status_go);
+    case (test_name)
+      "truncated": run_truncated();
+      "truncated_timing": run_truncated_timing();
+      "truncated_resets": run_truncated_resets();
+      "reset_read": run_reset_read();
+      "spi", "status_bit2": begin
+        run_truncated();
+        run_truncated_timing();
+        run_truncated_resets();
+        run_reset_read();
+      end
+    endcase
+    status_done = 1'b1;
+  end
+
   // Every frame of a case as it stands, from the given frame index
   task automatic play_case(input int slot, input int index);
     int strips;
@@ -2123,6 +2683,15 @@
     spi_busy = 1'b0;
     spi_reset_seen = 1'b0;
     spi_effect_ns = 0;
+    core_cycle = 0;
+    irq_seen = 1'b0;
+    irq_rise_edge = -1;
+    irq_fall_edge = -1;
+    irq_rises = 0;
+    irq_falls = 0;
+    rise_offset = -1;
+    status_go = 1'b0;
+    status_done = 1'b0;
     foreach (frame_uid[s])
       frame_uid[s] = -1;
 
@@ -2133,8 +2702,9 @@
     void'($urandom(seed));
     case (test_name)
       "workload": timeout_us = 1000;
-      "spi": timeout_us = 2500;
+      "spi": timeout_us = 10000;
       "bist": timeout_us = 3000;
+      "status_bit2": timeout_us = 8000;
       "reset_pipe": timeout_us = 5000;
       "full", "case": timeout_us = 20000;
       default: timeout_us = 4000;
@@ -2161,7 +2731,11 @@
       "workload": run_workload();
       "natural": run_natural();
       "stalls": run_stalls();
-      "spi": run_spi();
+      "spi": begin
+        run_spi();
+        status_go = 1'b1;
+        wait (status_done);
+      end
       "reset_pix": run_reset_pix();
       "reset_pipe": run_reset_pipe();
       "reset_out": run_reset_out();
@@ -2169,6 +2743,10 @@
       "framing": run_framing();
       "frames": run_frames();
       "bist": run_bist();
+      "truncated", "truncated_timing", "truncated_resets", "reset_read", "status_bit2": begin
+        status_go = 1'b1;
+        wait (status_done);
+      end
       "full": run_case("natural_full");
       "case": begin
         if (!$value$plusargs("case=%s", case_name))
