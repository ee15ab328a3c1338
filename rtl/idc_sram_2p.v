// Two-port 512x32 SRAM of the output FIFO: write on port A, read on port B
module idc_sram_2p (
  input             clk_wr,
  input             wr_en,
  input      [8:0]  wr_addr,
  input      [31:0] wr_data,
  input             clk_rd,
  input             rst_rd_n,
  input             scan_en,
  input             rd_en,
  input      [8:0]  rd_addr,
  output reg [31:0] rd_data,
  input             bist_en,
  input             bist_men,
  input             bist_wen,
  input             bist_ren,
  input      [8:0]  bist_addr,
  input             bist_data,
  input             bist_check,
  output reg        bist_error
);

  wire [31:0] macro_dout;
  wire [31:0] unused_a_dout;
  wire [31:0] bist_din = {32{bist_data}};

  // BIST writes through port A and reads through port B, both then on clk_core
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk_wr), .A_MEN(wr_en), .A_WEN(wr_en), .A_REN(1'b0), .A_ADDR(wr_addr),
    .A_DIN(wr_data), .A_DLY(1'b1), .A_DOUT(unused_a_dout), .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk_wr), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men & bist_wen),
    .A_BIST_WEN(bist_wen), .A_BIST_REN(1'b0), .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din), .A_BIST_BM({32{1'b1}}),
    .B_CLK(clk_rd), .B_MEN(rd_en), .B_WEN(1'b0), .B_REN(rd_en), .B_ADDR(rd_addr),
    .B_DIN(32'd0), .B_DLY(1'b1), .B_DOUT(macro_dout), .B_BM(32'd0),
    .B_BIST_CLK(clk_rd), .B_BIST_EN(bist_en), .B_BIST_MEN(bist_men & bist_ren),
    .B_BIST_WEN(1'b0), .B_BIST_REN(bist_ren), .B_BIST_ADDR(bist_addr),
    .B_BIST_DIN(32'd0), .B_BIST_BM(32'd0)
  );

  // read capture at the macro pins
  reg read_d1;
  reg check_d1;
  reg check_d2;
  reg expect_d1;
  reg expect_d2;

  always @(posedge clk_rd or negedge rst_rd_n) begin
    if (!rst_rd_n) begin
      read_d1 <= 1'b0;
      check_d1 <= 1'b0;
      check_d2 <= 1'b0;
      expect_d1 <= 1'b0;
      expect_d2 <= 1'b0;
    end else begin
      read_d1 <= bist_en ? (bist_men & bist_ren) : rd_en;
      check_d1 <= bist_en & bist_check;
      check_d2 <= check_d1;
      expect_d1 <= bist_data;
      expect_d2 <= expect_d1;
    end
  end

  wire clk_data;

  idc_clock_gate u_gate_data (
    .clk(clk_rd),
    .enable(read_d1),
    .scan_en(scan_en),
    .gclk(clk_data)
  );

  always @(posedge clk_data or negedge rst_rd_n) begin
    if (!rst_rd_n)
      rd_data <= 32'd0;
    else
      rd_data <= macro_dout;
  end

  always @(posedge clk_rd or negedge rst_rd_n) begin
    if (!rst_rd_n)
      bist_error <= 1'b0;
    else
      bist_error <= check_d2 & (rd_data != {32{expect_d2}});
  end

endmodule
