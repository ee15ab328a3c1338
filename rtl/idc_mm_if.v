// Mass-memory port, where each FIFO word leaves as two half-words, upper first, on a valid/ready handshake at clk_mm.
// We find the headers by counting words from the empty FIFO that every output reset leaves: H0, then H1 with
// the byte count, then ceil(count / 4) data words. mm_sync marks the upper half of every H0.
// rst_n is the chip reset. The output reset arrives as stop, a level in this clock: at each edge where it is 1 the
// port takes no word, its outputs and pending half clear and the parser returns to H0, so the pads change only at
// clk_mm edges. The lower half and the word count keep stale values that nothing reads before H1 reloads them.
module idc_mm_if (
  input             clk,
  input             rst_n,
  input             stop,
  input             scan_en,
  input             word_valid,
  input      [31:0] word_data,
  output            word_take,
  output reg [15:0] mm_data,
  output reg        mm_valid,
  output reg        mm_sync,
  input             mm_ready
);

  localparam P_H0 = 2'd0;
  localparam P_H1 = 2'd1;
  localparam P_DATA = 2'd2;

  reg [1:0]  part;
  reg [14:0] words_left;
  reg [15:0] low_half;
  reg        low_pending;

  wire advance = ~mm_valid | mm_ready;
  assign word_take = advance & ~low_pending & word_valid & ~stop;

  // output flops
  wire send = advance & (low_pending | word_valid);
  wire send_clock;

  idc_clock_gate u_gate_send (
    .clk(clk),
    .enable(send | stop),
    .scan_en(scan_en),
    .gclk(send_clock)
  );

  always @(posedge send_clock or negedge rst_n) begin
    if (!rst_n) begin
      mm_data <= 16'd0;
      low_pending <= 1'b0;
    end else if (stop) begin
      mm_data <= 16'd0;
      low_pending <= 1'b0;
    end else if (low_pending) begin
      mm_data <= low_half;
      low_pending <= 1'b0;
    end else begin
      mm_data <= word_data[31:16];
      low_pending <= 1'b1;
    end
  end

  // The flags load whenever the port can move, which is every cycle while mm_ready is 1, so
  // they stay on the free clock.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mm_valid <= 1'b0;
      mm_sync <= 1'b0;
    end else if (stop) begin
      mm_valid <= 1'b0;
      mm_sync <= 1'b0;
    end else if (advance) begin
      mm_valid <= low_pending | word_valid;
      mm_sync <= ~low_pending & word_valid & (part == P_H0);
    end
  end

  // lower half of each word taken, and the parser
  wire take_clock;

  idc_clock_gate u_gate_take (
    .clk(clk),
    .enable(word_take | stop),
    .scan_en(scan_en),
    .gclk(take_clock)
  );

  always @(posedge take_clock or negedge rst_n) begin
    if (!rst_n)
      low_half <= 16'd0;
    else
      low_half <= word_data[15:0];
  end

  // segment parser
  wire [14:0] count_words = {1'b0, word_data[15:2]} + {14'd0, word_data[1:0] != 2'd0};

  always @(posedge take_clock or negedge rst_n) begin
    if (!rst_n) begin
      part <= P_H0;
    end else if (stop) begin
      part <= P_H0;
    end else begin
      case (part)
        P_H0: part <= P_H1;
        P_H1: part <= (count_words == 15'd0) ? P_H0 : P_DATA;
        default: begin
          if (words_left == 15'd1)
            part <= P_H0;
        end
      endcase
    end
  end

  wire count_clock;

  idc_clock_gate u_gate_count (
    .clk(clk),
    .enable(word_take & (part != P_H0)),
    .scan_en(scan_en),
    .gclk(count_clock)
  );

  always @(posedge count_clock or negedge rst_n) begin
    if (!rst_n)
      words_left <= 15'd0;
    else if (part == P_H1)
      words_left <= count_words;
    else
      words_left <= words_left - 15'd1;
  end

endmodule
