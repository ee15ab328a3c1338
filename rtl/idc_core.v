// Didsburo-IDC core: transform, strip store, encoder, output FIFO, SPI registers and BIST
module idc_core (
  input         clk_core,
  input         clk_pix,
  input         clk_mm,
  input         rst_n,
  input         test_mode,
  input         scan_en,
  input  [11:0] pix_data,
  input         pix_lval,
  input         pix_fval,
  input         spi_cs_n,
  input         spi_sck,
  input         spi_mosi,
  output        spi_miso,
  output        irq,
  output [15:0] mm_data,
  output        mm_valid,
  output        mm_sync,
  input         mm_ready,
  output [7:0]  scan_out
);

  // Scan stitching at layout drives these.
  assign scan_out = 8'd0;

  // resets and clocks
  wire rst_core_n;
  wire rst_pipe_n;
  wire pix_clear;
  wire rst_pix_n;
  wire rst_outwr_n;
  wire out_clear;
  wire out_abandon;
  wire rst_mm_n;
  wire mm_stop;
  wire clk_out_rd;
  wire rst_out_rd_n;
  wire rst_out_ram_n;

  // registers
  wire [6:0]  reg_addr;
  wire        reg_wr;
  wire [15:0] reg_wdata;
  wire [15:0] reg_rdata;
  wire        ctrl_pix_rst;
  wire        ctrl_pipe_rst;
  wire        ctrl_out_rst;
  wire        ctrl_trunc;
  wire [9:0]  ctrl_lines;
  wire [15:0] ctrl_limit;
  wire        ev_frame_err;
  wire        ev_overrun;
  wire        ev_segment;
  wire        in_frame;

  // BIST
  wire       bist_start;
  wire       bist_busy;
  wire       bist_clk_sel;
  wire       bist_clk_ack;
  wire       bist_done;
  wire       bist_fail;
  wire [3:0] bist_macro;
  wire [8:0] bist_en;
  wire       bist_men;
  wire       bist_wen;
  wire       bist_ren;
  wire [8:0] bist_addr;
  wire       bist_data;
  wire       bist_check;
  wire [8:0] bist_error;

  // pixel stream
  wire        px_valid;
  wire        px_ready;
  wire [11:0] px_pixel;
  wire [8:0]  px_column;
  wire [2:0]  px_row;
  wire [5:0]  px_strip;
  wire        px_last;
  wire        px_strip_end;
  wire        px_strip_abort;
  wire        px_frame_start;

  // transform to assembler
  wire        strip_begin;
  wire [5:0]  strip_index;
  wire        strip_last;
  wire        strip_done;
  wire        strip_drop;
  wire        c1_valid;
  wire [1:0]  c1_family;
  wire [1:0]  c1_row;
  wire [7:0]  c1_column;
  wire [14:0] c1_value;
  wire        c2_valid;
  wire        c2_level3;
  wire [1:0]  c2_band;
  wire        c2_row;
  wire [6:0]  c2_column;
  wire [18:0] c2_value;

  // strip store
  wire         sb_wr_en;
  wire         sb_wr_buf;
  wire [8:0]   sb_wr_addr;
  wire [2:0]   sb_wr_lane;
  wire [15:0]  sb_wr_data;
  wire         sb_rd_en;
  wire         sb_rd_buf;
  wire [8:0]   sb_rd_addr;
  wire [127:0] sb_rd_data;

  // segment hand-over
  wire       seg_valid;
  wire       seg_ready;
  wire       seg_buf;
  wire [3:0] seg_depth;
  wire [7:0] seg_frame;
  wire [5:0] seg_strip;
  wire       seg_first;
  wire       seg_last;
  wire       seg_skip;
  wire [1:0] buf_busy;

  // encoder to framer
  wire        header_valid;
  wire [7:0]  header_frame;
  wire [5:0]  header_strip;
  wire        header_first;
  wire        header_last;
  wire        header_skip;
  wire [3:0]  header_depth;
  wire        header_truncated;
  wire [15:0] header_count;
  wire        seg_end;
  wire        code_valid;
  wire [19:0] code_bits;
  wire [4:0]  code_length;
  wire        code_last;
  wire        code_ready;
  wire        word_valid;
  wire        word_ready;
  wire [31:0] word_data;

  // output FIFO
  wire        fifo_wr_en;
  wire [31:0] fifo_wr_data;
  wire        fifo_full;
  wire        out_valid;
  wire [31:0] out_data;
  wire        out_take;

  idc_clock_reset u_clock_reset (
    .clk_core(clk_core),
    .clk_pix(clk_pix),
    .clk_mm(clk_mm),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .ctrl_pix_rst(ctrl_pix_rst),
    .ctrl_pipe_rst(ctrl_pipe_rst),
    .ctrl_out_rst(ctrl_out_rst),
    .bist_busy(bist_busy),
    .bist_clk_sel(bist_clk_sel),
    .bist_clk_ack(bist_clk_ack),
    .rst_core_n(rst_core_n),
    .rst_pipe_n(rst_pipe_n),
    .pix_clear(pix_clear),
    .rst_pix_n(rst_pix_n),
    .rst_outwr_n(rst_outwr_n),
    .out_clear(out_clear),
    .out_abandon(out_abandon),
    .rst_mm_n(rst_mm_n),
    .mm_stop(mm_stop),
    .clk_out_rd(clk_out_rd),
    .rst_out_rd_n(rst_out_rd_n),
    .rst_out_ram_n(rst_out_ram_n)
  );

  idc_spi u_spi (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .spi_cs_n(spi_cs_n),
    .spi_sck(spi_sck),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .reg_addr(reg_addr),
    .reg_wr(reg_wr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  idc_regs u_regs (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .reg_addr(reg_addr),
    .reg_wr(reg_wr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .ctrl_pix_rst(ctrl_pix_rst),
    .ctrl_pipe_rst(ctrl_pipe_rst),
    .ctrl_out_rst(ctrl_out_rst),
    .ctrl_trunc(ctrl_trunc),
    .ctrl_lines(ctrl_lines),
    .ctrl_limit(ctrl_limit),
    .ev_frame_err(ev_frame_err),
    .ev_overrun(ev_overrun),
    .ev_segment(ev_segment),
    .header_truncated(header_truncated),
    .in_frame(in_frame),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_macro(bist_macro),
    .irq(irq)
  );

  idc_bist u_bist (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .bist_start(bist_start),
    .bist_clk_ack(bist_clk_ack),
    .bist_error(bist_error),
    .bist_busy(bist_busy),
    .bist_clk_sel(bist_clk_sel),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_macro(bist_macro),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check)
  );

  idc_pixel_if u_pixel_if (
    .clk_pix(clk_pix),
    .rst_pix_n(rst_pix_n),
    .scan_en(scan_en),
    .pix_data(pix_data),
    .pix_lval(pix_lval),
    .pix_fval(pix_fval),
    .clk_core(clk_core),
    .rst_pipe_n(rst_pipe_n),
    .pix_clear(pix_clear),
    .ctrl_lines(ctrl_lines),
    .out_valid(px_valid),
    .out_ready(px_ready),
    .out_pixel(px_pixel),
    .out_column(px_column),
    .out_row(px_row),
    .out_strip(px_strip),
    .out_last(px_last),
    .strip_end(px_strip_end),
    .strip_abort(px_strip_abort),
    .frame_start(px_frame_start),
    .ev_frame_err(ev_frame_err),
    .in_frame(in_frame)
  );

  idc_dwt u_dwt (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rst_pipe_n(rst_pipe_n),
    .pix_clear(pix_clear),
    .scan_en(scan_en),
    .in_valid(px_valid),
    .in_ready(px_ready),
    .in_pixel(px_pixel),
    .in_column(px_column),
    .in_row(px_row),
    .in_strip(px_strip),
    .in_last(px_last),
    .strip_end(px_strip_end),
    .strip_abort(px_strip_abort),
    .strip_begin(strip_begin),
    .strip_index(strip_index),
    .strip_last(strip_last),
    .strip_done(strip_done),
    .strip_drop(strip_drop),
    .c1_valid(c1_valid),
    .c1_family(c1_family),
    .c1_row(c1_row),
    .c1_column(c1_column),
    .c1_value(c1_value),
    .c2_valid(c2_valid),
    .c2_level3(c2_level3),
    .c2_band(c2_band),
    .c2_row(c2_row),
    .c2_column(c2_column),
    .c2_value(c2_value),
    .bist_en(bist_en[2:0]),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_error(bist_error[2:0])
  );

  idc_strip_asm u_strip_asm (
    .clk_core(clk_core),
    .rst_pipe_n(rst_pipe_n),
    .scan_en(scan_en),
    .frame_start(px_frame_start),
    .strip_begin(strip_begin),
    .strip_index(strip_index),
    .strip_last(strip_last),
    .strip_done(strip_done),
    .strip_drop(strip_drop),
    .c1_valid(c1_valid),
    .c1_family(c1_family),
    .c1_row(c1_row),
    .c1_column(c1_column),
    .c1_value(c1_value),
    .c2_valid(c2_valid),
    .c2_level3(c2_level3),
    .c2_band(c2_band),
    .c2_row(c2_row),
    .c2_column(c2_column),
    .c2_value(c2_value),
    .sb_wr_en(sb_wr_en),
    .sb_wr_buf(sb_wr_buf),
    .sb_wr_addr(sb_wr_addr),
    .sb_wr_lane(sb_wr_lane),
    .sb_wr_data(sb_wr_data),
    .seg_valid(seg_valid),
    .seg_ready(seg_ready),
    .seg_buf(seg_buf),
    .seg_depth(seg_depth),
    .seg_frame(seg_frame),
    .seg_strip(seg_strip),
    .seg_first(seg_first),
    .seg_last(seg_last),
    .seg_skip(seg_skip),
    .buf_busy(buf_busy),
    .ev_overrun(ev_overrun)
  );

  idc_strip_store u_strip_store (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .sb_wr_en(sb_wr_en),
    .sb_wr_buf(sb_wr_buf),
    .sb_wr_addr(sb_wr_addr),
    .sb_wr_lane(sb_wr_lane),
    .sb_wr_data(sb_wr_data),
    .sb_rd_en(sb_rd_en),
    .sb_rd_buf(sb_rd_buf),
    .sb_rd_addr(sb_rd_addr),
    .sb_rd_data(sb_rd_data),
    .bist_en(bist_en[6:3]),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_error(bist_error[6:3])
  );

  idc_bpe u_bpe (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rst_pipe_n(rst_pipe_n),
    .scan_en(scan_en),
    .seg_valid(seg_valid),
    .seg_ready(seg_ready),
    .seg_buf(seg_buf),
    .seg_depth(seg_depth),
    .seg_frame(seg_frame),
    .seg_strip(seg_strip),
    .seg_first(seg_first),
    .seg_last(seg_last),
    .seg_skip(seg_skip),
    .buf_busy(buf_busy),
    .sb_rd_en(sb_rd_en),
    .sb_rd_buf(sb_rd_buf),
    .sb_rd_addr(sb_rd_addr),
    .sb_rd_data(sb_rd_data),
    .ctrl_trunc(ctrl_trunc),
    .ctrl_limit(ctrl_limit),
    .header_valid(header_valid),
    .header_frame(header_frame),
    .header_strip(header_strip),
    .header_first(header_first),
    .header_last(header_last),
    .header_skip(header_skip),
    .header_depth(header_depth),
    .header_truncated(header_truncated),
    .header_count(header_count),
    .seg_end(seg_end),
    .code_valid(code_valid),
    .code_bits(code_bits),
    .code_length(code_length),
    .code_last(code_last),
    .code_ready(code_ready),
    .bist_en(bist_en[7]),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_error(bist_error[7])
  );

  idc_packer u_packer (
    .clk_core(clk_core),
    .rst_pipe_n(rst_pipe_n),
    .scan_en(scan_en),
    .seg_end(seg_end),
    .code_valid(code_valid),
    .code_ready(code_ready),
    .code_bits(code_bits),
    .code_length(code_length),
    .code_last(code_last),
    .word_valid(word_valid),
    .word_ready(word_ready),
    .word_data(word_data)
  );

  idc_framer u_framer (
    .clk_core(clk_core),
    .rst_pipe_n(rst_pipe_n),
    .scan_en(scan_en),
    .out_clear(out_clear),
    .out_abandon(out_abandon),
    .header_valid(header_valid),
    .header_frame(header_frame),
    .header_strip(header_strip),
    .header_first(header_first),
    .header_last(header_last),
    .header_skip(header_skip),
    .header_depth(header_depth),
    .header_truncated(header_truncated),
    .header_count(header_count),
    .seg_end(seg_end),
    .word_valid(word_valid),
    .word_ready(word_ready),
    .word_data(word_data),
    .fifo_wr_en(fifo_wr_en),
    .fifo_wr_data(fifo_wr_data),
    .fifo_full(fifo_full),
    .ev_segment(ev_segment)
  );

  idc_out_fifo u_out_fifo (
    .clk_core(clk_core),
    .rst_outwr_n(rst_outwr_n),
    .scan_en(scan_en),
    .fifo_wr_en(fifo_wr_en),
    .fifo_wr_data(fifo_wr_data),
    .fifo_full(fifo_full),
    .clk_out_rd(clk_out_rd),
    .rst_out_rd_n(rst_out_rd_n),
    .rst_out_ram_n(rst_out_ram_n),
    .word_valid(out_valid),
    .word_data(out_data),
    .word_take(out_take),
    .bist_en(bist_en[8]),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_error(bist_error[8])
  );

  idc_mm_if u_mm_if (
    .clk(clk_mm),
    .rst_n(rst_mm_n),
    .stop(mm_stop),
    .scan_en(scan_en),
    .word_valid(out_valid),
    .word_data(out_data),
    .word_take(out_take),
    .mm_data(mm_data),
    .mm_valid(mm_valid),
    .mm_sync(mm_sync),
    .mm_ready(mm_ready)
  );

endmodule
