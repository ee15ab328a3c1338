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
      sb_wr_en <= 1'b0;
    end else if (drop) begin
      wr_ptr <= 4'd0;
      sb_wr_en <= 1'b0;
    end else begin
      wr_ptr <= wr_ptr + {3'd0, push1} + {3'd0, push2};
      sb_wr_en <= ~queue_empty;
    end
  end

  // queue pop into the strip store
  wire clk_read;
  wire clk_write;

  idc_clock_gate u_gate_read (
    .clk(clk_core),
    .enable(drop | ~queue_empty),
    .scan_en(scan_en),
    .gclk(clk_read)
  );

  always @(posedge clk_read or negedge rst_pipe_n) begin
    if (!rst_pipe_n)
      rd_ptr <= 4'd0;
    else if (drop)
      rd_ptr <= 4'd0;
    else
      rd_ptr <= rd_ptr + 4'd1;
  end

  idc_clock_gate u_gate_write (
    .clk(clk_core),
    .enable(~drop & ~queue_empty),
    .scan_en(scan_en),
    .gclk(clk_write)
  );

  always @(posedge clk_write or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      sb_wr_buf <= 1'b0;
      sb_wr_addr <= 9'd0;
      sb_wr_lane <= 3'd0;
      sb_wr_data <= 16'd0;
    end else begin
      sb_wr_buf <= fill_buf;
      sb_wr_addr <= head[27:19];
      sb_wr_lane <= head[18:16];
      sb_wr_data <= head[15:0];
    end
  end

  // strip bookkeeping; a refused strip keeps dropping until its own end
  wire finish = strip_done & filling & ~dropping;

  always @(posedge clk_core or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      magnitudes <= 15'd0;
      ev_overrun <= 1'b0;
    end else begin
      ev_overrun <= refuse;
      if (take)
        magnitudes <= 15'd0;
      else
        magnitudes <= magnitudes | ({15{push1}} & c1_mag) | ({15{push2}} & c2_mag);
    end
  end

  wire clk_frame;
  wire clk_skip;
  wire clk_take;
  wire clk_filling;
  wire clk_dropping;
  wire clk_finishing;

  // The frame index is counted from 0 after the pipeline reset. Its clock also runs while the
  // reset is held, so that a simulation starting in reset, with no edge on rst_pipe_n, still
  // loads the 8'hff. The count still waits for frame_start, for the edge that releases the reset.
  idc_clock_gate u_gate_frame (
    .clk(clk_core),
    .enable(frame_start | ~rst_pipe_n),
    .scan_en(scan_en),
    .gclk(clk_frame)
  );

  always @(posedge clk_frame or negedge rst_pipe_n) begin
    if (!rst_pipe_n)
      frame_index <= 8'hff;
    else
      frame_index <= frame_index + {7'd0, frame_start};
  end

  idc_clock_gate u_gate_skip (
    .clk(clk_core),
    .enable(strip_begin | frame_start),
    .scan_en(scan_en),
    .gclk(clk_skip)
  );

  always @(posedge clk_skip or negedge rst_pipe_n) begin
    if (!rst_pipe_n)
      skip_pending <= 1'b0;
    else
      skip_pending <= refuse;
  end

  idc_clock_gate u_gate_take (
    .clk(clk_core),
    .enable(take),
    .scan_en(scan_en),
    .gclk(clk_take)
  );

  always @(posedge clk_take or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      fill_buf <= 1'b0;
      fill_strip <= 6'd0;
      fill_last <= 1'b0;
      fill_frame <= 8'd0;
      fill_skip <= 1'b0;
    end else begin
      fill_buf <= ~free0;
      fill_strip <= strip_index;
      fill_last <= strip_last;
      fill_frame <= frame_index;
      fill_skip <= skip_pending;
    end
  end

  idc_clock_gate u_gate_filling (
    .clk(clk_core),
    .enable(take | drop | offer),
    .scan_en(scan_en),
    .gclk(clk_filling)
  );

  always @(posedge clk_filling or negedge rst_pipe_n) begin
    if (!rst_pipe_n)
      filling <= 1'b0;
    else
      filling <= take;
  end

  idc_clock_gate u_gate_dropping (
    .clk(clk_core),
    .enable(refuse | strip_done | strip_drop),
    .scan_en(scan_en),
    .gclk(clk_dropping)
  );

  always @(posedge clk_dropping or negedge rst_pipe_n) begin
    if (!rst_pipe_n)
      dropping <= 1'b0;
    else
      dropping <= refuse;
  end

  idc_clock_gate u_gate_finishing (
    .clk(clk_core),
    .enable(finish | drop | offer),
    .scan_en(scan_en),
    .gclk(clk_finishing)
  );

  always @(posedge clk_finishing or negedge rst_pipe_n) begin
    if (!rst_pipe_n)
      finishing <= 1'b0;
    else
      finishing <= finish;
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

  // segment offer
  wire clk_offer;
  wire clk_valid;

  idc_clock_gate u_gate_offer (
    .clk(clk_core),
    .enable(offer),
    .scan_en(scan_en),
    .gclk(clk_offer)
  );

  always @(posedge clk_offer or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      seg_buf <= 1'b0;
      seg_depth <= 4'd0;
      seg_frame <= 8'd0;
      seg_strip <= 6'd0;
      seg_first <= 1'b0;
      seg_last <= 1'b0;
      seg_skip <= 1'b0;
    end else begin
      seg_buf <= fill_buf;
      seg_depth <= depth;
      seg_frame <= fill_frame;
      seg_strip <= fill_strip;
      seg_first <= fill_strip == 6'd0;
      seg_last <= fill_last;
      seg_skip <= fill_skip;
    end
  end

  // A ready encoder only clears a valid offer, so the flag's clock waits for both.
  idc_clock_gate u_gate_valid (
    .clk(clk_core),
    .enable(offer | (seg_valid & seg_ready)),
    .scan_en(scan_en),
    .gclk(clk_valid)
  );

  always @(posedge clk_valid or negedge rst_pipe_n) begin
    if (!rst_pipe_n)
      seg_valid <= 1'b0;
    else
      seg_valid <= offer;
  end

endmodule
