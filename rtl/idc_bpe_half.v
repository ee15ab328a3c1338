// Packs the flags, bits and signs of one half word into a left-aligned code
module idc_bpe_half (
  input        flag_valid,
  input        flag_value,
  input        group_valid,
  input        group_value,
  input        bits_valid,
  input  [3:0] bits,
  input  [3:0] signs_valid,
  input  [3:0] signs,
  output [9:0] code,
  output [3:0] length
);

  wire [3:0] bit_kept = bits & {4{bits_valid}};
  wire [3:0] sign_on = signs_valid & {4{bits_valid}};
  wire [3:0] sign_kept = signs & sign_on;

  // Coefficient pairs, each a bit and its optional sign
  wire [3:0] pair01 = sign_on[0] ? {bit_kept[0], sign_kept[0], bit_kept[1], sign_kept[1]} : {bit_kept[0], bit_kept[1], sign_kept[1], 1'b0};
  wire [3:0] pair23 = sign_on[2] ? {bit_kept[2], sign_kept[2], bit_kept[3], sign_kept[3]} : {bit_kept[2], bit_kept[3], sign_kept[3], 1'b0};
  wire [1:0] shift01 = {1'b0, sign_on[0]} + {1'b0, sign_on[1]};
  wire [1:0] shift23 = {1'b0, sign_on[2]} + {1'b0, sign_on[3]};
  wire [7:0] coefficients = {pair01, 4'b0000} | ({2'b00, pair23, 2'b00} >> shift01);
  wire [3:0] coefficient_length = bits_valid ? (4'd4 + {2'b00, shift01} + {2'b00, shift23}) : 4'd0;

  // Family flag, then group flag
  wire       group_bit = group_valid & group_value;
  wire [1:0] prefix = flag_valid ? {flag_value, group_bit} : {group_bit, 1'b0};
  wire [1:0] prefix_length = {1'b0, flag_valid} + {1'b0, group_valid};

  assign code = {prefix, 8'd0} | ({coefficients, 2'b00} >> prefix_length);
  assign length = {2'b00, prefix_length} + coefficient_length;

endmodule
