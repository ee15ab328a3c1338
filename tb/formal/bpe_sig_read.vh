
  // The survivor of line 324 loads the read address whenever the original would not. Its
  // register is kept beside the real one, and the two must agree whenever the store is enabled
  // with that address.
  reg [5:0] survivor_block;

  always @(posedge clk_core or negedge rst_pipe_n) begin
    if (!rst_pipe_n)
      survivor_block <= 6'd0;
    else if (state == S_PRIME)
      survivor_block <= 6'd0;
`ifdef WRONG_SHADOW
    else if (!(issue_code & block_end))
      survivor_block <= next_addr[8:3];
`else
    else if (!(issue_code & block_end))
      survivor_block <= next_addr[8:3] + 6'd1;
`endif
  end

  reg formal_started = 1'b0;

  always @(posedge clk_core)
    formal_started <= 1'b1;

  always @(*) begin
    if (!formal_started)
      assume (!rst_pipe_n);
    if (formal_started && sig_read && !size_write)
      assert (survivor_block == sig_read_block);
  end
