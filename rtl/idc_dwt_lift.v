// Row lifting engine shared by several row contexts.
// Each context holds the sliding window of one row (three even and two odd
// samples and the last two high-pass values) and issues one step a slot, at
// its own slot phase. A step at input k of a row gives output k-4 (H and L
// alternately), and four flush steps after the row's last input give the
// last four outputs with the mirrored samples. The arithmetic is one
// two-stage pipeline that every context uses in turn.
module idc_dwt_lift #(
  parameter CONTEXTS = 6,
  parameter [2*CONTEXTS-1:0] PHASES = 12'b11_10_01_00_11_10,
  parameter IN_BITS = 14,
  parameter OUT_BITS = 15,
  parameter SUM_BITS = 19,
  parameter COL_BITS = 8,
  parameter ID_BITS = 3
) (
  input                                clk,
  input                                rst_n,
  input                                scan_en,
  input                                kill,
  input      [1:0]                     phase,
  input      [CONTEXTS-1:0]            load,
  input      [CONTEXTS-1:0]            load_fill,
  input      [CONTEXTS*IN_BITS-1:0]    sample,
  input      [CONTEXTS*(COL_BITS+1)-1:0] column,
  input      [CONTEXTS*COL_BITS-1:0]   last_pair,
  output reg                           res_valid,
  output reg                           res_high,
  output reg [ID_BITS-1:0]             res_ctx,
  output reg [COL_BITS-1:0]            res_col,
  output reg [OUT_BITS-1:0]            res_value,
  output                               busy
);

  localparam CB = COL_BITS + 1;

  // context control
  reg  [CONTEXTS-1:0] pending;
  reg  [CONTEXTS-1:0] fill_pending;
  reg  [CONTEXTS-1:0] running;
  reg  [CONTEXTS-1:0] flushing;
  reg  [2*CONTEXTS-1:0] flush_step;
  reg  [CONTEXTS-1:0] issue;
  wire [CONTEXTS-1:0] pending_next;
  wire [CONTEXTS-1:0] flushing_next;
  wire [CONTEXTS-1:0] want_next;
  wire [CONTEXTS-1:0] issue_next;
  wire [CONTEXTS-1:0] filling;
  wire [1:0]          phase_next = phase + 2'd1;

  // context windows, flattened
  wire [CONTEXTS*IN_BITS-1:0]  all_e0;
  wire [CONTEXTS*IN_BITS-1:0]  all_e1;
  wire [CONTEXTS*IN_BITS-1:0]  all_e2;
  wire [CONTEXTS*IN_BITS-1:0]  all_o0;
  wire [CONTEXTS*OUT_BITS-1:0] all_hp;
  wire [CONTEXTS*OUT_BITS-1:0] all_hc;

  genvar i;

  // The first four samples of a row only fill the window, so a context takes
  // them in its phase without the arithmetic, even while another context of
  // that phase issues a step. Steps are chosen one cycle ahead, so the issue
  // vector comes straight from flops into the operand select.
  generate
    for (i = 0; i < CONTEXTS; i = i + 1) begin : g_want
      assign filling[i] = (phase == PHASES[2*i+1:2*i]) & fill_pending[i];
      assign want_next[i] = (phase_next == PHASES[2*i+1:2*i]) & (pending_next[i] | flushing_next[i]);
      if (i == 0) begin : g_first
        assign issue_next[i] = want_next[i];
      end else begin : g_rest
        assign issue_next[i] = want_next[i] & ~|want_next[i-1:0];
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      issue <= {CONTEXTS{1'b0}};
    else
      issue <= issue_next & ~{CONTEXTS{kill}};
  end

  // operand select
  reg [IN_BITS-1:0]  sel_e0;
  reg [IN_BITS-1:0]  sel_e1;
  reg [IN_BITS-1:0]  sel_e2;
  reg [IN_BITS-1:0]  sel_o0;
  reg [OUT_BITS-1:0] sel_hp;
  reg [OUT_BITS-1:0] sel_hc;
  reg [IN_BITS-1:0]  sel_sample;
  reg [CB-1:0]       sel_column;
  reg [COL_BITS-1:0] sel_last_pair;
  reg                sel_flushing;
  reg [1:0]          sel_flush_step;
  reg [ID_BITS-1:0]  sel_id;
  integer c;

  always @(*) begin
    sel_e0 = {IN_BITS{1'b0}};
    sel_e1 = {IN_BITS{1'b0}};
    sel_e2 = {IN_BITS{1'b0}};
    sel_o0 = {IN_BITS{1'b0}};
    sel_hp = {OUT_BITS{1'b0}};
    sel_hc = {OUT_BITS{1'b0}};
    sel_sample = {IN_BITS{1'b0}};
    sel_column = {CB{1'b0}};
    sel_last_pair = {COL_BITS{1'b0}};
    sel_flushing = 1'b0;
    sel_flush_step = 2'd0;
    sel_id = {ID_BITS{1'b0}};
    for (c = 0; c < CONTEXTS; c = c + 1) begin
      sel_e0 = sel_e0 | ({IN_BITS{issue[c]}} & all_e0[c*IN_BITS +: IN_BITS]);
      sel_e1 = sel_e1 | ({IN_BITS{issue[c]}} & all_e1[c*IN_BITS +: IN_BITS]);
      sel_e2 = sel_e2 | ({IN_BITS{issue[c]}} & all_e2[c*IN_BITS +: IN_BITS]);
      sel_o0 = sel_o0 | ({IN_BITS{issue[c]}} & all_o0[c*IN_BITS +: IN_BITS]);
      sel_hp = sel_hp | ({OUT_BITS{issue[c]}} & all_hp[c*OUT_BITS +: OUT_BITS]);
      sel_hc = sel_hc | ({OUT_BITS{issue[c]}} & all_hc[c*OUT_BITS +: OUT_BITS]);
      sel_sample = sel_sample | ({IN_BITS{issue[c]}} & sample[c*IN_BITS +: IN_BITS]);
      sel_column = sel_column | ({CB{issue[c]}} & column[c*CB +: CB]);
      sel_last_pair = sel_last_pair | ({COL_BITS{issue[c]}} & last_pair[c*COL_BITS +: COL_BITS]);
      sel_flushing = sel_flushing | (issue[c] & flushing[c]);
      sel_flush_step = sel_flush_step | ({2{issue[c]}} & flush_step[2*c +: 2]);
      if (issue[c])
        sel_id = c[ID_BITS-1:0];
    end
  end

  // step decode
  wire any_issue = |issue;
  wire even = sel_flushing ? ~sel_flush_step[0] : ~sel_column[0];
  wire first_high = ~sel_flushing & (sel_column == 4);
  wire last_input = ~sel_flushing & (sel_column == {sel_last_pair, 1'b1});
  wire last_flush = sel_flushing & (sel_flush_step == 2'd3);

  // flush steps take the mirrored samples: x[N] = x[N-2], x[N+2] = x[N-4]
  wire [IN_BITS-1:0] x = ~sel_flushing ? sel_sample :
                         sel_flush_step[1] ? sel_e0 : sel_e2;

  wire [COL_BITS-1:0] pair = sel_flushing ? (sel_last_pair - 1'b1 + sel_flush_step[1]) :
                                            (sel_column[CB-1:1] - {{(COL_BITS-2){1'b0}}, 2'd2});

  // stage 1: sums of the prediction, or the whole update step
  wire signed [SUM_BITS-1:0] e0_w = {{(SUM_BITS-IN_BITS){sel_e0[IN_BITS-1]}}, sel_e0};
  wire signed [SUM_BITS-1:0] e1_w = {{(SUM_BITS-IN_BITS){sel_e1[IN_BITS-1]}}, sel_e1};
  wire signed [SUM_BITS-1:0] e2_w = {{(SUM_BITS-IN_BITS){sel_e2[IN_BITS-1]}}, sel_e2};
  wire signed [SUM_BITS-1:0] x_w = {{(SUM_BITS-IN_BITS){x[IN_BITS-1]}}, x};
  wire signed [SUM_BITS-1:0] o0_x16 = {{(SUM_BITS-IN_BITS-4){sel_o0[IN_BITS-1]}}, sel_o0, 4'b0111};
  wire signed [SUM_BITS-1:0] e0_x4 = {{(SUM_BITS-IN_BITS-2){sel_e0[IN_BITS-1]}}, sel_e0, 2'b01};
  wire signed [SUM_BITS-1:0] hp_w = {{(SUM_BITS-OUT_BITS){sel_hp[OUT_BITS-1]}}, sel_hp};
  wire signed [SUM_BITS-1:0] hc_w = {{(SUM_BITS-OUT_BITS){sel_hc[OUT_BITS-1]}}, sel_hc};

  wire signed [SUM_BITS-1:0] pair_sum = e1_w + e2_w;
  wire signed [SUM_BITS-1:0] outer_sum = o0_x16 + e0_w + x_w;
  wire signed [SUM_BITS-1:0] update_sum = e0_x4 + hp_w + hc_w;

  reg                       s1_valid;
  reg                       s1_even;
  reg                       s1_first;
  reg  [ID_BITS-1:0]        s1_id;
  reg  [COL_BITS-1:0]       s1_pair;
  reg  signed [SUM_BITS-1:0] s1_a;
  reg  signed [SUM_BITS-1:0] s1_b;

  wire clk_s1;

  idc_clock_gate u_gate_s1 (
    .clk(clk),
    .enable(any_issue),
    .scan_en(scan_en),
    .gclk(clk_s1)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= any_issue & ~kill;
  end

  always @(posedge clk_s1 or negedge rst_n) begin
    if (!rst_n) begin
      s1_even <= 1'b0;
      s1_first <= 1'b0;
      s1_id <= {ID_BITS{1'b0}};
      s1_pair <= {COL_BITS{1'b0}};
      s1_a <= {SUM_BITS{1'b0}};
      s1_b <= {SUM_BITS{1'b0}};
    end else begin
      s1_even <= even;
      s1_first <= first_high;
      s1_id <= sel_id;
      s1_pair <= pair;
      s1_a <= even ? outer_sum : update_sum;
      s1_b <= pair_sum;
    end
  end

  // stage 2: H = (16 o - 9 (e1 + e2) + e0 + x + 7) >> 4, or L = (4 e + 1 + hp + hc) >> 2
  wire signed [SUM_BITS-1:0] predict = s1_a - {s1_b[SUM_BITS-4:0], 3'b000} - s1_b;
  wire [OUT_BITS-1:0] high = predict[OUT_BITS+3:4];
  wire [OUT_BITS-1:0] low = s1_a[OUT_BITS+1:2];
  wire [OUT_BITS-1:0] result = s1_even ? high : low;

  wire clk_res;

  idc_clock_gate u_gate_res (
    .clk(clk),
    .enable(s1_valid),
    .scan_en(scan_en),
    .gclk(clk_res)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      res_valid <= 1'b0;
    else
      res_valid <= s1_valid & ~kill;
  end

  always @(posedge clk_res or negedge rst_n) begin
    if (!rst_n) begin
      res_high <= 1'b0;
      res_ctx <= {ID_BITS{1'b0}};
      res_col <= {COL_BITS{1'b0}};
      res_value <= {OUT_BITS{1'b0}};
    end else begin
      res_high <= s1_even;
      res_ctx <= s1_id;
      res_col <= s1_pair;
      res_value <= result;
    end
  end

  // context state
  generate
    for (i = 0; i < CONTEXTS; i = i + 1) begin : g_ctx
      reg [IN_BITS-1:0]  e0;
      reg [IN_BITS-1:0]  e1;
      reg [IN_BITS-1:0]  e2;
      reg [IN_BITS-1:0]  o0;
      reg [IN_BITS-1:0]  o1;
      reg [OUT_BITS-1:0] hp;
      reg [OUT_BITS-1:0] hc;

      wire [IN_BITS-1:0] own = sample[i*IN_BITS +: IN_BITS];
      wire own_even = filling[i] & ~column[i*CB];
      wire own_odd = filling[i] & column[i*CB];
      wire step_even = issue[i] & even | own_even;
      wire step_odd = issue[i] & ~even & ~sel_flushing | own_odd;
      wire [IN_BITS-1:0] take = filling[i] ? own : x;
      wire back = s1_valid & s1_even & (s1_id == i);

      assign all_e0[i*IN_BITS +: IN_BITS] = e0;
      assign all_e1[i*IN_BITS +: IN_BITS] = e1;
      assign all_e2[i*IN_BITS +: IN_BITS] = e2;
      assign all_o0[i*IN_BITS +: IN_BITS] = o0;
      assign all_hp[i*OUT_BITS +: OUT_BITS] = hp;
      assign all_hc[i*OUT_BITS +: OUT_BITS] = hc;

      wire hp_load = back & s1_first | issue[i] & ~even;
      wire clk_window;
      wire clk_odd;
      wire clk_hc;
      wire clk_hp;

      idc_clock_gate u_gate_window (
        .clk(clk),
        .enable(step_even),
        .scan_en(scan_en),
        .gclk(clk_window)
      );

      idc_clock_gate u_gate_odd (
        .clk(clk),
        .enable(step_odd),
        .scan_en(scan_en),
        .gclk(clk_odd)
      );

      idc_clock_gate u_gate_hc (
        .clk(clk),
        .enable(back),
        .scan_en(scan_en),
        .gclk(clk_hc)
      );

      idc_clock_gate u_gate_hp (
        .clk(clk),
        .enable(hp_load),
        .scan_en(scan_en),
        .gclk(clk_hp)
      );

      // the third sample also stands for x[-2], so it loads e0 as well
      always @(posedge clk_window or negedge rst_n) begin
        if (!rst_n) begin
          e0 <= {IN_BITS{1'b0}};
          e1 <= {IN_BITS{1'b0}};
          e2 <= {IN_BITS{1'b0}};
          o0 <= {IN_BITS{1'b0}};
        end else begin
          e0 <= (filling[i] & column[i*CB+1]) ? own : e1;
          e1 <= e2;
          e2 <= take;
          o0 <= o1;
        end
      end

      always @(posedge clk_odd or negedge rst_n) begin
        if (!rst_n)
          o1 <= {IN_BITS{1'b0}};
        else
          o1 <= take;
      end

      always @(posedge clk_hc or negedge rst_n) begin
        if (!rst_n)
          hc <= {OUT_BITS{1'b0}};
        else
          hc <= high;
      end

      always @(posedge clk_hp or negedge rst_n) begin
        if (!rst_n)
          hp <= {OUT_BITS{1'b0}};
        else
          hp <= back ? high : hc;
      end

      assign pending_next[i] = load[i] & ~load_fill[i] | pending[i] & ~issue[i];
      assign flushing_next[i] = issue[i] & last_input |
                                flushing[i] & ~(issue[i] & last_flush);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pending[i] <= 1'b0;
          fill_pending[i] <= 1'b0;
          flushing[i] <= 1'b0;
        end else if (kill) begin
          pending[i] <= 1'b0;
          fill_pending[i] <= 1'b0;
          flushing[i] <= 1'b0;
        end else begin
          pending[i] <= pending_next[i];
          fill_pending[i] <= load[i] & load_fill[i] | fill_pending[i] & ~filling[i];
          flushing[i] <= flushing_next[i];
        end
      end

      // The gate opens on every issue rather than on the last input and flush steps, so its
      // enable skips the column compare. The block keeps the hold of the other issues.
      wire clk_state;

      idc_clock_gate u_gate_state (
        .clk(clk),
        .enable(kill | filling[i] | issue[i]),
        .scan_en(scan_en),
        .gclk(clk_state)
      );

      always @(posedge clk_state or negedge rst_n) begin
        if (!rst_n) begin
          running[i] <= 1'b0;
          flush_step[2*i+1:2*i] <= 2'd0;
        end else if (kill) begin
          running[i] <= 1'b0;
          flush_step[2*i+1:2*i] <= 2'd0;
        end else begin
          if (filling[i])
            running[i] <= 1'b1;
          else if (issue[i] & last_input)
            running[i] <= 1'b0;
          if (issue[i] & last_input)
            flush_step[2*i+1:2*i] <= 2'd0;
          else if (issue[i] & sel_flushing)
            flush_step[2*i+1:2*i] <= flush_step[2*i+1:2*i] + 2'd1;
        end
      end
    end
  endgenerate

  assign busy = |pending | |fill_pending | |running | |flushing | s1_valid | res_valid;

endmodule
