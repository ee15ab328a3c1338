// Packer. Codes of up to 20 bits are appended behind the pending bits of a 51-bit register,
// and each time 32 or more are pending the top 32 leave as a word. The code marked last
// makes the packer send its remaining bits as one more word, filled with zeros. A segment end
// from the framer drops whatever is still pending, which is how a truncated segment is cut.
module idc_packer (
  input             clk_core,
  input             rst_pipe_n,
  input             scan_en,
  input             seg_end,

  input             code_valid,
  output            code_ready,
  input      [19:0] code_bits,
  input      [4:0]  code_length,
  input             code_last,

  output reg        word_valid,
  input             word_ready,
  output reg [31:0] word_data
);

  reg [50:0] pending;
  reg [4:0]  fill;
  reg        flush;

  // A new word fits unless the last one is still waiting
  wire output_free = ~word_valid | word_ready;

  assign code_ready = output_free & ~flush;

  // Append
  wire        append = code_valid & code_ready;
  wire [50:0] placed = {code_bits, 31'd0} >> fill;
  wire [50:0] merged = pending | placed;
  wire [5:0]  total = {1'b0, fill} + {1'b0, code_length};
  wire        full_word = total[5];
  wire        flush_word = flush & output_free & (fill != 5'd0);
  wire        emit = (append & full_word) | flush_word;

  wire pending_enable = append | (flush & output_free) | seg_end;
  wire pending_clock;

  idc_clock_gate u_pending_gate (
    .clk(clk_core),
    .enable(pending_enable),
    .scan_en(scan_en),
    .gclk(pending_clock)
  );

  always @(posedge pending_clock or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      pending <= 51'd0;
      flush <= 1'b0;
    end else if (seg_end | flush) begin
      pending <= 51'd0;
      flush <= 1'b0;
    end else begin
      flush <= code_last;
      if (full_word)
        pending <= {merged[18:0], 32'd0};
      else
        pending <= merged;
    end
  end

  always @(posedge clk_core or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      fill <= 5'd0;
    end else if (seg_end) begin
      fill <= 5'd0;
    end else if (flush) begin
      if (output_free)
        fill <= 5'd0;
    end else if (append) begin
      fill <= total[4:0];
    end
  end

  // Output word
  wire word_clock;

  idc_clock_gate u_word_gate (
    .clk(clk_core),
    .enable(emit),
    .scan_en(scan_en),
    .gclk(word_clock)
  );

  always @(posedge word_clock or negedge rst_pipe_n) begin
    if (!rst_pipe_n)
      word_data <= 32'd0;
    else if (flush)
      word_data <= pending[50:19];
    else
      word_data <= merged[50:19];
  end

  // The flag is clocked on the pending loads and on a taken word instead of on emit, which
  // comes late through the length adder. A pending load needs the output free, so without a
  // taken word it finds the flag clear and emit is the right value.
  wire valid_clock;

  idc_clock_gate u_valid_gate (
    .clk(clk_core),
    .enable(pending_enable | (word_valid & word_ready)),
    .scan_en(scan_en),
    .gclk(valid_clock)
  );

  always @(posedge valid_clock or negedge rst_pipe_n) begin
    if (!rst_pipe_n)
      word_valid <= 1'b0;
    else if (seg_end)
      word_valid <= 1'b0;
    else
      word_valid <= emit;
  end

endmodule
