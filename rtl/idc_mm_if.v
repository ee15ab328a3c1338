// Mass-memory port, where each FIFO word leaves as two half-words, upper first, on a valid/ready handshake at clk_mm.
// We find the headers by counting words from the empty FIFO that every output reset leaves: H0, then H1 with
// the byte count, then ceil(count / 4) data words. mm_sync marks the upper half of every H0.
module idc_mm_if (
  input             clk,
  input             rst_n,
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
  assign word_take = advance & ~low_pending & word_valid;

  // output flops
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mm_data <= 16'd0;
      mm_valid <= 1'b0;
      mm_sync <= 1'b0;
      low_half <= 16'd0;
      low_pending <= 1'b0;
    end else if (advance) begin
      if (low_pending) begin
        mm_data <= low_half;
        mm_valid <= 1'b1;
        mm_sync <= 1'b0;
        low_pending <= 1'b0;
      end else if (word_valid) begin
        mm_data <= word_data[31:16];
        mm_valid <= 1'b1;
        mm_sync <= part == P_H0;
        low_half <= word_data[15:0];
        low_pending <= 1'b1;
      end else begin
        mm_valid <= 1'b0;
        mm_sync <= 1'b0;
      end
    end
  end

  // segment parser
  wire [14:0] count_words = {1'b0, word_data[15:2]} + {14'd0, word_data[1:0] != 2'd0};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part <= P_H0;
      words_left <= 15'd0;
    end else if (word_take) begin
      case (part)
        P_H0: begin
          part <= P_H1;
        end
        P_H1: begin
          words_left <= count_words;
          if (count_words == 15'd0)
            part <= P_H0;
          else
            part <= P_DATA;
        end
        default: begin
          words_left <= words_left - 15'd1;
          if (words_left == 15'd1)
            part <= P_H0;
        end
      endcase
    end
  end

endmodule
