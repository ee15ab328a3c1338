// Group and family significance of one block at one plane, from its stored group lengths
module idc_bpe_block (
  input             clk_core,
  input             rst_pipe_n,
  input             scan_en,
  input             load,
  input      [3:0]  plane,
  input      [63:0] lengths,
  output reg [15:0] group_sig,
  output reg [15:0] group_new,
  output reg [2:0]  family_sig,
  output reg [2:0]  family_new
);

  // Significant at this plane, and not yet at the plane above
  wire [4:0]  plane_above = {1'b0, plane} + 5'd1;
  wire [15:0] sig;
  wire [15:0] fresh;

  genvar g;
  generate
    for (g = 0; g < 16; g = g + 1) begin : g_group
      assign sig[g] = lengths[4*g+3:4*g] > plane;
      assign fresh[g] = {1'b0, lengths[4*g+3:4*g]} <= plane_above;
    end
  endgenerate

  // Family f is C(f) and G(4f) to G(4f+3)
  wire [2:0] family_any;
  wire [2:0] family_all;

  assign family_any[0] = sig[1] | (|sig[7:4]);
  assign family_any[1] = sig[2] | (|sig[11:8]);
  assign family_any[2] = sig[3] | (|sig[15:12]);
  assign family_all[0] = fresh[1] & (&fresh[7:4]);
  assign family_all[1] = fresh[2] & (&fresh[11:8]);
  assign family_all[2] = fresh[3] & (&fresh[15:12]);

  wire block_clock;

  idc_clock_gate u_block_gate (
    .clk(clk_core),
    .enable(load),
    .scan_en(scan_en),
    .gclk(block_clock)
  );

  always @(posedge block_clock or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      group_sig <= 16'd0;
      group_new <= 16'd0;
      family_sig <= 3'd0;
      family_new <= 3'd0;
    end else begin
      group_sig <= sig;
      group_new <= fresh;
      family_sig <= family_any;
      family_new <= family_all;
    end
  end

endmodule
