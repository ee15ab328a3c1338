// Pixel capture at clk_pix and the crossing into clk_core.
// The pixel side only samples the port and records what happened in each
// cycle (a pixel, a frame start, a line end, a frame end) into an 8-entry
// FIFO in flops whose Gray write pointer crosses through synchronizers. The
// core side replays those records in order: it counts columns, rows and
// strips, checks the framing against LINES and hands a clean pixel stream and
// the strip events to the transform.
module idc_pixel_if (
  input             clk_pix,
  input             rst_pix_n,
  input             scan_en,
  input      [11:0] pix_data,
  input             pix_lval,
  input             pix_fval,

  input             clk_core,
  input             rst_pipe_n,
  input             pix_clear,
  input      [9:0]  ctrl_lines,

  output reg        out_valid,
  input             out_ready,
  output reg [11:0] out_pixel,
  output reg [8:0]  out_column,
  output reg [2:0]  out_row,
  output reg [5:0]  out_strip,
  output reg        out_last,
  output reg        strip_end,
  output reg        strip_abort,
  output reg        frame_start,
  output reg        ev_frame_err,
  output reg        in_frame
);

  // ---------------------------------------------------------------- clk_pix

  reg [11:0] data_q;
  reg        lval_q;
  reg        fval_q;
  reg        fval_prev;
  reg        framing;
  reg        line_open;

  // fval_q and fval_prev leave reset high, so a frame already running at
  // release is skipped and capture waits for the next rising edge
  always @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      data_q <= 12'd0;
      lval_q <= 1'b0;
      fval_q <= 1'b1;
    end else begin
      data_q <= pix_data;
      lval_q <= pix_lval;
      fval_q <= pix_fval;
    end
  end

  wire start = fval_q & ~fval_prev;
  wire stop = framing & ~fval_q;
  wire capture = (framing | start) & fval_q & lval_q;
  wire line_end = framing & line_open & ~lval_q;
  wire push = capture | start | line_end | stop;

  always @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      fval_prev <= 1'b1;
      framing <= 1'b0;
      line_open <= 1'b0;
    end else begin
      fval_prev <= fval_q;
      framing <= (framing | start) & fval_q;
      line_open <= capture;
    end
  end

  // FIFO records: {pixel, data, frame start, line end, frame end}
  reg [3:0]   wr_bin;
  reg [3:0]   wr_gray;
  wire [127:0] records;
  wire [15:0] record = {capture, data_q, start, line_end, stop};
  wire [3:0]  wr_next = wr_bin + 4'd1;

  wire        clk_pointer;

  idc_clock_gate u_gate_pointer (
    .clk(clk_pix),
    .enable(push),
    .scan_en(scan_en),
    .gclk(clk_pointer)
  );

  always @(posedge clk_pointer or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      wr_bin <= 4'd0;
      wr_gray <= 4'd0;
    end else begin
      wr_bin <= wr_next;
      wr_gray <= wr_next ^ {1'b0, wr_next[3:1]};
    end
  end

  genvar i;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_record
      wire clk_record;

      idc_clock_gate u_gate (
        .clk(clk_pix),
        .enable(push & (wr_bin[2:0] == i)),
        .scan_en(scan_en),
        .gclk(clk_record)
      );

      reg [15:0] stored;

      always @(posedge clk_record or negedge rst_pix_n) begin
        if (!rst_pix_n)
          stored <= 16'd0;
        else
          stored <= record;
      end

      assign records[16*i +: 16] = stored;
    end
  endgenerate

  // --------------------------------------------------------------- clk_core

  wire [3:0] wr_gray_core;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_sync
      idc_sync u_sync (
        .clk(clk_core),
        .rst_n(rst_pipe_n),
        .d(wr_gray[i]),
        .q(wr_gray_core[i])
      );
    end
  endgenerate

  // The core never stalls the FIFO for long: it takes a pixel every slot of
  // four core cycles and an event at once, which is the pixel rate, so the
  // write side has no full flag.
  reg  [3:0]  rd_bin;
  wire [3:0]  rd_gray = rd_bin ^ {1'b0, rd_bin[3:1]};
  wire        empty = wr_gray_core == rd_gray;
  wire [15:0] head = records[16*rd_bin[2:0] +: 16];
  wire        pop = ~empty & ~pix_clear & (~out_valid | out_ready);

  wire        e_pixel = head[15];
  wire        e_start = head[2];
  wire        e_line_end = head[1];
  wire        e_stop = head[0];

  // frame state
  reg  [9:0]  column;
  reg  [2:0]  row;
  reg  [5:0]  strip;
  reg  [6:0]  last_strip;
  reg         all_done;

  // a record is replayed in its order: start, pixel, line end, frame end
  reg        f_in;
  reg  [9:0] f_column;
  reg  [2:0] f_row;
  reg  [5:0] f_strip;
  reg  [6:0] f_last;
  reg        f_done;
  reg        f_deliver;
  reg        f_strip_end;
  reg        f_abort;
  reg        f_error;

  always @(*) begin
    f_in = in_frame;
    f_column = column;
    f_row = row;
    f_strip = strip;
    f_last = last_strip;
    f_done = all_done;
    f_deliver = 1'b0;
    f_strip_end = 1'b0;
    f_abort = 1'b0;
    f_error = 1'b0;

    if (e_start) begin
      f_in = 1'b1;
      f_column = 10'd0;
      f_row = 3'd0;
      f_strip = 6'd0;
      f_last = ctrl_lines[9:3] - 7'd1;
      f_done = 1'b0;
    end

    // a pixel after the last line, or a 513th pixel
    if (e_pixel & f_in) begin
      if (f_done | f_column[9]) begin
        f_error = 1'b1;
        f_abort = ~f_done;
        f_in = 1'b0;
      end else begin
        f_deliver = 1'b1;
      end
    end

    // a short line
    if (e_line_end & f_in) begin
      if (~f_column[9]) begin
        f_error = 1'b1;
        f_abort = 1'b1;
        f_in = 1'b0;
      end else begin
        f_strip_end = f_row == 3'd7;
        f_done = f_strip_end & ({1'b0, f_strip} == f_last);
        f_column = 10'd0;
        f_row = f_row + 3'd1;
        f_strip = f_strip + {5'd0, f_strip_end & ~f_done};
      end
    end

    // the frame ends before its last line
    if (e_stop & f_in & ~f_done) begin
      f_error = 1'b1;
      f_abort = (f_row != 3'd0) | (f_column != 10'd0);
    end

    if (e_stop)
      f_in = 1'b0;
  end

  // events
  always @(posedge clk_core or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      strip_end <= 1'b0;
      strip_abort <= 1'b0;
      frame_start <= 1'b0;
      ev_frame_err <= 1'b0;
    end else if (pix_clear) begin
      strip_end <= 1'b0;
      strip_abort <= 1'b0;
      frame_start <= 1'b0;
      ev_frame_err <= in_frame;
    end else begin
      strip_end <= pop & f_strip_end;
      strip_abort <= pop & f_abort;
      frame_start <= pop & e_start;
      ev_frame_err <= pop & f_error;
    end
  end

  // read pointer
  wire clk_read;

  idc_clock_gate u_gate_read (
    .clk(clk_core),
    .enable(pop | pix_clear),
    .scan_en(scan_en),
    .gclk(clk_read)
  );

  always @(posedge clk_read or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      rd_bin <= 4'd0;
      in_frame <= 1'b0;
    end else if (pix_clear) begin
      rd_bin <= 4'd0;
      in_frame <= 1'b0;
    end else begin
      rd_bin <= rd_bin + 4'd1;
      in_frame <= f_in;
    end
  end

  // frame state, kept through pix_clear
  wire clk_frame;

  idc_clock_gate u_gate_frame (
    .clk(clk_core),
    .enable(pop),
    .scan_en(scan_en),
    .gclk(clk_frame)
  );

  always @(posedge clk_frame or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      column <= 10'd0;
      row <= 3'd0;
      strip <= 6'd0;
      last_strip <= 7'd0;
      all_done <= 1'b0;
    end else begin
      column <= f_column + {9'd0, f_deliver};
      row <= f_row;
      strip <= f_strip;
      last_strip <= f_last;
      all_done <= f_done;
    end
  end

  // The output pixel loads only on a pop that delivers, but it keeps its hold behind the
  // pop's gate, because pop & f_deliver runs through the record mux and is late for an enable.
  always @(posedge clk_frame or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      out_pixel <= 12'd0;
      out_column <= 9'd0;
      out_row <= 3'd0;
      out_strip <= 6'd0;
      out_last <= 1'b0;
    end else if (f_deliver) begin
      out_pixel <= head[14:3];
      out_column <= f_column[8:0];
      out_row <= f_row;
      out_strip <= f_strip;
      out_last <= {1'b0, f_strip} == f_last;
    end
  end

  // A pop finds out_valid low unless out_ready is also 1, so out_valid can take the
  // delivery whenever it is clocked.
  wire clk_valid;

  idc_clock_gate u_gate_valid (
    .clk(clk_core),
    .enable(pop | pix_clear | out_ready),
    .scan_en(scan_en),
    .gclk(clk_valid)
  );

  always @(posedge clk_valid or negedge rst_pipe_n) begin
    if (!rst_pipe_n)
      out_valid <= 1'b0;
    else
      out_valid <= pop & f_deliver;
  end

endmodule
