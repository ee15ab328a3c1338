// Reset synchronizer beside its survivor whose bypass input (rst_n's path in test mode) is stuck
// at 0. With test_mode at 0, as in every functional mode, the bypass mux selects the second
// stage, so both give the same reset at every edge after the reset that the miter holds first.
module reset_bypass_miter (
  input clk,
  input rst_in_n,
  input test_mode
);

  wire original;
  wire mutant;

  idc_reset_sync u_original (.clk(clk), .rst_in_n(rst_in_n), .test_mode(test_mode), .rst_out_n(original));
  idc_reset_sync_mutant u_mutant (.clk(clk), .rst_in_n(rst_in_n), .test_mode(test_mode), .rst_out_n(mutant));

  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @(*) begin
    if (!started)
      assume (!rst_in_n);
`ifndef ANY_MODE
    assume (!test_mode);
`endif
    if (started)
      assert (original == mutant);
  end

endmodule
