// Three-level 9/7 lifting of each strip, columns first, then rows.
// A free-running phase cuts time into four-cycle slots and a pixel is taken
// only in phase 0, so every step has a fixed place in the slot. The level-1
// column unit feeds six row contexts (two for each of pixel rows 4, 6 and 7)
// on one row engine; its LL1 rows feed the level-2 column unit, whose rows go
// to four contexts of a second engine, two of which take the level-3 rows
// once level 2 is done with them. A strip is claimed from the assembler at
// its first pixel of row 4 and reported done when its last coefficient is
// out and its last line has ended.
module idc_dwt (
  input             clk_core,
  input             rst_core_n,
  input             rst_pipe_n,
  input             pix_clear,
  input             scan_en,

  // pixel stream
  input             in_valid,
  output            in_ready,
  input      [11:0] in_pixel,
  input      [8:0]  in_column,
  input      [2:0]  in_row,
  input      [5:0]  in_strip,
  input             in_last,
  input             strip_end,
  input             strip_abort,

  // strip events to the assembler
  output reg        strip_begin,
  output reg [5:0]  strip_index,
  output reg        strip_last,
  output reg        strip_done,
  output reg        strip_drop,

  // level-1 coefficients
  output            c1_valid,
  output     [1:0]  c1_family,
  output     [1:0]  c1_row,
  output     [7:0]  c1_column,
  output     [14:0] c1_value,

  // level-2 and level-3 coefficients
  output            c2_valid,
  output            c2_level3,
  output     [1:0]  c2_band,
  output            c2_row,
  output     [6:0]  c2_column,
  output     [18:0] c2_value,

  // BIST port of L1, L2 and L3
  input      [2:0]  bist_en,
  input             bist_men,
  input             bist_wen,
  input             bist_ren,
  input      [8:0]  bist_addr,
  input             bist_data,
  input             bist_check,
  output     [2:0]  bist_error
);

  // slot phase
  reg [1:0] phase;

  always @(posedge clk_core or negedge rst_pipe_n) begin
    if (!rst_pipe_n)
      phase <= 2'd0;
    else
      phase <= phase + 2'd1;
  end

  assign in_ready = (phase == 2'd0) & ~pix_clear;
  wire accept = in_valid & in_ready;

  // strip ownership
  reg  claimed;
  reg  end_seen;
  wire busy;
  wire kill = claimed & (strip_abort | pix_clear) & ~strip_end;
  wire claim = accept & (in_row == 3'd4) & (in_column == 9'd0);

  wire clk_claim;
  wire clk_claimed;
  wire clk_end;

  idc_clock_gate u_gate_claim (
    .clk(clk_core),
    .enable(claim),
    .scan_en(scan_en),
    .gclk(clk_claim)
  );

  idc_clock_gate u_gate_claimed (
    .clk(clk_core),
    .enable(claim | kill | strip_end),
    .scan_en(scan_en),
    .gclk(clk_claimed)
  );

  always @(posedge clk_claim or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      strip_index <= 6'd0;
      strip_last <= 1'b0;
    end else begin
      strip_index <= in_strip;
      strip_last <= in_last;
    end
  end

  always @(posedge clk_claimed or negedge rst_pipe_n) begin
    if (!rst_pipe_n)
      claimed <= 1'b0;
    else
      claimed <= claim;
  end

  idc_clock_gate u_gate_end (
    .clk(clk_core),
    .enable(strip_end & claimed | ~busy),
    .scan_en(scan_en),
    .gclk(clk_end)
  );

  always @(posedge clk_end or negedge rst_pipe_n) begin
    if (!rst_pipe_n)
      end_seen <= 1'b0;
    else
      end_seen <= strip_end & claimed;
  end

  always @(posedge clk_core or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      strip_begin <= 1'b0;
      strip_done <= 1'b0;
      strip_drop <= 1'b0;
    end else begin
      strip_begin <= claim;
      strip_drop <= kill;
      strip_done <= end_seen & ~busy;
    end
  end

  // level-1 columns
  wire        l1_en;
  wire        l1_write;
  wire [8:0]  l1_addr;
  wire [63:0] l1_din;
  wire [63:0] l1_mask;
  wire [63:0] l1_dout;
  wire        col1_load_ab;
  wire        col1_load_cd;
  wire        col1_load_ef;
  wire        col1_fill;
  wire [8:0]  col1_column;
  wire [13:0] col1_low0;
  wire [13:0] col1_high0;
  wire [13:0] col1_low1;
  wire [13:0] col1_high1;
  wire        col1_busy;

  idc_dwt_col1 u_col1 (
    .clk(clk_core),
    .rst_n(rst_pipe_n),
    .scan_en(scan_en),
    .kill(kill),
    .phase(phase),
    .accept(accept),
    .pixel(in_pixel),
    .column(in_column),
    .row(in_row),
    .mem_en(l1_en),
    .mem_write(l1_write),
    .mem_addr(l1_addr),
    .mem_din(l1_din),
    .mem_mask(l1_mask),
    .mem_dout(l1_dout),
    .out_load_ab(col1_load_ab),
    .out_load_cd(col1_load_cd),
    .out_load_ef(col1_load_ef),
    .out_fill(col1_fill),
    .out_column(col1_column),
    .out_low0(col1_low0),
    .out_high0(col1_high0),
    .out_low1(col1_low1),
    .out_high1(col1_high1),
    .busy(col1_busy)
  );

  // level-1 rows: contexts A to F are L0/L1, H0/H1, L2, H2, L3, H3
  reg  ab_second;
  wire clk_ab;

  idc_clock_gate u_gate_ab (
    .clk(clk_core),
    .enable(col1_load_ab),
    .scan_en(scan_en),
    .gclk(clk_ab)
  );

  always @(posedge clk_ab or negedge rst_pipe_n) begin
    if (!rst_pipe_n)
      ab_second <= 1'b0;
    else
      ab_second <= col1_load_cd;
  end

  wire        row1_valid;
  wire        row1_high;
  wire [2:0]  row1_ctx;
  wire [7:0]  row1_column;
  wire [14:0] row1_value;
  wire        row1_busy;

  idc_dwt_lift #(
    .CONTEXTS(6),
    .PHASES(12'b11_10_01_00_11_10),
    .IN_BITS(14),
    .OUT_BITS(15),
    .SUM_BITS(19),
    .COL_BITS(8),
    .ID_BITS(3)
  ) u_row1 (
    .clk(clk_core),
    .rst_n(rst_pipe_n),
    .scan_en(scan_en),
    .kill(kill),
    .phase(phase),
    .load({col1_load_ef, col1_load_ef, col1_load_cd, col1_load_cd, col1_load_ab, col1_load_ab}),
    .load_fill({6{col1_fill}}),
    .sample({col1_high0, col1_low0, col1_high1, col1_low1, col1_high0, col1_low0}),
    .column({6{col1_column}}),
    .last_pair({6{8'd255}}),
    .res_valid(row1_valid),
    .res_high(row1_high),
    .res_ctx(row1_ctx),
    .res_col(row1_column),
    .res_value(row1_value),
    .busy(row1_busy)
  );

  // even contexts filter low columns, odd ones high columns
  wire [1:0] row1_row = row1_ctx[2] ? 2'd3 : row1_ctx[1] ? 2'd2 : {1'b0, ab_second};
  wire       row1_ll = row1_valid & ~row1_ctx[0] & ~row1_high;

  assign c1_valid = row1_valid & ~row1_ll;
  assign c1_family = ~row1_ctx[0] ? 2'd0 : row1_high ? 2'd2 : 2'd1;
  assign c1_row = row1_row;
  assign c1_column = row1_column;
  assign c1_value = row1_value;

  // level-2 columns
  wire        l2_en;
  wire        l2_write;
  wire [7:0]  l2_addr;
  wire [63:0] l2_din;
  wire [63:0] l2_mask;
  wire [63:0] l2_dout;
  wire        col2_load_h0;
  wire        col2_load_l0;
  wire        col2_load_h1;
  wire        col2_load_l1;
  wire [7:0]  col2_column;
  wire        col2_fill;
  wire [15:0] col2_high;
  wire [15:0] col2_low;
  wire        col2_busy;

  idc_dwt_col2 u_col2 (
    .clk(clk_core),
    .rst_n(rst_pipe_n),
    .scan_en(scan_en),
    .kill(kill),
    .in_valid(row1_ll),
    .in_row(row1_row),
    .in_column(row1_column),
    .in_value(row1_value),
    .mem_en(l2_en),
    .mem_write(l2_write),
    .mem_addr(l2_addr),
    .mem_din(l2_din),
    .mem_mask(l2_mask),
    .mem_dout(l2_dout),
    .load_h0(col2_load_h0),
    .load_l0(col2_load_l0),
    .load_h1(col2_load_h1),
    .load_l1(col2_load_l1),
    .out_column(col2_column),
    .out_fill(col2_fill),
    .out_high(col2_high),
    .out_low(col2_low),
    .busy(col2_busy)
  );

  // level-3 columns
  wire        l3_en;
  wire        l3_write;
  wire [7:0]  l3_addr;
  wire [31:0] l3_din;
  wire [31:0] l3_dout;
  wire        col3_load_h;
  wire        col3_load_l;
  wire [6:0]  col3_column;
  wire        col3_fill;
  wire [17:0] col3_high;
  wire [17:0] col3_low;
  wire        col3_busy;
  wire        ll2_valid;
  wire        ll2_row;
  wire [6:0]  row2_column;
  wire [18:0] row2_value;

  idc_dwt_col3 u_col3 (
    .clk(clk_core),
    .rst_n(rst_pipe_n),
    .scan_en(scan_en),
    .kill(kill),
    .in_valid(ll2_valid),
    .in_row(ll2_row),
    .in_column(row2_column),
    .in_value(row2_value[16:0]),
    .mem_en(l3_en),
    .mem_write(l3_write),
    .mem_addr(l3_addr),
    .mem_din(l3_din),
    .mem_dout(l3_dout),
    .load_h(col3_load_h),
    .load_l(col3_load_l),
    .out_column(col3_column),
    .out_fill(col3_fill),
    .out_high(col3_high),
    .out_low(col3_low),
    .busy(col3_busy)
  );

  // level-2 and level-3 rows: P0 and P1 take L0 and H0 of level 2, then the
  // two level-3 rows; P2 and P3 take L1 and H1 of level 2
  reg  p0_level3;
  reg  p1_level3;
  wire clk_p0;
  wire clk_p1;

  idc_clock_gate u_gate_p0 (
    .clk(clk_core),
    .enable(col2_load_l0 | col3_load_l),
    .scan_en(scan_en),
    .gclk(clk_p0)
  );

  idc_clock_gate u_gate_p1 (
    .clk(clk_core),
    .enable(col2_load_h0 | col3_load_h),
    .scan_en(scan_en),
    .gclk(clk_p1)
  );

  always @(posedge clk_p0 or negedge rst_pipe_n) begin
    if (!rst_pipe_n)
      p0_level3 <= 1'b0;
    else
      p0_level3 <= col3_load_l;
  end

  always @(posedge clk_p1 or negedge rst_pipe_n) begin
    if (!rst_pipe_n)
      p1_level3 <= 1'b0;
    else
      p1_level3 <= col3_load_h;
  end

  wire [17:0] col2_high_w = {{2{col2_high[15]}}, col2_high};
  wire [17:0] col2_low_w = {{2{col2_low[15]}}, col2_low};
  wire [17:0] p0_sample = p0_level3 ? col3_low : col2_low_w;
  wire [17:0] p1_sample = p1_level3 ? col3_high : col2_high_w;
  wire [7:0]  p0_column = p0_level3 ? {1'b0, col3_column} : col2_column;
  wire [7:0]  p1_column = p1_level3 ? {1'b0, col3_column} : col2_column;
  wire [6:0]  p0_last = p0_level3 ? 7'd63 : 7'd127;
  wire [6:0]  p1_last = p1_level3 ? 7'd63 : 7'd127;

  wire        row2_valid;
  wire        row2_high;
  wire [1:0]  row2_ctx;
  wire        row2_busy;

  idc_dwt_lift #(
    .CONTEXTS(4),
    .PHASES(8'b11_00_01_10),
    .IN_BITS(18),
    .OUT_BITS(19),
    .SUM_BITS(23),
    .COL_BITS(7),
    .ID_BITS(2)
  ) u_row2 (
    .clk(clk_core),
    .rst_n(rst_pipe_n),
    .scan_en(scan_en),
    .kill(kill),
    .phase(phase),
    .load({col2_load_h1, col2_load_l1, col2_load_h0 | col3_load_h, col2_load_l0 | col3_load_l}),
    .load_fill({col2_fill, col2_fill, col3_load_h ? col3_fill : col2_fill, col3_load_l ? col3_fill : col2_fill}),
    .sample({col2_high_w, col2_low_w, p1_sample, p0_sample}),
    .column({col2_column, col2_column, p1_column, p0_column}),
    .last_pair({7'd127, 7'd127, p1_last, p0_last}),
    .res_valid(row2_valid),
    .res_high(row2_high),
    .res_ctx(row2_ctx),
    .res_col(row2_column),
    .res_value(row2_value),
    .busy(row2_busy)
  );

  wire row2_level3 = ~row2_ctx[1] & (row2_ctx[0] ? p1_level3 : p0_level3);

  assign ll2_valid = row2_valid & ~row2_ctx[0] & ~row2_high & ~row2_level3;
  assign ll2_row = row2_ctx[1];

  assign c2_valid = row2_valid & ~ll2_valid;
  assign c2_level3 = row2_level3;
  assign c2_band = row2_level3 ? {row2_ctx[0], row2_high} :
                   ~row2_ctx[0] ? 2'd0 : row2_high ? 2'd2 : 2'd1;
  assign c2_row = row2_ctx[1];
  assign c2_column = row2_column;
  assign c2_value = row2_value;

  assign busy = col1_busy | row1_busy | col2_busy | row2_busy | col3_busy;

  // line stores
  idc_sram_1p #(
    .WORDS(512),
    .ADDR_BITS(9),
    .BITS(64)
  ) u_sram_l1 (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .men(l1_en),
    .wen(l1_write),
    .ren(~l1_write),
    .addr(l1_addr),
    .din(l1_din),
    .bm(l1_mask),
    .dout(l1_dout),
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
    .WORDS(256),
    .ADDR_BITS(8),
    .BITS(64)
  ) u_sram_l2 (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .men(l2_en),
    .wen(l2_write),
    .ren(~l2_write),
    .addr(l2_addr),
    .din(l2_din),
    .bm(l2_mask),
    .dout(l2_dout),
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
    .WORDS(256),
    .ADDR_BITS(8),
    .BITS(32)
  ) u_sram_l3 (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .men(l3_en),
    .wen(l3_write),
    .ren(~l3_write),
    .addr(l3_addr),
    .din(l3_din),
    .bm({32{1'b1}}),
    .dout(l3_dout),
    .bist_en(bist_en[2]),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_error(bist_error[2])
  );

endmodule
