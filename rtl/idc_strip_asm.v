// Strip assembly: coefficients to the strip store, buffers to the encoder.
// Each coefficient is turned into sign and magnitude (limited to 32,767) and
// given its block word and lane, then queued, since the two coefficient
// ports can deliver two in a cycle and the store takes one. A strip claims a
// free buffer when the transform starts on it; with none free it is dropped
// and counted as an overrun. A finished strip is offered to the encoder with
// its depth and header fields once its last coefficient is written.
module idc_strip_asm (
  input             clk_core,
  input             rst_pipe_n,
  input             scan_en,

  // strip events from the transform and the pixel interface
  input             frame_start,
  input             strip_begin,
  input      [5:0]  strip_index,
  input             strip_last,
  input             strip_done,
  input             strip_drop,

  // level-1 coefficients
  input             c1_valid,
  input      [1:0]  c1_family,
  input      [1:0]  c1_row,
  input      [7:0]  c1_column,
  input      [14:0] c1_value,

  // level-2 and level-3 coefficients
  input             c2_valid,
  input             c2_level3,
  input      [1:0]  c2_band,
  input             c2_row,
  input      [6:0]  c2_column,
  input      [18:0] c2_value,

  // strip store
  output reg        sb_wr_en,
  output reg        sb_wr_buf,
  output reg [8:0]  sb_wr_addr,
  output reg [2:0]  sb_wr_lane,
  output reg [15:0] sb_wr_data,

  // segment hand-over
  output reg        seg_valid,
  input             seg_ready,
  output reg        seg_buf,
  output reg [3:0]  seg_depth,
  output reg [7:0]  seg_frame,
  output reg [5:0]  seg_strip,
  output reg        seg_first,
  output reg        seg_last,
  output reg        seg_skip,
  input      [1:0]  buf_busy,

  output reg        ev_overrun
);

  // buffer ownership
  reg        filling;
  reg        fill_buf;
  reg        finishing;
  reg        dropping;
  reg        skip_pending;
  reg [7:0]  frame_index;
  reg [5:0]  fill_strip;
  reg        fill_last;
  reg [7:0]  fill_frame;
  reg        fill_skip;
  reg [14:0] magnitudes;

  wire free0 = ~(seg_valid & ~seg_buf) & ~buf_busy[0];
  wire free1 = ~(seg_valid & seg_buf) & ~buf_busy[1];
  wire take = strip_begin & ~filling & (free0 | free1);
  wire refuse = strip_begin & ~take;
  wire drop = strip_drop & ~dropping;
  wire queue_empty;
  wire offer = finishing & queue_empty & ~sb_wr_en & ~seg_valid;

  // block word and lane of a level-1 coefficient: family f, group 4f + q
  wire [3:0] c1_group = {c1_family, c1_row[1], c1_column[1]};
  wire [2:0] c1_word = c1_group[3:1] + 3'd2;
  wire [8:0] c1_addr = {c1_column[7:2], c1_word};
  wire [2:0] c1_lane = {c1_group[0], c1_row[0], c1_column[0]};

  // level 2: C0 in word 0 lanes 4-7, C1 in word 1 lanes 0-3, C2 in word 1 lanes 4-7
  // level 3: DC, P0, P1, P2 in word 0 lanes 0-3
  wire [8:0] c2_addr = c2_level3 ? {c2_column[5:0], 3'd0} :
                                   {c2_column[6:1], 2'd0, c2_band != 2'd0};
  wire [2:0] c2_lane = c2_level3 ? {1'b0, c2_band} :
                                   {c2_band != 2'd1, c2_row, c2_column[0]};

  // sign and magnitude
  // The transform's gain keeps every magnitude below 2^14, so the top bits of the
  // level-2 and level-3 values are sign copies and are dropped.
  wire [14:0] c1_mag = c1_value[14] ? -c1_value : c1_value;
  wire [18:0] c2_abs = c2_value[18] ? -c2_value : c2_value;
  wire [14:0] c2_mag = c2_abs[14:0];
  wire        push1 = c1_valid & filling & ~dropping;
  wire        push2 = c2_valid & filling & ~dropping;

  // queue of {addr, lane, sign, magnitude}, two pushes and one pop a cycle
  reg  [3:0]   wr_ptr;
  reg  [3:0]   rd_ptr;
  wire [223:0] queue;
  wire [27:0]  entry1 = {c1_addr, c1_lane, c1_value[14], c1_mag};
  wire [27:0]  entry2 = {c2_addr, c2_lane, c2_value[18], c2_mag};
  wire [2:0]   wr_second = wr_ptr[2:0] + 3'd1;

  assign queue_empty = wr_ptr == rd_ptr;

  genvar i;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_queue
      wire first_here = wr_ptr[2:0] == i;
      wire second_here = wr_second == i;
      wire clk_entry;

      idc_clock_gate u_gate (
        .clk(clk_core),
        .enable(first_here & (push1 | push2) | second_here & push1 & push2),
        .scan_en(scan_en),
        .gclk(clk_entry)
      );

      reg [27:0] stored;

      always @(posedge clk_entry or negedge rst_pipe_n) begin
        if (!rst_pipe_n)
          stored <= 28'd0;
        else
          stored <= (first_here & push1) ? entry1 : entry2;
      end

      assign queue[28*i +: 28] = stored;
    end
  endgenerate

  wire [27:0] head = queue[28*rd_ptr[2:0] +: 28];

  always @(posedge clk_core or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      wr_ptr <= 4'd0;
      rd_ptr <= 4'd0;
      sb_wr_en <= 1'b0;
      sb_wr_buf <= 1'b0;
      sb_wr_addr <= 9'd0;
      sb_wr_lane <= 3'd0;
      sb_wr_data <= 16'd0;
    end else if (drop) begin
      wr_ptr <= 4'd0;
      rd_ptr <= 4'd0;
      sb_wr_en <= 1'b0;
    end else begin
      wr_ptr <= wr_ptr + {3'd0, push1} + {3'd0, push2};
      sb_wr_en <= ~queue_empty;
      if (~queue_empty) begin
        rd_ptr <= rd_ptr + 4'd1;
        sb_wr_buf <= fill_buf;
        sb_wr_addr <= head[27:19];
        sb_wr_lane <= head[18:16];
        sb_wr_data <= head[15:0];
      end
    end
  end

  // strip bookkeeping; a refused strip keeps dropping until its own end
  always @(posedge clk_core or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      filling <= 1'b0;
      fill_buf <= 1'b0;
      finishing <= 1'b0;
      dropping <= 1'b0;
      skip_pending <= 1'b0;
      frame_index <= 8'hff;
      fill_strip <= 6'd0;
      fill_last <= 1'b0;
      fill_frame <= 8'd0;
      fill_skip <= 1'b0;
      magnitudes <= 15'd0;
      ev_overrun <= 1'b0;
    end else begin
      ev_overrun <= refuse;

      // the frame index is counted from 0 after the pipeline reset
      if (frame_start)
        frame_index <= frame_index + 8'd1;

      if (refuse)
        skip_pending <= 1'b1;
      else if (frame_start | take)
        skip_pending <= 1'b0;

      if (take) begin
        filling <= 1'b1;
        fill_buf <= ~free0;
        fill_strip <= strip_index;
        fill_last <= strip_last;
        fill_frame <= frame_index;
        fill_skip <= skip_pending;
        magnitudes <= 15'd0;
      end else begin
        if (drop | offer)
          filling <= 1'b0;
        magnitudes <= magnitudes | ({15{push1}} & c1_mag) | ({15{push2}} & c2_mag);
      end

      if (refuse)
        dropping <= 1'b1;
      else if (strip_done | strip_drop)
        dropping <= 1'b0;

      if (strip_done & filling & ~dropping)
        finishing <= 1'b1;
      else if (drop | offer)
        finishing <= 1'b0;
    end
  end

  // depth is the bit length of the OR of all magnitudes
  reg [3:0] depth;
  integer b;

  always @(*) begin
    depth = 4'd0;
    for (b = 0; b < 15; b = b + 1)
      if (magnitudes[b])
        depth = b[3:0] + 4'd1;
  end

  always @(posedge clk_core or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      seg_valid <= 1'b0;
      seg_buf <= 1'b0;
      seg_depth <= 4'd0;
      seg_frame <= 8'd0;
      seg_strip <= 6'd0;
      seg_first <= 1'b0;
      seg_last <= 1'b0;
      seg_skip <= 1'b0;
    end else if (offer) begin
      seg_valid <= 1'b1;
      seg_buf <= fill_buf;
      seg_depth <= depth;
      seg_frame <= fill_frame;
      seg_strip <= fill_strip;
      seg_first <= fill_strip == 6'd0;
      seg_last <= fill_last;
      seg_skip <= fill_skip;
    end else if (seg_ready) begin
      seg_valid <= 1'b0;
    end
  end

endmodule
