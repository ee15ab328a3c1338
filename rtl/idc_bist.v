// March C- controller for the nine macros, one after the other through their BIST ports.
// A run first asks for clk_core on the output macro's read side, then walks every macro through
// up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0) with one operation a cycle, and finally hands
// the read side back to clk_mm. The wrappers compare the read data, and we collect their error bits in one sticky
// bit a macro, so the first failing macro is the lowest one set.
module idc_bist (
  input            clk,
  input            rst_n,
  input            scan_en,
  input            bist_start,
  input            bist_clk_ack,
  input      [8:0] bist_error,
  output reg       bist_busy,
  output reg       bist_clk_sel,
  output reg       bist_done,
  output reg       bist_fail,
  output reg [3:0] bist_macro,
  output reg [8:0] bist_en,
  output reg       bist_men,
  output reg       bist_wen,
  output reg       bist_ren,
  output reg [8:0] bist_addr,
  output reg       bist_data,
  output reg       bist_check
);

  localparam S_IDLE = 3'd0;
  localparam S_CLK_ON = 3'd1;
  localparam S_PRE = 3'd2;
  localparam S_RUN = 3'd3;
  localparam S_GAP = 3'd4;
  localparam S_POST = 3'd5;
  localparam S_DRAIN = 3'd6;
  localparam S_CLK_OFF = 3'd7;

  reg [2:0] state;
  reg [3:0] macro;
  reg [2:0] element;
  reg       second;
  reg [8:0] addr;
  reg [1:0] drain;
  reg [8:0] failed;

  // last word of each macro
  reg [8:0] last_addr;

  always @(*) begin
    case (macro)
      4'd1: last_addr = 9'd255;
      4'd2: last_addr = 9'd255;
      4'd7: last_addr = 9'd63;
      default: last_addr = 9'd511;
    endcase
  end

  // operation of the current element
  wire going_down = (element == 3'd3) | (element == 3'd4);
  wire two_ops = (element != 3'd0) & (element != 3'd5);
  wire op_read = two_ops ? ~second : (element == 3'd5);
  wire read_value = (element == 3'd2) | (element == 3'd4);
  wire op_value = op_read ? read_value : (two_ops ? ~read_value : 1'b0);
  wire last_op = ~two_ops | second;
  wire end_addr = going_down ? (addr == 9'd0) : (addr == last_addr);
  wire next_down = (element == 3'd2) | (element == 3'd3);

  // Between runs every register holds, so the clock stops from the cycle after bist_done
  // until the next start. The macros' error bits are all 0 by then, because the drain
  // outlasts their compare pipeline. The clock also runs in reset, as in idc_regs.
  wire run_enable = (state != S_IDLE) | bist_start | bist_done | ~rst_n;
  wire run_clock;

  idc_clock_gate u_run_gate (
    .clk(clk),
    .enable(run_enable),
    .scan_en(scan_en),
    .gclk(run_clock)
  );

  // sequence
  always @(posedge run_clock or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      macro <= 4'd0;
      element <= 3'd0;
      second <= 1'b0;
      addr <= 9'd0;
      drain <= 2'd0;
      bist_busy <= 1'b0;
      bist_clk_sel <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          if (bist_start) begin
            bist_busy <= 1'b1;
            bist_clk_sel <= 1'b1;
            macro <= 4'd0;
            state <= S_CLK_ON;
          end
        end
        S_CLK_ON: begin
          if (bist_clk_ack)
            state <= S_PRE;
        end
        S_PRE: begin
          element <= 3'd0;
          second <= 1'b0;
          addr <= 9'd0;
          state <= S_RUN;
        end
        S_RUN: begin
          second <= two_ops & ~second;
          if (last_op) begin
            if (end_addr) begin
              if (element == 3'd5)
                state <= S_POST;
              else
                state <= S_GAP;
            end else if (going_down) begin
              addr <= addr - 9'd1;
            end else begin
              addr <= addr + 9'd1;
            end
          end
        end
        S_GAP: begin
          element <= element + 3'd1;
          addr <= next_down ? last_addr : 9'd0;
          state <= S_RUN;
        end
        S_POST: begin
          if (macro == 4'd8) begin
            drain <= 2'd3;
            state <= S_DRAIN;
          end else begin
            macro <= macro + 4'd1;
            state <= S_PRE;
          end
        end
        S_DRAIN: begin
          drain <= drain - 2'd1;
          if (drain == 2'd0) begin
            bist_clk_sel <= 1'b0;
            state <= S_CLK_OFF;
          end
        end
        default: begin
          if (bist_clk_ack) begin
            bist_busy <= 1'b0;
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  // port outputs, one cycle after the state
  wire on_macro = (state == S_PRE) | (state == S_RUN) | (state == S_GAP) | (state == S_POST);
  wire [8:0] macro_bit = 9'd1 << macro;
  wire running = state == S_RUN;

  always @(posedge run_clock or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 9'd0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= 9'd0;
      bist_data <= 1'b0;
      bist_check <= 1'b0;
    end else begin
      bist_en <= on_macro ? macro_bit : 9'd0;
      bist_men <= running;
      bist_wen <= running & ~op_read;
      bist_ren <= running & op_read;
      bist_addr <= addr;
      bist_data <= running & op_value;
      bist_check <= running & op_read;
    end
  end

  // results
  wire finish = (state == S_CLK_OFF) & bist_clk_ack;
  reg [3:0] first_failed;
  integer i;

  always @(*) begin
    first_failed = 4'd0;
    for (i = 8; i >= 0; i = i - 1) begin
      if (failed[i])
        first_failed = i[3:0];
    end
  end

  always @(posedge run_clock or negedge rst_n) begin
    if (!rst_n) begin
      failed <= 9'd0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_macro <= 4'd0;
    end else begin
      if (state == S_IDLE && bist_start)
        failed <= 9'd0;
      else
        failed <= failed | bist_error;
      bist_done <= finish;
      if (finish) begin
        bist_fail <= |failed;
        bist_macro <= first_failed;
      end
    end
  end

endmodule
