// Level-1 column lifting over the eight rows of a strip, one column word in L1.
// Rows 0 to 3 are written raw into the word. Row 4 turns them into H0 and L0
// and the partial sums of H1, H2, L1 and x4; row 5 adds its term to the H2
// sum, row 6 gives H1, L1, H2, L2 and leaves the sums of H3 and L3, and row 7
// gives H3 and L3. Each pixel has a four-cycle slot: L1 is read (or written
// raw) in phase 1, the sums run in phases 3, 0 and 1, and the word goes back
// in phase 2 of the next slot.
module idc_dwt_col1 (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             kill,
  input      [1:0]  phase,
  input             accept,
  input      [11:0] pixel,
  input      [8:0]  column,
  input      [2:0]  row,
  output            mem_en,
  output            mem_write,
  output     [8:0]  mem_addr,
  output     [63:0] mem_din,
  output     [63:0] mem_mask,
  input      [63:0] mem_dout,
  output reg        out_load_ab,
  output reg        out_load_cd,
  output reg        out_load_ef,
  output            out_fill,
  output reg [8:0]  out_column,
  output reg [13:0] out_low0,
  output reg [13:0] out_high0,
  output reg [13:0] out_low1,
  output reg [13:0] out_high1,
  output            busy
);

  // stage valids
  reg p_valid;
  reg s1_valid;
  reg s2_valid;

  // pixel register, phase 0
  reg  [11:0] p_value;
  reg  [8:0]  p_column;
  reg  [2:0]  p_row;
  wire        clk_pixel;

  idc_clock_gate u_gate_pixel (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gclk(clk_pixel)
  );

  always @(posedge clk_pixel or negedge rst_n) begin
    if (!rst_n) begin
      p_value <= 12'd0;
      p_column <= 9'd0;
      p_row <= 3'd0;
    end else begin
      p_value <= pixel;
      p_column <= column;
      p_row <= row;
    end
  end

  // pixel terms, phase 1: 7 - 9x for row 4, 7 - 18x for row 6
  wire        [16:0] x_nine = {2'd0, p_value, 3'd0} + {5'd0, p_value};
  wire        [17:0] x_term = p_row[1] ? {x_nine, 1'b0} : {1'b0, x_nine};
  reg  signed [17:0] pre_term;
  reg         [11:0] pre_x;
  wire               clk_pre;

  idc_clock_gate u_gate_pre (
    .clk(clk),
    .enable((phase == 2'd1) & p_valid & p_row[2]),
    .scan_en(scan_en),
    .gclk(clk_pre)
  );

  always @(posedge clk_pre or negedge rst_n) begin
    if (!rst_n) begin
      pre_term <= 18'sd0;
      pre_x <= 12'd0;
    end else begin
      pre_term <= 18'sd7 - x_term;
      pre_x <= p_value;
    end
  end

  // word fields: raw rows, then {x4, P1, K, G1}, then {W, Z}
  wire        [11:0] d_x0 = mem_dout[11:0];
  wire        [11:0] d_x1 = mem_dout[23:12];
  wire        [11:0] d_x2 = mem_dout[35:24];
  wire        [11:0] d_x3 = mem_dout[47:36];
  wire signed [17:0] d_g1 = mem_dout[17:0];
  wire signed [17:0] d_k = mem_dout[35:18];
  wire        [11:0] d_x4 = mem_dout[63:52];
  wire signed [17:0] d_z = mem_dout[17:0];

  // stage 1, phase 3; these registers hold until the write-back reads them
  reg  [2:0]        s1_row;
  reg  [8:0]        s1_column;
  reg  signed [18:0] s1_a;
  reg  signed [17:0] s1_b;
  reg  signed [17:0] s1_c;
  reg  [15:0]       s1_d;
  reg  signed [18:0] next_a;
  reg  signed [17:0] next_b;
  reg  signed [17:0] next_c;
  wire              clk_s1;

  wire signed [18:0] h0_part = {3'd0, d_x1, 4'b0111} + {7'd0, p_value} - {4'd0, d_x2, 3'd0};
  wire        [15:0] x0_nine = {1'b0, d_x0, 3'd0} + {4'd0, d_x0};
  wire signed [17:0] g1_part = {2'd0, d_x3, 4'd0} + {6'd0, d_x0} - {3'd0, d_x2, 3'd0} - {6'd0, d_x2};
  wire signed [17:0] x2_plus = {6'd0, d_x2} + pre_term;
  wire signed [17:0] k_plus = d_k + {2'd0, p_value, 4'd0};
  wire signed [17:0] h1_sum = d_g1 + {6'd0, p_value};
  wire signed [17:0] h2_sum = d_k - {3'd0, p_value, 3'd0};
  wire signed [17:0] z_sum = {5'd0, d_x4, 1'b0} + pre_term;
  wire signed [17:0] h3_sum = d_z + {2'd0, p_value, 4'd0};

  always @(*) begin
    case (p_row[1:0])
      2'd0: begin
        next_a = h0_part;
        next_b = g1_part;
        next_c = x2_plus;
      end
      2'd1: begin
        next_a = h0_part;
        next_b = g1_part;
        next_c = k_plus;
      end
      2'd2: begin
        next_a = {{5{h1_sum[17]}}, h1_sum[17:4]};
        next_b = z_sum;
        next_c = {{4{h2_sum[17]}}, h2_sum[17:4]};
      end
      default: begin
        next_a = {{5{h3_sum[17]}}, h3_sum[17:4]};
        next_b = z_sum;
        next_c = k_plus;
      end
    endcase
  end

  idc_clock_gate u_gate_s1 (
    .clk(clk),
    .enable((phase == 2'd3) & p_valid & p_row[2]),
    .scan_en(scan_en),
    .gclk(clk_s1)
  );

  always @(posedge clk_s1 or negedge rst_n) begin
    if (!rst_n) begin
      s1_row <= 3'd0;
      s1_column <= 9'd0;
      s1_a <= 19'sd0;
      s1_b <= 18'sd0;
      s1_c <= 18'sd0;
      s1_d <= 16'd0;
    end else begin
      s1_row <= p_row;
      s1_column <= p_column;
      s1_a <= next_a;
      s1_b <= next_b;
      s1_c <= next_c;
      s1_d <= x0_nine;
    end
  end

  // stage 2, phase 0
  reg  signed [17:0] s2_a;
  reg  signed [15:0] s2_b;
  reg  signed [15:0] s2_c;
  reg  signed [13:0] s2_d;
  reg         [11:0] s2_x4;
  wire               clk_s2;

  wire signed [18:0] h0_sum = s1_a - {3'd0, s1_d};
  wire signed [17:0] g1_sum = s1_b + pre_term;
  wire signed [15:0] l1_sum = mem_dout[51:36] + s1_a[15:0];
  wire signed [15:0] t2_sum = {2'd0, d_x4, 2'b01} + s1_a[15:0];
  wire signed [15:0] w_sum = {2'd0, p_value, 2'b01} + s1_c[15:0];
  wire signed [15:0] l3_sum = mem_dout[33:18] + s1_a[15:0];
  wire               s1_row6 = s1_row[1:0] == 2'd2;

  idc_clock_gate u_gate_s2 (
    .clk(clk),
    .enable((phase == 2'd0) & s1_valid),
    .scan_en(scan_en),
    .gclk(clk_s2)
  );

  always @(posedge clk_s2 or negedge rst_n) begin
    if (!rst_n) begin
      s2_a <= 18'sd0;
      s2_b <= 16'sd0;
      s2_c <= 16'sd0;
      s2_d <= 14'sd0;
      s2_x4 <= 12'd0;
    end else begin
      s2_a <= g1_sum;
      s2_b <= w_sum;
      s2_c <= s1_row6 ? t2_sum : {h0_sum[18], h0_sum[18:4]};
      s2_d <= s1_row6 ? l1_sum[15:2] : l3_sum[15:2];
      s2_x4 <= pre_x;
    end
  end

  // stage 3, phase 1: column outputs
  wire signed [15:0] l0_sum = {2'd0, d_x0, 2'b01} + {s2_c[14:0], 1'b0};
  wire signed [15:0] l2_sum = s2_c + s1_c[15:0];
  wire               clk_out;

  idc_clock_gate u_gate_out (
    .clk(clk),
    .enable((phase == 2'd1) & s2_valid),
    .scan_en(scan_en),
    .gclk(clk_out)
  );

  always @(posedge clk_out or negedge rst_n) begin
    if (!rst_n) begin
      out_column <= 9'd0;
      out_low0 <= 14'd0;
      out_high0 <= 14'd0;
      out_low1 <= 14'd0;
      out_high1 <= 14'd0;
    end else begin
      out_column <= s1_column;
      out_low0 <= (s1_row == 3'd4) ? l0_sum[15:2] : s2_d;
      out_high0 <= (s1_row == 3'd4) ? s2_c[13:0] : s1_a[13:0];
      out_low1 <= l2_sum[15:2];
      out_high1 <= s1_c[13:0];
    end
  end

  // valids load in their phase and clear on a kill at any time
  wire clk_phase0;
  wire clk_phase3;

  idc_clock_gate u_gate_phase0 (
    .clk(clk),
    .enable((phase == 2'd0) | kill),
    .scan_en(scan_en),
    .gclk(clk_phase0)
  );

  idc_clock_gate u_gate_phase3 (
    .clk(clk),
    .enable((phase == 2'd3) | kill),
    .scan_en(scan_en),
    .gclk(clk_phase3)
  );

  always @(posedge clk_phase0 or negedge rst_n) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else if (phase == 2'd0) begin
      p_valid <= accept & ~kill;
      s2_valid <= s1_valid & ~kill;
    end else begin
      p_valid <= 1'b0;
      s2_valid <= 1'b0;
    end
  end

  always @(posedge clk_phase3 or negedge rst_n) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else if (phase == 2'd3)
      s1_valid <= p_valid & p_row[2] & ~kill;
    else
      s1_valid <= 1'b0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_load_ab <= 1'b0;
      out_load_cd <= 1'b0;
      out_load_ef <= 1'b0;
    end else begin
      out_load_ab <= (phase == 2'd0) & s1_valid & ~s1_row[0] & ~kill;
      out_load_cd <= (phase == 2'd0) & s1_valid & s1_row6 & ~kill;
      out_load_ef <= (phase == 2'd0) & s1_valid & (s1_row == 3'd7) & ~kill;
    end
  end

  // L1 port: raw write or read in phase 1, write-back of rows 4 to 6 in phase 2
  wire signed [15:0] p1_sum = {2'd0, d_x2, 2'b01} + s2_c;
  wire        [63:0] raw_mask = {16'd0, {12{p_row[1:0] == 2'd3}}, {12{p_row[1:0] == 2'd2}},
                                 {12{p_row[1:0] == 2'd1}}, {12{p_row[1:0] == 2'd0}}};
  wire        [63:0] back_data = (s1_row[1:0] == 2'd0) ? {s2_x4, p1_sum, s1_c, s2_a} :
                                 (s1_row[1:0] == 2'd1) ? {28'd0, s1_c, 18'd0} :
                                                         {30'd0, s2_b, s1_b};
  wire        [63:0] back_mask = (s1_row[1:0] == 2'd0) ? {64{1'b1}} :
                                 (s1_row[1:0] == 2'd1) ? {28'd0, {18{1'b1}}, 18'd0} :
                                                         {30'd0, {34{1'b1}}};
  wire               front = (phase == 2'd1) & p_valid;
  wire               back = (phase == 2'd2) & s2_valid & (s1_row != 3'd7);

  assign mem_en = front | back;
  assign mem_write = back | ~p_row[2];
  assign mem_addr = back ? s1_column : p_column;
  assign mem_din = back ? back_data : {16'd0, {4{p_value}}};
  assign mem_mask = back ? back_mask : raw_mask;

  // the strobes lead the outputs by a cycle, so the fill flag comes from stage 1
  assign out_fill = s1_column[8:2] == 7'd0;

  assign busy = p_valid & p_row[2] | s1_valid | s2_valid | out_load_ab | out_load_ef;

endmodule
