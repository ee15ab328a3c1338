// Two-flop synchronizer for one level signal
module idc_sync (
  input      clk,
  input      rst_n,
  input      d,
  output reg q
);

  reg stage1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      q <= 1'b0;
    end else begin
      stage1 <= d;
      q <= stage1;
    end
  end

endmodule
