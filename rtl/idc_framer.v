// Framer. For each segment we send the two header words, then the byte count's worth of
// packer words with the bytes after the count cleared, and then end the segment, which also
// stops the encoder when the count was truncated. While out_abandon (the output reset as
// requested) is 1 the segment in hand is abandoned, so the output restarts at the next header.
// While out_clear is 1 nothing is written, and a segment that starts then waits as it would
// for a full FIFO; out_clear is 1 whenever out_abandon is.
module idc_framer (
  input             clk_core,
  input             rst_pipe_n,
  input             scan_en,
  input             out_clear,
  input             out_abandon,

  input             header_valid,
  input      [7:0]  header_frame,
  input      [5:0]  header_strip,
  input             header_first,
  input             header_last,
  input             header_skip,
  input      [3:0]  header_depth,
  input             header_truncated,
  input      [15:0] header_count,
  output            seg_end,

  input             word_valid,
  output            word_ready,
  input      [31:0] word_data,

  output            fifo_wr_en,
  output     [31:0] fifo_wr_data,
  input             fifo_full,
  output reg        ev_segment
);

  localparam [2:0] S_IDLE = 3'd0;
  localparam [2:0] S_HEAD0 = 3'd1;
  localparam [2:0] S_HEAD1 = 3'd2;
  localparam [2:0] S_DATA = 3'd3;
  localparam [2:0] S_END = 3'd4;
  localparam [15:0] SYNC = 16'h1ACF;

  reg [2:0]  state;
  reg [14:0] words_left;
  reg        out_valid;
  reg        out_head;
  reg [31:0] out_data;

  // Output register, written to the FIFO when it has room
  wire write = out_valid & ~fifo_full & ~out_clear;
  wire free = ~out_valid | write;

  assign fifo_wr_en = write;
  assign fifo_wr_data = out_data;
  assign seg_end = (state == S_END);
  assign word_ready = (state == S_DATA) & free & ~out_abandon;

  wire load_head0 = (state == S_HEAD0) & free & ~out_abandon;
  wire load_head1 = (state == S_HEAD1) & free & ~out_abandon;
  wire load_data = word_valid & word_ready;
  wire final_word = (words_left == 15'd1);

  // Clear the bytes after the count in the last word
  reg [31:0] byte_mask;

  always @(*) begin
    case (header_count[1:0])
      2'd1: byte_mask = 32'hff00_0000;
      2'd2: byte_mask = 32'hffff_0000;
      2'd3: byte_mask = 32'hffff_ff00;
      default: byte_mask = 32'hffff_ffff;
    endcase
  end

  wire [31:0] head0 = {SYNC, header_frame, header_strip, header_first, header_last};
  wire [31:0] head1 = {header_depth, header_truncated, header_skip, 10'd0, header_count};
  wire [31:0] data_word = final_word ? (word_data & byte_mask) : word_data;

  // Segment state and word count
  wire in_segment = (state == S_HEAD0) | (state == S_HEAD1) | (state == S_DATA);
  wire advance = out_abandon | load_head0 | load_head1 | (load_data & final_word);
  wire state_load = (state == S_IDLE) ? header_valid : (in_segment ? advance : 1'b1);
  wire state_clock;

  idc_clock_gate u_state_gate (
    .clk(clk_core),
    .enable(state_load),
    .scan_en(scan_en),
    .gclk(state_clock)
  );

  // In S_DATA the clock only runs on out_abandon or the final word.
  always @(posedge state_clock or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      state <= S_IDLE;
    end else begin
      case (state)
        S_IDLE: state <= out_abandon ? S_END : S_HEAD0;
        S_HEAD0: state <= out_abandon ? S_END : S_HEAD1;
        S_HEAD1: state <= (out_abandon | (words_left == 15'd0)) ? S_END : S_DATA;
        S_DATA: state <= S_END;
        default: state <= S_IDLE;
      endcase
    end
  end

  wire count_clock;

  idc_clock_gate u_count_gate (
    .clk(clk_core),
    .enable(((state == S_IDLE) & header_valid) | load_data),
    .scan_en(scan_en),
    .gclk(count_clock)
  );

  always @(posedge count_clock or negedge rst_pipe_n) begin
    if (!rst_pipe_n)
      words_left <= 15'd0;
    else if (state == S_IDLE)
      words_left <= {1'b0, header_count[15:2]} + {14'd0, |header_count[1:0]};
    else
      words_left <= words_left - 15'd1;
  end

  wire load = load_head0 | load_head1 | load_data;
  wire out_clock;

  idc_clock_gate u_out_gate (
    .clk(clk_core),
    .enable(load),
    .scan_en(scan_en),
    .gclk(out_clock)
  );

  always @(posedge out_clock or negedge rst_pipe_n) begin
    if (!rst_pipe_n)
      out_data <= 32'd0;
    else if (load_head0)
      out_data <= head0;
    else if (load_head1)
      out_data <= head1;
    else
      out_data <= data_word;
  end

  // out_head keeps its value when a word only leaves.
  wire flag_clock;

  idc_clock_gate u_flag_gate (
    .clk(clk_core),
    .enable(out_abandon | load | write),
    .scan_en(scan_en),
    .gclk(flag_clock)
  );

  always @(posedge flag_clock or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      out_valid <= 1'b0;
      out_head <= 1'b0;
    end else if (out_abandon) begin
      out_valid <= 1'b0;
      out_head <= 1'b0;
    end else if (load) begin
      out_valid <= 1'b1;
      out_head <= load_head0;
    end else begin
      out_valid <= 1'b0;
    end
  end

  always @(posedge clk_core or negedge rst_pipe_n) begin
    if (!rst_pipe_n)
      ev_segment <= 1'b0;
    else
      ev_segment <= write & out_head;
  end

endmodule
