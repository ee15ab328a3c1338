// Reset synchronizer: asserts at once, releases after two edges, bypassed in test mode
module idc_reset_sync (
  input  clk,
  input  rst_in_n,
  input  test_mode,
  output rst_out_n
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // A kit mux keeps the bypass a clean select, so no gate on rst_n is left open in
  // functional mode once test_mode is held at 0.
  sg13g2_mux2_1 u_bypass (
    .A0(stage2),
    .A1(rst_in_n),
    .S(test_mode),
    .X(rst_out_n)
  );

endmodule
