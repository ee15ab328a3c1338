// Register file behind the SPI slave, with the status bits, the interrupt and the BIST start.
// Writes arrive as one reg_wr pulse with address and data, and reads are a plain mux on reg_addr that the SPI slave
// samples. Status events set their sticky bit even when a write clears it in the same cycle.
module idc_regs (
  input             clk,
  input             rst_n,
  input             scan_en,
  input      [6:0]  reg_addr,
  input             reg_wr,
  input      [15:0] reg_wdata,
  output reg [15:0] reg_rdata,
  output            ctrl_pix_rst,
  output            ctrl_pipe_rst,
  output            ctrl_out_rst,
  output            ctrl_trunc,
  output     [9:0]  ctrl_lines,
  output     [15:0] ctrl_limit,
  input             ev_frame_err,
  input             ev_overrun,
  input             ev_segment,
  input             header_truncated,
  input             in_frame,
  output reg        bist_start,
  input             bist_busy,
  input             bist_done,
  input             bist_fail,
  input      [3:0]  bist_macro,
  output reg        irq
);

  localparam A_ID = 7'h00;
  localparam A_CTRL = 7'h01;
  localparam A_LINES = 7'h02;
  localparam A_LIMIT = 7'h03;
  localparam A_STATUS = 7'h04;
  localparam A_IRQ_EN = 7'h05;
  localparam A_BIST = 7'h06;
  localparam A_SEGS = 7'h07;

  reg [3:0]  ctrl;
  reg [6:0]  strips;
  reg [15:0] limit;
  // STATUS and IRQ_EN bits 5:3 and 1:0
  reg [4:0]  status;
  reg [4:0]  irq_en;
  // bit 2, added in release 1.2 on spare flops
  reg        status_truncated;
  reg        irq_en_truncated;
  reg [15:0] segs;

  wire wr_ctrl = reg_wr & (reg_addr == A_CTRL);
  wire wr_lines = reg_wr & (reg_addr == A_LINES);
  wire wr_limit = reg_wr & (reg_addr == A_LIMIT);
  wire wr_status = reg_wr & (reg_addr == A_STATUS);
  wire wr_irq_en = reg_wr & (reg_addr == A_IRQ_EN);
  wire wr_bist = reg_wr & (reg_addr == A_BIST) & reg_wdata[0];

  // LINES kept as strips, rounded down and held to 1..64
  wire [6:0] strips_written = (reg_wdata[15:3] == 13'd0) ? 7'd1 : (reg_wdata[15:9] != 7'd0) ? 7'd64 : {1'b0, reg_wdata[8:3]};

  // BIST start
  wire bist_accept = ctrl[1] & ctrl[2] & ~bist_busy;
  wire bist_refused = wr_bist & ~bist_accept;

  // The settings change only on a write, so their clock runs only then. It also runs in
  // reset, because a two-state simulation that starts in reset sees no edge of rst_n and
  // applies the reset values only on a clock edge.
  wire config_enable = reg_wr | ~rst_n;
  wire config_clock;

  idc_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_enable),
    .scan_en(scan_en),
    .gclk(config_clock)
  );

  always @(posedge config_clock or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= 4'd0;
      strips <= 7'd64;
      limit <= 16'h2000;
      irq_en <= 5'd0;
      irq_en_truncated <= 1'b0;
    end else begin
      if (wr_ctrl)
        ctrl <= reg_wdata[3:0];
      if (wr_lines)
        strips <= strips_written;
      if (wr_limit)
        limit <= reg_wdata;
      if (wr_irq_en) begin
        irq_en <= {reg_wdata[5:3], reg_wdata[1:0]};
        irq_en_truncated <= reg_wdata[2];
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bist_start <= 1'b0;
    else
      bist_start <= wr_bist & bist_accept;
  end

  // A pipeline reset holds the pixel interface in reset, so it cannot flag the frame it
  // cuts. The flag is raised here when the reset bit is set during a frame.
  wire pipe_cut = wr_ctrl & reg_wdata[1] & ~ctrl[1] & in_frame;

  // sticky status, events win over a clear
  wire [4:0] status_set = {bist_done & bist_fail, bist_done, bist_refused, ev_overrun, ev_frame_err | pipe_cut};
  wire [4:0] status_clear = wr_status ? {reg_wdata[5:3], reg_wdata[1:0]} : 5'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 5'd0;
      irq <= 1'b0;
    end else begin
      status <= status_set | (status & ~status_clear);
      irq <= |(status & irq_en) | (status_truncated & irq_en_truncated);
    end
  end

  // A segment cut at LIMIT, flagged by the event that counts its header
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      status_truncated <= 1'b0;
    else
      status_truncated <= (ev_segment & header_truncated) | (status_truncated & ~(wr_status & reg_wdata[2]));
  end

  // segment count, cleared with the pipeline
  wire segs_clear = ctrl[1] | bist_busy;
  wire segs_clock;

  idc_clock_gate u_segs_gate (
    .clk(clk),
    .enable(segs_clear | ev_segment),
    .scan_en(scan_en),
    .gclk(segs_clock)
  );

  always @(posedge segs_clock or negedge rst_n) begin
    if (!rst_n)
      segs <= 16'd0;
    else if (segs_clear)
      segs <= 16'd0;
    else
      segs <= segs + 16'd1;
  end

  // read mux
  always @(*) begin
    case (reg_addr)
      A_ID: reg_rdata = 16'h1DC1;
      A_CTRL: reg_rdata = {12'd0, ctrl};
      A_LINES: reg_rdata = {6'd0, strips, 3'd0};
      A_LIMIT: reg_rdata = limit;
      A_STATUS: reg_rdata = {bist_macro, 2'd0, in_frame, bist_busy, 2'd0, status[4:2], status_truncated, status[1:0]};
      A_IRQ_EN: reg_rdata = {10'd0, irq_en[4:2], irq_en_truncated, irq_en[1:0]};
      A_BIST: reg_rdata = {15'd0, bist_busy};
      A_SEGS: reg_rdata = segs;
      default: reg_rdata = 16'd0;
    endcase
  end

  assign ctrl_pix_rst = ctrl[0];
  assign ctrl_pipe_rst = ctrl[1];
  assign ctrl_out_rst = ctrl[2];
  assign ctrl_trunc = ctrl[3];
  assign ctrl_lines = {strips, 3'd0};
  assign ctrl_limit = limit;

endmodule
