// The level-2 row engine gives a result of context 2 (level-2 row 1) at most once in any two cycles
module row2_slots (
  input         clk,
  input         rst_n,
  input         kill,
  input  [3:0]  load,
  input  [3:0]  load_fill,
  input  [71:0] sample,
  input  [31:0] column,
  input  [27:0] last_pair
);

  // slot phase as the transform keeps it
  reg [1:0] phase;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase <= 2'd0;
    else
      phase <= phase + 2'd1;
  end

  wire        res_valid;
  wire        res_high;
  wire [1:0]  res_ctx;
  wire [6:0]  res_col;
  wire [18:0] res_value;
  wire        busy;

  idc_dwt_lift #(
    .CONTEXTS(4),
    .PHASES(8'b11_00_01_10),
    .IN_BITS(18),
    .OUT_BITS(19),
    .SUM_BITS(23),
    .COL_BITS(7),
    .ID_BITS(2)
  ) u_row2 (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .kill(kill), .phase(phase), .load(load),
    .load_fill(load_fill), .sample(sample), .column(column), .last_pair(last_pair),
    .res_valid(res_valid), .res_high(res_high), .res_ctx(res_ctx), .res_col(res_col),
    .res_value(res_value), .busy(busy)
  );

`ifdef WRONG_CONTEXT
  wire row1 = res_valid;
`else
  wire row1 = res_valid & (res_ctx == 2'd2);
`endif

  reg started = 1'b0;
  reg last_row1 = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    last_row1 <= row1;
  end

  always @(*) begin
    if (!started)
      assume (!rst_n);
    if (started)
      assert (!(last_row1 && row1));
  end

endmodule
