// Bit-plane encoder. We read the strip buffer once to size the segment, storing each block's
// sixteen group lengths, and then once a plane from D-1 down to 0. A block's lengths are read a
// cycle ahead of its first word, so its family flags never wait for later words. Reads are issued
// only against free code FIFO entries, so nothing behind the strip store has to stall.
module idc_bpe #(
  // Only eight lanes are built, because a word a cycle is what keeps a D = 15 segment in budget
  parameter LANES = 8
) (
  input                     clk_core,
  input                     rst_core_n,
  input                     rst_pipe_n,
  input                     scan_en,

  input                     seg_valid,
  output                    seg_ready,
  input                     seg_buf,
  input      [3:0]          seg_depth,
  input      [7:0]          seg_frame,
  input      [5:0]          seg_strip,
  input                     seg_first,
  input                     seg_last,
  input                     seg_skip,
  output reg [1:0]          buf_busy,

  output reg                sb_rd_en,
  output reg                sb_rd_buf,
  output reg [8:0]          sb_rd_addr,
  input      [16*LANES-1:0] sb_rd_data,

  input                     ctrl_trunc,
  input      [15:0]         ctrl_limit,

  output reg                header_valid,
  output reg [7:0]          header_frame,
  output reg [5:0]          header_strip,
  output reg                header_first,
  output reg                header_last,
  output reg                header_skip,
  output reg [3:0]          header_depth,
  output reg                header_truncated,
  output reg [15:0]         header_count,
  input                     seg_end,

  output                    code_valid,
  output     [19:0]         code_bits,
  output     [4:0]          code_length,
  output                    code_last,
  input                     code_ready,

  input                     bist_en,
  input                     bist_men,
  input                     bist_wen,
  input                     bist_ren,
  input      [8:0]          bist_addr,
  input                     bist_data,
  input                     bist_check,
  output                    bist_error
);

  localparam [2:0] S_IDLE = 3'd0;
  localparam [2:0] S_SIZE = 3'd1;
  localparam [2:0] S_DRAIN = 3'd2;
  localparam [2:0] S_COUNT = 3'd3;
  localparam [2:0] S_PRIME = 3'd4;
  localparam [2:0] S_CODE = 3'd5;
  localparam [2:0] S_END = 3'd6;
  localparam [3:0] CREDITS = 4'd8;

  reg  [2:0]  state;
  reg  [8:0]  next_addr;
  reg  [3:0]  next_plane;
  reg  [3:0]  credits;
  reg         trunc_latched;
  reg  [15:0] limit_latched;

  wire        size_busy;
  wire [16:0] size_bits;
  wire        code_pop = code_valid & code_ready;

  // Read scheduling
  wire take = seg_valid & seg_ready;
  wire issue_size = (state == S_SIZE);
  wire issue_code = (state == S_CODE) & (credits < CREDITS);
  wire issue = issue_size | issue_code;
  wire block_end = (next_addr[2:0] == 3'd7);
  wire plane_end = (next_addr == 9'd511);
  wire final_plane = (next_plane == 4'd0);
  wire code_final = issue_code & plane_end & final_plane;
  wire size_final = issue_size & plane_end & (header_depth == 4'd0);

  assign seg_ready = (state == S_IDLE);

  // Strip reads and their tags
  reg        read_code;
  reg        read_last;
  reg        read_final;
  reg [3:0]  read_plane;
  reg        tag1_valid;
  reg        tag1_code;
  reg        tag1_last;
  reg [8:0]  tag1_addr;
  reg [3:0]  tag1_plane;
  reg        tag2_valid;
  reg        tag2_code;
  reg        tag2_last;
  reg [8:0]  tag2_addr;
  reg [3:0]  tag2_plane;

  wire drain_busy = sb_rd_en | tag1_valid | tag2_valid | size_busy;
  wire drained = (state == S_DRAIN) & ~drain_busy;
  wire counting = (state == S_COUNT);
  wire priming = (state == S_PRIME);

  // Segment state
  wire state_load = seg_end | ((state == S_IDLE) & seg_valid) | ((state == S_SIZE) & plane_end) | drained |
                    counting | priming | code_final;
  wire state_clock;

  idc_clock_gate u_state_gate (
    .clk(clk_core),
    .enable(state_load),
    .scan_en(scan_en),
    .gclk(state_clock)
  );

  // The clock stops in S_END until seg_end, and in S_CODE it only runs on code_final.
  always @(posedge state_clock or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      state <= S_IDLE;
    end else if (seg_end) begin
      state <= S_IDLE;
    end else begin
      case (state)
        S_IDLE: state <= S_SIZE;
        S_SIZE: state <= S_DRAIN;
        S_DRAIN: state <= S_COUNT;
        S_COUNT: state <= (header_depth == 4'd0) ? S_END : S_PRIME;
        S_PRIME: state <= S_CODE;
        default: state <= S_END;
      endcase
    end
  end

  // Truncation settings, sampled once the sizing pass has drained
  wire limit_clock;

  idc_clock_gate u_limit_gate (
    .clk(clk_core),
    .enable(drained & ~seg_end),
    .scan_en(scan_en),
    .gclk(limit_clock)
  );

  always @(posedge limit_clock or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      trunc_latched <= 1'b0;
      limit_latched <= 16'd0;
    end else begin
      trunc_latched <= ctrl_trunc;
      limit_latched <= ctrl_limit;
    end
  end

  // Read issue
  always @(posedge clk_core or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      sb_rd_en <= 1'b0;
      sb_rd_addr <= 9'd0;
      next_addr <= 9'd0;
    end else begin
      sb_rd_en <= issue & ~seg_end;
      if (issue)
        sb_rd_addr <= next_addr;

      if (take)
        next_addr <= 9'd0;
      else if (issue)
        next_addr <= next_addr + 9'd1;
    end
  end

  wire read_clock;

  idc_clock_gate u_read_gate (
    .clk(clk_core),
    .enable(issue),
    .scan_en(scan_en),
    .gclk(read_clock)
  );

  always @(posedge read_clock or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      read_code <= 1'b0;
      read_last <= 1'b0;
      read_final <= 1'b0;
      read_plane <= 4'd0;
    end else begin
      read_code <= issue_code;
      read_last <= code_final;
      read_final <= code_final | size_final;
      read_plane <= next_plane;
    end
  end

  wire plane_clock;

  idc_clock_gate u_plane_gate (
    .clk(clk_core),
    .enable(counting | (issue_code & plane_end)),
    .scan_en(scan_en),
    .gclk(plane_clock)
  );

  always @(posedge plane_clock or negedge rst_pipe_n) begin
    if (!rst_pipe_n)
      next_plane <= 4'd0;
    else if (counting)
      next_plane <= header_depth - 4'd1;
    else
      next_plane <= next_plane - 4'd1;
  end

  always @(posedge clk_core or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      tag1_valid <= 1'b0;
      tag1_code <= 1'b0;
      tag1_last <= 1'b0;
      tag1_addr <= 9'd0;
      tag1_plane <= 4'd0;
      tag2_valid <= 1'b0;
      tag2_code <= 1'b0;
      tag2_last <= 1'b0;
      tag2_addr <= 9'd0;
      tag2_plane <= 4'd0;
    end else begin
      tag1_valid <= sb_rd_en & ~seg_end;
      tag1_code <= read_code;
      tag1_last <= read_last;
      tag1_addr <= sb_rd_addr;
      tag1_plane <= read_plane;
      tag2_valid <= tag1_valid & ~seg_end;
      tag2_code <= tag1_code;
      tag2_last <= tag1_last;
      tag2_addr <= tag1_addr;
      tag2_plane <= tag1_plane;
    end
  end

  // Buffer ownership ends once the last read is sampled
  wire buffer_clock;

  idc_clock_gate u_buffer_gate (
    .clk(clk_core),
    .enable(take | (sb_rd_en & read_final) | seg_end),
    .scan_en(scan_en),
    .gclk(buffer_clock)
  );

  always @(posedge buffer_clock or negedge rst_pipe_n) begin
    if (!rst_pipe_n)
      buf_busy <= 2'b00;
    else if (take)
      buf_busy <= seg_buf ? 2'b10 : 2'b01;
    else
      buf_busy <= 2'b00;
  end

  // A coding read holds a code FIFO entry from its issue until the packer pops it. Eight entries
  // cover the six-cycle round trip, so reads still go at one a cycle.
  always @(posedge clk_core or negedge rst_pipe_n) begin
    if (!rst_pipe_n)
      credits <= 4'd0;
    else if (seg_end)
      credits <= 4'd0;
    else
      credits <= credits + {3'd0, issue_code} - {3'd0, code_pop};
  end

  // Segment fields, taken with the segment
  wire take_clock;

  idc_clock_gate u_take_gate (
    .clk(clk_core),
    .enable(take),
    .scan_en(scan_en),
    .gclk(take_clock)
  );

  always @(posedge take_clock or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      sb_rd_buf <= 1'b0;
      header_frame <= 8'd0;
      header_strip <= 6'd0;
      header_first <= 1'b0;
      header_last <= 1'b0;
      header_skip <= 1'b0;
      header_depth <= 4'd0;
    end else begin
      sb_rd_buf <= seg_buf;
      header_frame <= seg_frame;
      header_strip <= seg_strip;
      header_first <= seg_first;
      header_last <= seg_last;
      header_skip <= seg_skip;
      header_depth <= seg_depth;
    end
  end

  // Header count
  wire [15:0] coded = {2'b00, size_bits[16:3]} + {15'd0, |size_bits[2:0]};
  wire        cut = trunc_latched & (coded > limit_latched);
  wire        count_clock;

  idc_clock_gate u_count_gate (
    .clk(clk_core),
    .enable(counting),
    .scan_en(scan_en),
    .gclk(count_clock)
  );

  always @(posedge count_clock or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      header_truncated <= 1'b0;
      header_count <= 16'd0;
    end else begin
      header_truncated <= cut;
      header_count <= cut ? limit_latched : coded;
    end
  end

  wire header_clock;

  idc_clock_gate u_header_gate (
    .clk(clk_core),
    .enable(seg_end | counting),
    .scan_en(scan_en),
    .gclk(header_clock)
  );

  always @(posedge header_clock or negedge rst_pipe_n) begin
    if (!rst_pipe_n)
      header_valid <= 1'b0;
    else
      header_valid <= ~seg_end;
  end

  // Sizing pass
  wire [119:0] magnitudes;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_magnitude
      assign magnitudes[15*k+14:15*k] = sb_rd_data[16*k+14:16*k];
    end
  endgenerate

  wire        size_write;
  wire [5:0]  size_block;
  wire [63:0] size_lengths;

  idc_bpe_size u_size (
    .clk_core(clk_core),
    .rst_pipe_n(rst_pipe_n),
    .scan_en(scan_en),
    .start(take),
    .depth(seg_depth),
    .word_valid(tag2_valid & ~tag2_code),
    .word_addr(tag2_addr),
    .word_magnitudes(magnitudes),
    .busy(size_busy),
    .sig_write(size_write),
    .sig_block(size_block),
    .sig_lengths(size_lengths),
    .bits(size_bits)
  );

  // Significance store, read one word per block during coding
  reg        sig_read;
  reg [5:0]  sig_read_block;
  reg [3:0]  sig_read_plane;
  reg        sig_tag1_valid;
  reg [3:0]  sig_tag1_plane;
  reg        sig_tag2_valid;
  reg [3:0]  sig_tag2_plane;
  wire [63:0] sig_dout;

  always @(posedge clk_core or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      sig_read <= 1'b0;
      sig_tag1_valid <= 1'b0;
      sig_tag1_plane <= 4'd0;
      sig_tag2_valid <= 1'b0;
      sig_tag2_plane <= 4'd0;
    end else begin
      sig_read <= (priming | (issue_code & block_end & ~code_final)) & ~seg_end;
      sig_tag1_valid <= sig_read & ~seg_end;
      sig_tag1_plane <= sig_read_plane;
      sig_tag2_valid <= sig_tag1_valid & ~seg_end;
      sig_tag2_plane <= sig_tag1_plane;
    end
  end

  wire sig_read_clock;

  idc_clock_gate u_sig_read_gate (
    .clk(clk_core),
    .enable(priming | (issue_code & block_end)),
    .scan_en(scan_en),
    .gclk(sig_read_clock)
  );

  always @(posedge sig_read_clock or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      sig_read_block <= 6'd0;
      sig_read_plane <= 4'd0;
    end else if (priming) begin
      sig_read_block <= 6'd0;
      sig_read_plane <= next_plane;
    end else begin
      sig_read_block <= next_addr[8:3] + 6'd1;
      sig_read_plane <= plane_end ? next_plane - 4'd1 : next_plane;
    end
  end

  // The store's capture and compare registers take the core reset, because BIST runs while the
  // pipeline reset is held.
  idc_sram_1p #(
    .WORDS(64),
    .ADDR_BITS(6),
    .BITS(64)
  ) u_sram_sig (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .men(sig_read | size_write),
    .wen(size_write),
    .ren(sig_read),
    .addr(size_write ? size_block : sig_read_block),
    .din(size_lengths),
    .bm({64{1'b1}}),
    .dout(sig_dout),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_error(bist_error)
  );

  // Coding passes
  wire [15:0] group_sig;
  wire [15:0] group_new;
  wire [2:0]  family_sig;
  wire [2:0]  family_new;

  idc_bpe_block u_block (
    .clk_core(clk_core),
    .rst_pipe_n(rst_pipe_n),
    .scan_en(scan_en),
    .load(sig_tag2_valid),
    .plane(sig_tag2_plane),
    .lengths(sig_dout),
    .group_sig(group_sig),
    .group_new(group_new),
    .family_sig(family_sig),
    .family_new(family_new)
  );

  wire        word_code_valid;
  wire [19:0] word_code_bits;
  wire [4:0]  word_code_length;
  wire        word_code_last;

  idc_bpe_code u_code (
    .clk_core(clk_core),
    .rst_pipe_n(rst_pipe_n),
    .flush(seg_end),
    .word_valid(tag2_valid & tag2_code),
    .word_index(tag2_addr[2:0]),
    .plane(tag2_plane),
    .word_last(tag2_last),
    .word_data(sb_rd_data),
    .group_sig(group_sig),
    .group_new(group_new),
    .family_sig(family_sig),
    .family_new(family_new),
    .code_valid(word_code_valid),
    .code_bits(word_code_bits),
    .code_length(word_code_length),
    .code_last(word_code_last)
  );

  idc_bpe_fifo #(
    .WIDTH(26)
  ) u_fifo (
    .clk_core(clk_core),
    .rst_pipe_n(rst_pipe_n),
    .scan_en(scan_en),
    .flush(seg_end),
    .push(word_code_valid),
    .push_data({word_code_last, word_code_length, word_code_bits}),
    .pop(code_ready),
    .valid(code_valid),
    .pop_data({code_last, code_length, code_bits})
  );

endmodule
