// Level-3 column unit against its survivor of bit 0 of x_one inverted, at every output
module col3_miter (
  input        clk,
  input        rst_n,
  input        kill,
  input        in_valid,
  input        in_row,
  input  [6:0] in_column,
  input [16:0] in_value,
  input [31:0] mem_dout
);

  wire [117:0] original;
  wire [117:0] mutant;

  idc_dwt_col3 u_original (
    .clk(clk), .rst_n(rst_n), .kill(kill), .in_valid(in_valid), .in_row(in_row),
    .in_column(in_column), .in_value(in_value), .mem_dout(mem_dout),
    .mem_en(original[0]), .mem_write(original[1]), .mem_addr(original[9:2]), .mem_din(original[41:10]),
    .load_h(original[42]), .load_l(original[43]), .out_column(original[50:44]), .out_fill(original[51]),
    .out_high(original[69:52]), .out_low(original[87:70]), .busy(original[88])
  );

  idc_dwt_col3_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .kill(kill), .in_valid(in_valid), .in_row(in_row),
    .in_column(in_column), .in_value(in_value), .mem_dout(mem_dout),
    .mem_en(mutant[0]), .mem_write(mutant[1]), .mem_addr(mutant[9:2]), .mem_din(mutant[41:10]),
    .load_h(mutant[42]), .load_l(mutant[43]), .out_column(mutant[50:44]), .out_fill(mutant[51]),
    .out_high(mutant[69:52]), .out_low(mutant[87:70]), .busy(mutant[88])
  );

  assign original[117:89] = 29'd0;
  assign mutant[117:89] = 29'd0;

  // start from reset
  reg started = 1'b0;
  reg last_take = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    last_take <= in_valid & in_row;
  end

  always @(*) begin
    if (!started)
      assume (!rst_n);
`ifndef ANY_SLOTS
    // row 1 samples come at most one a slot, which row2_slots.sv proves
    assume (!(started && last_take && in_valid && in_row));
`endif
    if (started)
      assert (original == mutant);
  end

endmodule
