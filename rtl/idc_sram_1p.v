// Single-port SRAM with BIST port and read capture register
module idc_sram_1p #(
  parameter WORDS = 512,
  parameter ADDR_BITS = 9,
  parameter BITS = 64
) (
  input                  clk,
  input                  rst_n,
  input                  scan_en,
  input                  men,
  input                  wen,
  input                  ren,
  input  [ADDR_BITS-1:0] addr,
  input  [BITS-1:0]      din,
  input  [BITS-1:0]      bm,
  output reg [BITS-1:0]  dout,
  input                  bist_en,
  input                  bist_men,
  input                  bist_wen,
  input                  bist_ren,
  input  [8:0]           bist_addr,
  input                  bist_data,
  input                  bist_check,
  output reg             bist_error
);

  wire [BITS-1:0] macro_dout;
  wire [BITS-1:0] bist_din = {BITS{bist_data}};
  wire [BITS-1:0] bist_bm = {BITS{1'b1}};
  wire [ADDR_BITS-1:0] bist_addr_cut = bist_addr[ADDR_BITS-1:0];

  // A module name can't be a parameter, so every size expands this one instance with its own
  // macro type. The g_<size>.u_macro names stay, because the layout and its checks use them.
`define IDC_SRAM_1P_MACRO(macro_type) \
      macro_type u_macro ( \
        .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), \
        .A_DIN(din), .A_DLY(1'b1), .A_DOUT(macro_dout), .A_BM(bm), \
        .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men), \
        .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr_cut), \
        .A_BIST_DIN(bist_din), .A_BIST_BM(bist_bm) \
      );

  generate
    if (WORDS == 512 && BITS == 64) begin : g_512x64
      `IDC_SRAM_1P_MACRO(RM_IHPSG13_1P_512x64_c2_bm_bist)
    end else if (WORDS == 256 && BITS == 64) begin : g_256x64
      `IDC_SRAM_1P_MACRO(RM_IHPSG13_1P_256x64_c2_bm_bist)
    end else if (WORDS == 256 && BITS == 32) begin : g_256x32
      `IDC_SRAM_1P_MACRO(RM_IHPSG13_1P_256x32_c2_bm_bist)
    end else begin : g_64x64
      `IDC_SRAM_1P_MACRO(RM_IHPSG13_1P_64x64_c2_bm_bist)
    end
  endgenerate

  // read capture at the macro pins
  reg read_d1;
  reg check_d1;
  reg check_d2;
  reg expect_d1;
  reg expect_d2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_d1 <= 1'b0;
      check_d1 <= 1'b0;
      check_d2 <= 1'b0;
      expect_d1 <= 1'b0;
      expect_d2 <= 1'b0;
    end else begin
      read_d1 <= bist_en ? (bist_men & bist_ren) : (men & ren);
      check_d1 <= bist_en & bist_check;
      check_d2 <= check_d1;
      expect_d1 <= bist_data;
      expect_d2 <= expect_d1;
    end
  end

  wire clk_dout;

  idc_clock_gate u_gate_dout (
    .clk(clk),
    .enable(read_d1),
    .scan_en(scan_en),
    .gclk(clk_dout)
  );

  always @(posedge clk_dout or negedge rst_n) begin
    if (!rst_n)
      dout <= {BITS{1'b0}};
    else
      dout <= macro_dout;
  end

  // BIST compare against the solid background
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bist_error <= 1'b0;
    else
      bist_error <= check_d2 & (dout != {BITS{expect_d2}});
  end

endmodule

`undef IDC_SRAM_1P_MACRO
