// Codes one strip word at one plane. The first stage tests the plane bit of the eight
// magnitudes and combines it with the block's group and family significance into the
// flag, bit and sign slots of the two groups in the word. The second stage packs the
// slots of each half and joins the halves into one code of up to 20 bits.
module idc_bpe_code (
  input              clk_core,
  input              rst_pipe_n,
  input              flush,
  input              word_valid,
  input      [2:0]   word_index,
  input      [3:0]   plane,
  input              word_last,
  input      [127:0] word_data,
  input      [15:0]  group_sig,
  input      [15:0]  group_new,
  input      [2:0]   family_sig,
  input      [2:0]   family_new,
  output             code_valid,
  output     [19:0]  code_bits,
  output     [4:0]   code_length,
  output             code_last
);

  // Plane bit and first one of every lane
  wire [14:0] bit_mask = 15'h0001 << plane;
  wire [14:0] above_mask = 15'h7ffe << plane;
  wire [7:0]  plane_bit;
  wire [7:0]  first_one;
  wire [7:0]  sign;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_lane
      assign plane_bit[k] = |(word_data[16*k+14:16*k] & bit_mask);
      assign first_one[k] = plane_bit[k] & ~(|(word_data[16*k+14:16*k] & above_mask));
      assign sign[k] = word_data[16*k+15];
    end
  endgenerate

  // Families and flags of the two halves
  reg low_open;
  reg low_flag;
  reg low_flag_value;
  reg high_open;
  reg high_flag;
  reg high_flag_value;

  always @(*) begin
    low_flag = 1'b0;
    low_flag_value = 1'b0;
    high_flag = 1'b0;
    high_flag_value = 1'b0;
    case (word_index)
      3'd0: begin
        low_open = 1'b1;
        high_open = family_sig[0];
        high_flag = family_new[0];
        high_flag_value = family_sig[0];
      end
      3'd1: begin
        low_open = family_sig[1];
        low_flag = family_new[1];
        low_flag_value = family_sig[1];
        high_open = family_sig[2];
        high_flag = family_new[2];
        high_flag_value = family_sig[2];
      end
      3'd2, 3'd3: begin
        low_open = family_sig[0];
        high_open = family_sig[0];
      end
      3'd4, 3'd5: begin
        low_open = family_sig[1];
        high_open = family_sig[1];
      end
      default: begin
        low_open = family_sig[2];
        high_open = family_sig[2];
      end
    endcase
  end

  wire low_sig = group_sig[{word_index, 1'b0}];
  wire high_sig = group_sig[{word_index, 1'b1}];
  wire low_new = group_new[{word_index, 1'b0}];
  wire high_new = group_new[{word_index, 1'b1}];

  // Slot register
  reg       slot_valid;
  reg       slot_last;
  reg [1:0] slot_flag;
  reg [1:0] slot_flag_value;
  reg [1:0] slot_group;
  reg [1:0] slot_group_value;
  reg [1:0] slot_bits_valid;
  reg [7:0] slot_bits;
  reg [7:0] slot_first;
  reg [7:0] slot_sign;

  always @(posedge clk_core or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      slot_valid <= 1'b0;
      slot_last <= 1'b0;
      slot_flag <= 2'd0;
      slot_flag_value <= 2'd0;
      slot_group <= 2'd0;
      slot_group_value <= 2'd0;
      slot_bits_valid <= 2'd0;
      slot_bits <= 8'd0;
      slot_first <= 8'd0;
      slot_sign <= 8'd0;
    end else begin
      slot_valid <= word_valid & ~flush;
      slot_last <= word_last;
      slot_flag <= {high_flag, low_flag};
      slot_flag_value <= {high_flag_value, low_flag_value};
      slot_group <= {high_open & high_new, low_open & low_new};
      slot_group_value <= {high_sig, low_sig};
      slot_bits_valid <= {high_open & high_sig, low_open & low_sig};
      slot_bits <= plane_bit;
      slot_first <= first_one;
      slot_sign <= sign;
    end
  end

  // Pack each half, then join them
  wire [9:0] low_code;
  wire [9:0] high_code;
  wire [3:0] low_length;
  wire [3:0] high_length;

  idc_bpe_half u_low (
    .flag_valid(slot_flag[0]),
    .flag_value(slot_flag_value[0]),
    .group_valid(slot_group[0]),
    .group_value(slot_group_value[0]),
    .bits_valid(slot_bits_valid[0]),
    .bits(slot_bits[3:0]),
    .signs_valid(slot_first[3:0]),
    .signs(slot_sign[3:0]),
    .code(low_code),
    .length(low_length)
  );

  idc_bpe_half u_high (
    .flag_valid(slot_flag[1]),
    .flag_value(slot_flag_value[1]),
    .group_valid(slot_group[1]),
    .group_value(slot_group_value[1]),
    .bits_valid(slot_bits_valid[1]),
    .bits(slot_bits[7:4]),
    .signs_valid(slot_first[7:4]),
    .signs(slot_sign[7:4]),
    .code(high_code),
    .length(high_length)
  );

  assign code_valid = slot_valid;
  assign code_bits = {low_code, 10'd0} | ({high_code, 10'd0} >> low_length);
  assign code_length = {1'b0, low_length} + {1'b0, high_length};
  assign code_last = slot_last;

endmodule
