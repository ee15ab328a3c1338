// Level-2 column lifting over the four LL1 rows, one column word in L2.
// Row 0 is stored raw. Rows 1 and 2 come out of the level-1 row filter in
// the same slot and give H0 and L0, leaving the sums of H1 and L1 in the
// word; row 3 finishes them. Reads and writes of the word are two slots
// apart at least, so the port never sees two requests at once.
module idc_dwt_col2 (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             kill,
  input             in_valid,
  input      [1:0]  in_row,
  input      [7:0]  in_column,
  input      [14:0] in_value,
  output            mem_en,
  output            mem_write,
  output     [7:0]  mem_addr,
  output     [63:0] mem_din,
  output     [63:0] mem_mask,
  input      [63:0] mem_dout,
  output reg        load_h0,
  output reg        load_l0,
  output reg        load_h1,
  output reg        load_l1,
  output reg [7:0]  out_column,
  output            out_fill,
  output reg [15:0] out_high,
  output reg [15:0] out_low,
  output            busy
);

  wire take0 = in_valid & (in_row == 2'd0);
  wire take1 = in_valid & (in_row == 2'd1);
  wire take2 = in_valid & (in_row == 2'd2);
  wire take3 = in_valid & (in_row == 2'd3);

  // operands; rows 1 and 3 never overlap, so they share a register
  reg signed [14:0] x_odd;
  reg signed [14:0] x_two;
  wire              clk_odd;
  wire              clk_two;
  wire              clk_column;

  idc_clock_gate u_gate_odd (
    .clk(clk),
    .enable(take1 | take3),
    .scan_en(scan_en),
    .gclk(clk_odd)
  );

  idc_clock_gate u_gate_two (
    .clk(clk),
    .enable(take2),
    .scan_en(scan_en),
    .gclk(clk_two)
  );

  idc_clock_gate u_gate_column (
    .clk(clk),
    .enable(take2 | take3),
    .scan_en(scan_en),
    .gclk(clk_column)
  );

  always @(posedge clk_odd or negedge rst_n) begin
    if (!rst_n)
      x_odd <= 15'sd0;
    else
      x_odd <= in_value;
  end

  always @(posedge clk_two or negedge rst_n) begin
    if (!rst_n)
      x_two <= 15'sd0;
    else
      x_two <= in_value;
  end

  always @(posedge clk_column or negedge rst_n) begin
    if (!rst_n)
      out_column <= 8'd0;
    else
      out_column <= in_column;
  end

  // op pipelines: middle (rows 1 and 2) and last (row 3)
  reg [3:0] middle;
  reg [2:0] last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle <= 4'd0;
      last <= 3'd0;
    end else if (kill) begin
      middle <= 4'd0;
      last <= 3'd0;
    end else begin
      middle <= {middle[2:0], take2};
      last <= {last[1:0], take3};
    end
  end

  // middle, step 1: 16 x1 + 7 - 7 x2 and 7 - 18 x2
  wire signed [18:0] x2_w = {{4{x_two[14]}}, x_two};
  reg  signed [18:0] part_h0;
  reg  signed [18:0] part_z;
  wire               clk_part;

  idc_clock_gate u_gate_part (
    .clk(clk),
    .enable(middle[0]),
    .scan_en(scan_en),
    .gclk(clk_part)
  );

  always @(posedge clk_part or negedge rst_n) begin
    if (!rst_n) begin
      part_h0 <= 19'sd0;
      part_z <= 19'sd0;
    end else begin
      part_h0 <= {x_odd, 4'b0111} - {x2_w[15:0], 3'd0} + x2_w;
      part_z <= 19'sd7 - {x2_w[14:0], 4'd0} - {x2_w[17:0], 1'b0};
    end
  end

  // middle, step 2: H0 and Z from x0; last, step 1: H1
  wire signed [19:0] x0_w = {{5{mem_dout[14]}}, mem_dout[14:0]};
  wire signed [19:0] h0_sum = {part_h0[18], part_h0} - {x0_w[16:0], 3'd0} - x0_w;
  wire signed [18:0] z_new = part_z + {x0_w[17:0], 1'b0};
  wire signed [19:0] z_old = {mem_dout[18], mem_dout[18:0]};
  wire signed [16:0] p_old = mem_dout[35:19];
  wire signed [19:0] h1_sum = {x_odd[14], x_odd, 4'd0} + z_old;
  reg  signed [18:0] z_keep;
  wire               clk_z;

  idc_clock_gate u_gate_z (
    .clk(clk),
    .enable(middle[1]),
    .scan_en(scan_en),
    .gclk(clk_z)
  );

  always @(posedge clk_z or negedge rst_n) begin
    if (!rst_n)
      z_keep <= 19'sd0;
    else
      z_keep <= z_new;
  end

  // middle, step 3: L0 and P; last, step 2: L1
  wire signed [17:0] l0_sum = {mem_dout[14], mem_dout[14:0], 2'b01} + {out_high[15], out_high, 1'b0};
  wire signed [16:0] p_new = {x_two, 2'b01} + {out_high[15], out_high};
  wire signed [17:0] l1_sum = {p_old[16], p_old} + {{2{out_high[15]}}, out_high};
  reg  signed [16:0] p_keep;
  wire               clk_high;
  wire               clk_low;

  idc_clock_gate u_gate_high (
    .clk(clk),
    .enable(middle[1] | last[1]),
    .scan_en(scan_en),
    .gclk(clk_high)
  );

  idc_clock_gate u_gate_low (
    .clk(clk),
    .enable(middle[2] | last[2]),
    .scan_en(scan_en),
    .gclk(clk_low)
  );

  always @(posedge clk_high or negedge rst_n) begin
    if (!rst_n)
      out_high <= 16'sd0;
    else
      out_high <= middle[1] ? h0_sum[19:4] : h1_sum[19:4];
  end

  // p_keep only matters after a middle op, so it may follow the last ones too
  always @(posedge clk_low or negedge rst_n) begin
    if (!rst_n) begin
      out_low <= 16'sd0;
      p_keep <= 17'sd0;
    end else begin
      out_low <= middle[2] ? l0_sum[17:2] : l1_sum[17:2];
      p_keep <= p_new;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_h0 <= 1'b0;
      load_l0 <= 1'b0;
      load_h1 <= 1'b0;
      load_l1 <= 1'b0;
    end else begin
      load_h0 <= middle[0] & ~kill;
      load_l0 <= middle[1] & ~kill;
      load_h1 <= last[0] & ~kill;
      load_l1 <= last[1] & ~kill;
    end
  end

  // L2 port: row 0 and the write-back are writes, rows 2 and 3 reads
  wire back = middle[3];

  assign mem_en = take0 | take2 | take3 | back;
  assign mem_write = take0 | back;
  assign mem_addr = back ? out_column : in_column;
  assign mem_din = back ? {28'd0, p_keep, z_keep} : {49'd0, in_value};
  assign mem_mask = back ? {28'd0, {36{1'b1}}} : {49'd0, {15{1'b1}}};

  assign out_fill = out_column[7:2] == 6'd0;

  assign busy = |middle | |last | load_h0 | load_l0 | load_h1 | load_l1;

endmodule
