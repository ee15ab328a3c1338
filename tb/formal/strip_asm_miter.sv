// Strip assembler beside its survivor, whose finishing gate ignores scan_en
module strip_asm_miter (
  input         clk_core,
  input         rst_pipe_n,
  input         scan_in,
  input         frame_start,
  input         strip_begin,
  input  [5:0]  strip_index,
  input         strip_last,
  input         strip_done,
  input         strip_drop,
  input         c1_valid,
  input  [1:0]  c1_family,
  input  [1:0]  c1_row,
  input  [7:0]  c1_column,
  input  [14:0] c1_value,
  input         c2_valid,
  input         c2_level3,
  input  [1:0]  c2_band,
  input         c2_row,
  input  [6:0]  c2_column,
  input  [18:0] c2_value,
  input         seg_ready,
  input  [1:0]  buf_busy
);

  // Functional mode holds scan_en at 0. We tie it rather than assume it, because signal
  // correspondence pairs the two finishing registers only with the constant.
`ifdef ANY_SCAN
  wire scan_en = scan_in;
`else
  wire scan_en = 1'b0;
`endif

  wire [53:0] original;
  wire [53:0] mutant;

  idc_strip_asm u_original (
    .clk_core(clk_core), .rst_pipe_n(rst_pipe_n), .scan_en(scan_en),
    .frame_start(frame_start), .strip_begin(strip_begin), .strip_index(strip_index),
    .strip_last(strip_last), .strip_done(strip_done), .strip_drop(strip_drop),
    .c1_valid(c1_valid), .c1_family(c1_family), .c1_row(c1_row), .c1_column(c1_column),
    .c1_value(c1_value), .c2_valid(c2_valid), .c2_level3(c2_level3), .c2_band(c2_band),
    .c2_row(c2_row), .c2_column(c2_column), .c2_value(c2_value),
    .sb_wr_en(original[0]), .sb_wr_buf(original[1]), .sb_wr_addr(original[10:2]),
    .sb_wr_lane(original[13:11]), .sb_wr_data(original[29:14]),
    .seg_valid(original[30]), .seg_ready(seg_ready), .seg_buf(original[31]),
    .seg_depth(original[35:32]), .seg_frame(original[43:36]), .seg_strip(original[49:44]),
    .seg_first(original[50]), .seg_last(original[51]), .seg_skip(original[52]),
    .buf_busy(buf_busy), .ev_overrun(original[53])
  );

  idc_strip_asm_mutant u_mutant (
    .clk_core(clk_core), .rst_pipe_n(rst_pipe_n), .scan_en(scan_en),
    .frame_start(frame_start), .strip_begin(strip_begin), .strip_index(strip_index),
    .strip_last(strip_last), .strip_done(strip_done), .strip_drop(strip_drop),
    .c1_valid(c1_valid), .c1_family(c1_family), .c1_row(c1_row), .c1_column(c1_column),
    .c1_value(c1_value), .c2_valid(c2_valid), .c2_level3(c2_level3), .c2_band(c2_band),
    .c2_row(c2_row), .c2_column(c2_column), .c2_value(c2_value),
    .sb_wr_en(mutant[0]), .sb_wr_buf(mutant[1]), .sb_wr_addr(mutant[10:2]),
    .sb_wr_lane(mutant[13:11]), .sb_wr_data(mutant[29:14]),
    .seg_valid(mutant[30]), .seg_ready(seg_ready), .seg_buf(mutant[31]),
    .seg_depth(mutant[35:32]), .seg_frame(mutant[43:36]), .seg_strip(mutant[49:44]),
    .seg_first(mutant[50]), .seg_last(mutant[51]), .seg_skip(mutant[52]),
    .buf_busy(buf_busy), .ev_overrun(mutant[53])
  );

  reg started = 1'b0;

  always @(posedge clk_core)
    started <= 1'b1;

  always @(*) begin
    if (!started)
      assume (!rst_pipe_n);
    if (started)
      assert (original == mutant);
  end

endmodule
