// Sizing pass of the bit-plane encoder
module idc_bpe_size (
  input              clk_core,
  input              rst_pipe_n,
  input              scan_en,
  input              start,
  input      [3:0]   depth,
  input              word_valid,
  input      [8:0]   word_addr,
  input      [119:0] word_magnitudes,
  output             busy,
  output reg         sig_write,
  output reg [5:0]   sig_block,
  output reg [63:0]  sig_lengths,
  output reg [16:0]  bits
);

  function [3:0] bitlen;
    input [14:0] value;
    integer i;
    begin
      bitlen = 4'd0;
      for (i = 0; i < 15; i = i + 1)
        if (value[i])
          bitlen = i[3:0] + 4'd1;
    end
  endfunction

  function [2:0] nonzero;
    input [14:0] m0;
    input [14:0] m1;
    input [14:0] m2;
    input [14:0] m3;
    begin
      nonzero = {2'b00, |m0} + {2'b00, |m1} + {2'b00, |m2} + {2'b00, |m3};
    end
  endfunction

  // The closed form regroups into 4*D a block, loaded at the start, 3*Lg + (Lg > 0) + n a group
  // and 4*Lf + (Lf > 0) a family, so no group term has to wait for its family's length.
  function [5:0] group_term;
    input [3:0] length;
    input [2:0] count;
    begin
      group_term = {2'b00, length} + {1'b0, length, 1'b0} + {5'd0, |length} + {3'd0, count};
    end
  endfunction

  function [3:0] max2;
    input [3:0] a;
    input [3:0] b;
    begin
      max2 = (a > b) ? a : b;
    end
  endfunction

  // Group lengths and counts
  wire [14:0] m0 = word_magnitudes[14:0];
  wire [14:0] m1 = word_magnitudes[29:15];
  wire [14:0] m2 = word_magnitudes[44:30];
  wire [14:0] m3 = word_magnitudes[59:45];
  wire [14:0] m4 = word_magnitudes[74:60];
  wire [14:0] m5 = word_magnitudes[89:75];
  wire [14:0] m6 = word_magnitudes[104:90];
  wire [14:0] m7 = word_magnitudes[119:105];
  wire [3:0] low_length = bitlen(m0 | m1 | m2 | m3);
  wire [3:0] high_length = bitlen(m4 | m5 | m6 | m7);
  wire [2:0] low_count = nonzero(m0, m1, m2, m3);
  wire [2:0] high_count = nonzero(m4, m5, m6, m7);

  reg       sized_valid;
  reg [2:0] sized_word;
  reg [2:0] sized_low_count;
  reg [2:0] sized_high_count;

  always @(posedge clk_core or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      sized_valid <= 1'b0;
      sig_write <= 1'b0;
    end else begin
      sized_valid <= word_valid;
      sig_write <= word_valid & (word_addr[2:0] == 3'd7);
    end
  end

  // The lengths shift in a byte a word, so after word 7 nibble g holds group g
  wire sig_clock;

  idc_clock_gate u_sig_gate (
    .clk(clk_core),
    .enable(word_valid),
    .scan_en(scan_en),
    .gclk(sig_clock)
  );

  always @(posedge sig_clock or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      sized_word <= 3'd0;
      sized_low_count <= 3'd0;
      sized_high_count <= 3'd0;
      sig_block <= 6'd0;
      sig_lengths <= 64'd0;
    end else begin
      sized_word <= word_addr[2:0];
      sized_low_count <= low_count;
      sized_high_count <= high_count;
      sig_block <= word_addr[8:3];
      sig_lengths <= {high_length, low_length, sig_lengths[63:8]};
    end
  end

  wire [3:0] sized_low_length = sig_lengths[59:56];
  wire [3:0] sized_high_length = sig_lengths[63:60];

  // Family lengths, each complete at words 3, 5 and 7
  reg  [3:0] family0;
  reg  [3:0] family1;
  reg  [3:0] family2;
  wire [3:0] word_max = max2(sized_low_length, sized_high_length);
  wire [3:0] family0_max = max2(family0, word_max);
  wire [3:0] family1_max = max2(family1, word_max);
  wire [3:0] family2_max = max2(family2, word_max);

  // One gate a family, each loading at its own words
  wire family0_clock;
  wire family1_clock;
  wire family2_clock;

  idc_clock_gate u_family0_gate (
    .clk(clk_core),
    .enable(sized_valid & ((sized_word == 3'd0) | (sized_word == 3'd2) | (sized_word == 3'd3))),
    .scan_en(scan_en),
    .gclk(family0_clock)
  );

  idc_clock_gate u_family1_gate (
    .clk(clk_core),
    .enable(sized_valid & ((sized_word == 3'd1) | (sized_word == 3'd4) | (sized_word == 3'd5))),
    .scan_en(scan_en),
    .gclk(family1_clock)
  );

  idc_clock_gate u_family2_gate (
    .clk(clk_core),
    .enable(sized_valid & ((sized_word == 3'd1) | (sized_word == 3'd6) | (sized_word == 3'd7))),
    .scan_en(scan_en),
    .gclk(family2_clock)
  );

  always @(posedge family0_clock or negedge rst_pipe_n) begin
    if (!rst_pipe_n)
      family0 <= 4'd0;
    else if (sized_word == 3'd0)
      family0 <= sized_high_length;
    else
      family0 <= family0_max;
  end

  always @(posedge family1_clock or negedge rst_pipe_n) begin
    if (!rst_pipe_n)
      family1 <= 4'd0;
    else if (sized_word == 3'd1)
      family1 <= sized_low_length;
    else
      family1 <= family1_max;
  end

  always @(posedge family2_clock or negedge rst_pipe_n) begin
    if (!rst_pipe_n)
      family2 <= 4'd0;
    else if (sized_word == 3'd1)
      family2 <= sized_high_length;
    else
      family2 <= family2_max;
  end

  // Group terms of the word
  wire [6:0] group_sum = {1'b0, group_term(sized_low_length, sized_low_count)} + {1'b0, group_term(sized_high_length, sized_high_count)};
  reg       sum_valid;
  reg [6:0] sum_groups;
  reg [1:0] sum_family;

  always @(posedge clk_core or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      sum_valid <= 1'b0;
      sum_groups <= 7'd0;
      sum_family <= 2'd0;
    end else begin
      sum_valid <= sized_valid;
      sum_groups <= group_sum;
      case (sized_word)
        3'd3: sum_family <= 2'd1;
        3'd5: sum_family <= 2'd2;
        3'd7: sum_family <= 2'd3;
        default: sum_family <= 2'd0;
      endcase
    end
  end

  // Accumulate
  reg [3:0] family_length;

  always @(*) begin
    case (sum_family)
      2'd1: family_length = family0;
      2'd2: family_length = family1;
      2'd3: family_length = family2;
      default: family_length = 4'd0;
    endcase
  end

  wire [5:0] family_term = {family_length, 2'b00} + {5'd0, |family_length};

  wire bits_clock;

  idc_clock_gate u_bits_gate (
    .clk(clk_core),
    .enable(start | sum_valid),
    .scan_en(scan_en),
    .gclk(bits_clock)
  );

  always @(posedge bits_clock or negedge rst_pipe_n) begin
    if (!rst_pipe_n)
      bits <= 17'd0;
    else if (start)
      bits <= {5'd0, depth, 8'd0};
    else
      bits <= bits + {10'd0, sum_groups} + {11'd0, family_term};
  end

  assign busy = sized_valid | sum_valid | sig_write;

endmodule
