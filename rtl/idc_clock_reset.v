// Reset synchronizers, soft resets and the BIST clock mux of the output macro's read side.
// rst_n asserts at once everywhere and releases on each domain's clock. Each soft reset condition is registered in
// clk_core. The pixel and pipeline resets are gated into their domains' synchronizers, so they assert at once and
// release on their own clocks. The output reset reaches clk_mm through two flops first, so that the FIFO's read side
// and the mm port stop and restart only at clk_mm edges, and the FIFO's write side enters reset only once its read
// side is seen in reset. The framer abandons its segment only while the output reset is requested (out_abandon);
// while the reset only waits for clk_mm to reach the read side (out_clear) it holds its FIFO write, as a full FIFO
// does. test_mode turns every soft reset off, leaving plain rst_n.
// While BIST runs the pipeline and output resets are held. The mux select only changes while the macro's read
// capture flops (rst_out_ram_n) are held in reset, and bist_clk_ack tells BIST when the requested clock is settled.
module idc_clock_reset (
  input  clk_core,
  input  clk_pix,
  input  clk_mm,
  input  rst_n,
  input  test_mode,
  input  ctrl_pix_rst,
  input  ctrl_pipe_rst,
  input  ctrl_out_rst,
  input  bist_busy,
  input  bist_clk_sel,
  output bist_clk_ack,
  output rst_core_n,
  output rst_pipe_n,
  output pix_clear,
  output rst_pix_n,
  output rst_outwr_n,
  output out_clear,
  output out_abandon,
  output rst_mm_n,
  output mm_stop,
  output clk_out_rd,
  output rst_out_rd_n,
  output rst_out_ram_n
);

  // chip reset
  idc_reset_sync u_sync_core (
    .clk(clk_core),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_core_n)
  );

  idc_reset_sync u_sync_mm (
    .clk(clk_mm),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_mm_n)
  );

  // soft reset conditions
  // out_req is the output reset as requested. out_hold stays up until the FIFO's read side is seen in reset, so an
  // output reset that is written and cleared while clk_mm is stopped still takes effect once clk_mm runs again.
  reg pipe_hold;
  reg pix_hold;
  reg out_req;
  reg out_hold;
  wire out_rd_running;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pipe_hold <= 1'b1;
      pix_hold <= 1'b1;
      out_req <= 1'b1;
      out_hold <= 1'b1;
    end else begin
      pipe_hold <= ctrl_pipe_rst | bist_busy;
      pix_hold <= ctrl_pix_rst | ctrl_pipe_rst | bist_busy;
      out_req <= ctrl_out_rst | ctrl_pipe_rst | bist_busy;
      out_hold <= ctrl_out_rst | ctrl_pipe_rst | bist_busy | (out_hold & out_rd_running);
    end
  end

  wire pipe_in_n = rst_n & (test_mode | ~pipe_hold);
  wire pix_in_n = rst_n & (test_mode | ~pix_hold);

  idc_reset_sync u_sync_pipe (
    .clk(clk_core),
    .rst_in_n(pipe_in_n),
    .test_mode(test_mode),
    .rst_out_n(rst_pipe_n)
  );

  idc_reset_sync u_sync_pix (
    .clk(clk_pix),
    .rst_in_n(pix_in_n),
    .test_mode(test_mode),
    .rst_out_n(rst_pix_n)
  );

  // Output reset. out_run_mm is 0 from the second clk_mm edge that sees out_hold at 1 until the second that sees
  // it at 0. It stops the mm port by a synchronous clear at the next clk_mm edge, and clears the FIFO's read side
  // just after the edge at which it falls.
  wire out_run_mm;

  idc_sync u_out_run_mm (
    .clk(clk_mm),
    .rst_n(rst_mm_n),
    .d(~out_hold),
    .q(out_run_mm)
  );

  assign mm_stop = ~test_mode & ~out_run_mm;

  wire out_rd_in_n = rst_n & (test_mode | out_run_mm);

  idc_reset_sync u_sync_out_rd (
    .clk(clk_out_rd),
    .rst_in_n(out_rd_in_n),
    .test_mode(test_mode),
    .rst_out_n(rst_out_rd_n)
  );

  // The write side waits for the read side: until the read side is seen in reset it keeps running, and the framer
  // writes nothing while out_clear is 1, so no pointer of a side in reset reaches a side that still runs.
  idc_sync u_out_rd_running (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(rst_out_rd_n),
    .q(out_rd_running)
  );

  wire outwr_in_n = rst_n & (test_mode | ~out_hold | out_rd_running);

  idc_reset_sync u_sync_outwr (
    .clk(clk_core),
    .rst_in_n(outwr_in_n),
    .test_mode(test_mode),
    .rst_out_n(rst_outwr_n)
  );

  // Keep pix_clear up until the clk_pix side is seen out of reset, so the core side of the pixel FIFO never
  // runs against a write side that is still held.
  wire pix_running;

  idc_sync u_pix_running (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(rst_pix_n),
    .q(pix_running)
  );

  assign pix_clear = pix_hold | ~pix_running;
  assign out_clear = out_hold | ~rst_outwr_n;
  assign out_abandon = out_req;

  // read side clock select
  wire on_core;
  wire on_mm;
  wire on_mm_seen;
  reg mux_sel;
  reg ram_hold;
  reg settle_1;
  reg settle_2;

  idc_sync u_on_mm (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(on_mm),
    .q(on_mm_seen)
  );

  wire switching = (bist_clk_sel != mux_sel) | (mux_sel & ~on_core) | (~mux_sel & ~on_mm_seen);

  // The select moves one cycle after ram_hold rises, so the read side is already in reset when the mux starts.
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mux_sel <= 1'b0;
      ram_hold <= 1'b1;
      settle_1 <= 1'b0;
      settle_2 <= 1'b0;
    end else begin
      ram_hold <= switching;
      if (ram_hold)
        mux_sel <= bist_clk_sel;
      settle_1 <= ~ram_hold & ~switching;
      settle_2 <= settle_1 & ~switching;
    end
  end

  assign bist_clk_ack = settle_2 & ~switching;

  idc_clock_mux u_clock_mux (
    .clk_mm(clk_mm),
    .clk_core(clk_core),
    .rst_mm_n(rst_mm_n),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .sel(mux_sel),
    .clk_out(clk_out_rd),
    .on_core(on_core),
    .on_mm(on_mm)
  );

  wire ram_in_n = rst_n & (test_mode | ~ram_hold);

  idc_reset_sync u_sync_out_ram (
    .clk(clk_out_rd),
    .rst_in_n(ram_in_n),
    .test_mode(test_mode),
    .rst_out_n(rst_out_ram_n)
  );

endmodule
