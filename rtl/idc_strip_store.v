// Two strip buffers on four 512x64 macros, where A is SB0 (lanes 0-3) with SB2 (lanes 4-7) and B is SB1 with SB3.
// The assembler writes one 16-bit lane of one buffer a cycle while the encoder reads whole words of the other.
// Read data leaves the wrappers' capture flops through a single 2:1 mux whose select is the requested buffer
// delayed two cycles, so sb_rd_data is valid two cycles after the request.
module idc_strip_store (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          sb_wr_en,
  input          sb_wr_buf,
  input  [8:0]   sb_wr_addr,
  input  [2:0]   sb_wr_lane,
  input  [15:0]  sb_wr_data,
  input          sb_rd_en,
  input          sb_rd_buf,
  input  [8:0]   sb_rd_addr,
  output [127:0] sb_rd_data,
  input  [3:0]   bist_en,
  input          bist_men,
  input          bist_wen,
  input          bist_ren,
  input  [8:0]   bist_addr,
  input          bist_data,
  input          bist_check,
  output [3:0]   bist_error
);

  // port steering, index = macro
  wire [3:0] read_hit;
  wire [3:0] write_hit;

  assign read_hit[0] = sb_rd_en & ~sb_rd_buf;
  assign read_hit[1] = sb_rd_en & sb_rd_buf;
  assign read_hit[2] = read_hit[0];
  assign read_hit[3] = read_hit[1];

  assign write_hit[0] = sb_wr_en & ~sb_wr_buf & ~sb_wr_lane[2];
  assign write_hit[1] = sb_wr_en & sb_wr_buf & ~sb_wr_lane[2];
  assign write_hit[2] = sb_wr_en & ~sb_wr_buf & sb_wr_lane[2];
  assign write_hit[3] = sb_wr_en & sb_wr_buf & sb_wr_lane[2];

  // A read wins over a write to the same macro, so the strip being coded is never overwritten.
  wire [3:0] macro_men = read_hit | write_hit;
  wire [3:0] macro_wen = write_hit & ~read_hit;
  wire [8:0] addr_a = read_hit[0] ? sb_rd_addr : sb_wr_addr;
  wire [8:0] addr_b = read_hit[1] ? sb_rd_addr : sb_wr_addr;

  wire [63:0] write_word = {4{sb_wr_data}};
  wire [63:0] write_mask;

  assign write_mask[15:0] = {16{sb_wr_lane[1:0] == 2'd0}};
  assign write_mask[31:16] = {16{sb_wr_lane[1:0] == 2'd1}};
  assign write_mask[47:32] = {16{sb_wr_lane[1:0] == 2'd2}};
  assign write_mask[63:48] = {16{sb_wr_lane[1:0] == 2'd3}};

  // macros
  wire [63:0] dout_sb0;
  wire [63:0] dout_sb1;
  wire [63:0] dout_sb2;
  wire [63:0] dout_sb3;

  idc_sram_1p #(
    .WORDS(512),
    .ADDR_BITS(9),
    .BITS(64)
  ) u_sram_sb0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .men(macro_men[0]),
    .wen(macro_wen[0]),
    .ren(read_hit[0]),
    .addr(addr_a),
    .din(write_word),
    .bm(write_mask),
    .dout(dout_sb0),
    .bist_en(bist_en[0]),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_error(bist_error[0])
  );

  idc_sram_1p #(
    .WORDS(512),
    .ADDR_BITS(9),
    .BITS(64)
  ) u_sram_sb1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .men(macro_men[1]),
    .wen(macro_wen[1]),
    .ren(read_hit[1]),
    .addr(addr_b),
    .din(write_word),
    .bm(write_mask),
    .dout(dout_sb1),
    .bist_en(bist_en[1]),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_error(bist_error[1])
  );

  idc_sram_1p #(
    .WORDS(512),
    .ADDR_BITS(9),
    .BITS(64)
  ) u_sram_sb2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .men(macro_men[2]),
    .wen(macro_wen[2]),
    .ren(read_hit[2]),
    .addr(addr_a),
    .din(write_word),
    .bm(write_mask),
    .dout(dout_sb2),
    .bist_en(bist_en[2]),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_error(bist_error[2])
  );

  idc_sram_1p #(
    .WORDS(512),
    .ADDR_BITS(9),
    .BITS(64)
  ) u_sram_sb3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .men(macro_men[3]),
    .wen(macro_wen[3]),
    .ren(read_hit[3]),
    .addr(addr_b),
    .din(write_word),
    .bm(write_mask),
    .dout(dout_sb3),
    .bist_en(bist_en[3]),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_error(bist_error[3])
  );

  // read buffer select, aligned with the capture flops
  reg  read_buf_1;
  reg  read_buf_2;
  wire clk_read_buf;

  idc_clock_gate u_gate_read_buf (
    .clk(clk),
    .enable(sb_rd_en),
    .scan_en(scan_en),
    .gclk(clk_read_buf)
  );

  always @(posedge clk_read_buf or negedge rst_n) begin
    if (!rst_n)
      read_buf_1 <= 1'b0;
    else
      read_buf_1 <= sb_rd_buf;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_buf_2 <= 1'b0;
    else
      read_buf_2 <= read_buf_1;
  end

  assign sb_rd_data = read_buf_2 ? {dout_sb3, dout_sb1} : {dout_sb2, dout_sb0};

endmodule
