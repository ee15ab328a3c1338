// Output FIFO of 512 words on the two-port macro, written at clk_core and read at clk_out_rd.
// The pointers are ten bits with a wrap bit and cross in Gray code through two-flop synchronizers. The read side
// prefetches words into a four-word buffer, counting the reads in flight against its free places, so the mm port
// sees a word with its valid flag and takes it at once.
module idc_out_fifo (
  input         clk_core,
  input         rst_outwr_n,
  input         scan_en,
  input         fifo_wr_en,
  input  [31:0] fifo_wr_data,
  output reg    fifo_full,
  input         clk_out_rd,
  input         rst_out_rd_n,
  input         rst_out_ram_n,
  output        word_valid,
  output [31:0] word_data,
  input         word_take,
  input         bist_en,
  input         bist_men,
  input         bist_wen,
  input         bist_ren,
  input  [8:0]  bist_addr,
  input         bist_data,
  input         bist_check,
  output        bist_error
);

  // write side
  reg [9:0] wr_bin;
  reg [9:0] wr_gray;
  wire [9:0] rd_gray_seen;

  wire write = fifo_wr_en & ~fifo_full;
  wire [9:0] wr_bin_next = wr_bin + 10'd1;
  wire [9:0] wr_gray_next = wr_bin_next ^ {1'b0, wr_bin_next[9:1]};
  wire [9:0] wr_gray_new = write ? wr_gray_next : wr_gray;
  wire [9:0] full_gray = {~rd_gray_seen[9:8], rd_gray_seen[7:0]};

  wire clk_write;

  idc_clock_gate u_gate_write (
    .clk(clk_core),
    .enable(write),
    .scan_en(scan_en),
    .gclk(clk_write)
  );

  always @(posedge clk_write or negedge rst_outwr_n) begin
    if (!rst_outwr_n)
      wr_bin <= 10'd0;
    else
      wr_bin <= wr_bin_next;
  end

  // The flag resets to full so nothing is written before the write side is out of reset.
  always @(posedge clk_core or negedge rst_outwr_n) begin
    if (!rst_outwr_n) begin
      wr_gray <= 10'd0;
      fifo_full <= 1'b1;
    end else begin
      wr_gray <= wr_gray_new;
      fifo_full <= wr_gray_new == full_gray;
    end
  end

  // pointer crossings
  wire [9:0] wr_gray_seen;
  reg [9:0] rd_gray;

  genvar i;
  generate
    for (i = 0; i < 10; i = i + 1) begin : g_cross
      idc_sync u_to_read (
        .clk(clk_out_rd),
        .rst_n(rst_out_rd_n),
        .d(wr_gray[i]),
        .q(wr_gray_seen[i])
      );

      idc_sync u_to_write (
        .clk(clk_core),
        .rst_n(rst_outwr_n),
        .d(rd_gray[i]),
        .q(rd_gray_seen[i])
      );
    end
  endgenerate

  // read issue
  reg [9:0] rd_bin;
  reg [2:0] credits;
  reg       in_flight_1;
  reg       in_flight_2;
  reg [2:0] head;
  reg [2:0] tail;

  wire read = (rd_gray != wr_gray_seen) & (credits != 3'd0);
  wire take = word_take & word_valid;
  wire [9:0] rd_bin_next = rd_bin + 10'd1;
  wire clk_read;

  idc_clock_gate u_gate_read (
    .clk(clk_out_rd),
    .enable(read),
    .scan_en(scan_en),
    .gclk(clk_read)
  );

  always @(posedge clk_read or negedge rst_out_rd_n) begin
    if (!rst_out_rd_n) begin
      rd_bin <= 10'd0;
      rd_gray <= 10'd0;
    end else begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ {1'b0, rd_bin_next[9:1]};
    end
  end

  always @(posedge clk_out_rd or negedge rst_out_rd_n) begin
    if (!rst_out_rd_n) begin
      credits <= 3'd4;
      in_flight_1 <= 1'b0;
      in_flight_2 <= 1'b0;
    end else begin
      credits <= credits - {2'd0, read} + {2'd0, take};
      in_flight_1 <= read;
      in_flight_2 <= in_flight_1;
    end
  end

  // prefetch buffer
  wire [31:0] ram_data;
  reg  [31:0] slot [0:3];
  wire        clk_tail;
  wire        clk_head;

  idc_clock_gate u_gate_tail (
    .clk(clk_out_rd),
    .enable(in_flight_2),
    .scan_en(scan_en),
    .gclk(clk_tail)
  );

  idc_clock_gate u_gate_head (
    .clk(clk_out_rd),
    .enable(take),
    .scan_en(scan_en),
    .gclk(clk_head)
  );

  always @(posedge clk_tail or negedge rst_out_rd_n) begin
    if (!rst_out_rd_n)
      tail <= 3'd0;
    else
      tail <= tail + 3'd1;
  end

  always @(posedge clk_head or negedge rst_out_rd_n) begin
    if (!rst_out_rd_n)
      head <= 3'd0;
    else
      head <= head + 3'd1;
  end

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_slot
      localparam [1:0] INDEX = i;
      wire clk_slot;

      idc_clock_gate u_gate (
        .clk(clk_out_rd),
        .enable(in_flight_2 & (tail[1:0] == INDEX)),
        .scan_en(scan_en),
        .gclk(clk_slot)
      );

      always @(posedge clk_slot or negedge rst_out_rd_n) begin
        if (!rst_out_rd_n)
          slot[i] <= 32'd0;
        else
          slot[i] <= ram_data;
      end
    end
  endgenerate

  assign word_valid = head != tail;
  assign word_data = slot[head[1:0]];

  // macro
  idc_sram_2p u_sram_out (
    .clk_wr(clk_core),
    .wr_en(write),
    .wr_addr(wr_bin[8:0]),
    .wr_data(fifo_wr_data),
    .clk_rd(clk_out_rd),
    .rst_rd_n(rst_out_ram_n),
    .scan_en(scan_en),
    .rd_en(read),
    .rd_addr(rd_bin[8:0]),
    .rd_data(ram_data),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_error(bist_error)
  );

endmodule
