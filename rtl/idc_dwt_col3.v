// Level-3 column lifting over the two LL2 rows, one column word in L3.
// With two rows the filter reduces to H = x1 - x0 and L = x0 + (H >> 1).
module idc_dwt_col3 (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             kill,
  input             in_valid,
  input             in_row,
  input      [6:0]  in_column,
  input      [16:0] in_value,
  output            mem_en,
  output            mem_write,
  output     [7:0]  mem_addr,
  output     [31:0] mem_din,
  input      [31:0] mem_dout,
  output reg        load_h,
  output reg        load_l,
  output reg [6:0]  out_column,
  output            out_fill,
  output reg [17:0] out_high,
  output reg [17:0] out_low,
  output            busy
);

  wire take0 = in_valid & ~in_row;
  wire take1 = in_valid & in_row;

  reg signed [16:0] x_one;
  reg [2:0]         step;
  wire              clk_take;

  idc_clock_gate u_gate_take (
    .clk(clk),
    .enable(take1),
    .scan_en(scan_en),
    .gclk(clk_take)
  );

  always @(posedge clk_take or negedge rst_n) begin
    if (!rst_n) begin
      x_one <= 17'sd0;
      out_column <= 7'd0;
    end else begin
      x_one <= in_value;
      out_column <= in_column;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      step <= 3'd0;
    else if (kill)
      step <= 3'd0;
    else
      step <= {step[1:0], take1};
  end

  wire signed [17:0] x0_w = {mem_dout[16], mem_dout[16:0]};
  wire signed [17:0] high = {x_one[16], x_one} - x0_w;
  wire signed [17:0] low = x0_w + {out_high[17], out_high[17:1]};

  wire clk_high;
  wire clk_low;

  idc_clock_gate u_gate_high (
    .clk(clk),
    .enable(step[1]),
    .scan_en(scan_en),
    .gclk(clk_high)
  );

  idc_clock_gate u_gate_low (
    .clk(clk),
    .enable(step[2]),
    .scan_en(scan_en),
    .gclk(clk_low)
  );

  always @(posedge clk_high or negedge rst_n) begin
    if (!rst_n)
      out_high <= 18'sd0;
    else
      out_high <= high;
  end

  always @(posedge clk_low or negedge rst_n) begin
    if (!rst_n)
      out_low <= 18'sd0;
    else
      out_low <= low;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_h <= 1'b0;
      load_l <= 1'b0;
    end else begin
      load_h <= step[0] & ~kill;
      load_l <= step[1] & ~kill;
    end
  end

  assign mem_en = in_valid;
  assign mem_write = take0;
  assign mem_addr = {1'b0, in_column};
  assign mem_din = {15'd0, in_value};

  assign out_fill = out_column[6:2] == 5'd0;

  assign busy = |step | load_h | load_l;

endmodule
