// Mass-memory port behind the clk_mm output reset synchronizer and behind its bypassed survivor.
// The FIFO's read side is released by a twin synchronizer of the same condition on the same
// clock, and its word_valid is head != tail of pointers that this reset clears.
module mm_reset_miter (
  input        clk,
  input        out_in_n,
  input        word_valid,
  input [31:0] word_data,
  input        mm_ready
);

  wire rst_original_n;
  wire rst_mutant_n;
  wire rst_read_n;

  idc_reset_sync u_sync_original (.clk(clk), .rst_in_n(out_in_n), .test_mode(1'b0), .rst_out_n(rst_original_n));
  idc_reset_sync_mutant u_sync_mutant (.clk(clk), .rst_in_n(out_in_n), .test_mode(1'b0), .rst_out_n(rst_mutant_n));
  idc_reset_sync u_sync_read (.clk(clk), .rst_in_n(out_in_n), .test_mode(1'b0), .rst_out_n(rst_read_n));

  wire [18:0] original;
  wire [18:0] mutant;

  idc_mm_if u_original (
    .clk(clk), .rst_n(rst_original_n), .scan_en(1'b0), .word_valid(word_valid), .word_data(word_data),
    .word_take(original[0]), .mm_data(original[16:1]), .mm_valid(original[17]), .mm_sync(original[18]),
    .mm_ready(mm_ready)
  );

  idc_mm_if u_mutant (
    .clk(clk), .rst_n(rst_mutant_n), .scan_en(1'b0), .word_valid(word_valid), .word_data(word_data),
    .word_take(mutant[0]), .mm_data(mutant[16:1]), .mm_valid(mutant[17]), .mm_sync(mutant[18]),
    .mm_ready(mm_ready)
  );

  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @(*) begin
    if (!started)
      assume (!out_in_n);
`ifndef ANY_WORD
    if (!rst_read_n)
      assume (!word_valid);
`endif
    if (started)
      assert (original == mutant);
  end

endmodule
