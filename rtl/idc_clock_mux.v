// Glitch-free mux of clk_mm and clk_core for the output macro's read side.
// Each clock passes through its own AND gate, whose enable flop changes on that clock's falling edge, so the gate
// only opens or closes while its clock is low. A branch may turn on only after the other branch's enable has been
// seen off through its two-flop synchronizer, so one clock is always stopped before the other starts.
// The gates are kit cells so synthesis keeps the clock path as drawn, and test_mode forces clk_mm through.
module idc_clock_mux (
  input      clk_mm,
  input      clk_core,
  input      rst_mm_n,
  input      rst_core_n,
  input      test_mode,
  input      sel,
  output     clk_out,
  output reg on_core,
  output reg on_mm
);

  // core branch
  reg core_req_1;
  reg core_req_2;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_req_1 <= 1'b0;
      core_req_2 <= 1'b0;
    end else begin
      core_req_1 <= sel & ~on_mm;
      core_req_2 <= core_req_1;
    end
  end

  always @(negedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      on_core <= 1'b0;
    else
      on_core <= core_req_2;
  end

  // mm branch
  reg mm_req_1;
  reg mm_req_2;

  always @(posedge clk_mm or negedge rst_mm_n) begin
    if (!rst_mm_n) begin
      mm_req_1 <= 1'b0;
      mm_req_2 <= 1'b0;
    end else begin
      mm_req_1 <= ~sel & ~on_core;
      mm_req_2 <= mm_req_1;
    end
  end

  always @(negedge clk_mm or negedge rst_mm_n) begin
    if (!rst_mm_n)
      on_mm <= 1'b0;
    else
      on_mm <= mm_req_2;
  end

  // clock gates
  wire core_pass = on_core & ~test_mode;
  wire mm_pass = on_mm | test_mode;
  wire core_gated;
  wire mm_gated;

  sg13g2_and2_1 u_gate_core (
    .A(clk_core),
    .B(core_pass),
    .X(core_gated)
  );

  sg13g2_and2_1 u_gate_mm (
    .A(clk_mm),
    .B(mm_pass),
    .X(mm_gated)
  );

  sg13g2_or2_1 u_join (
    .A(core_gated),
    .B(mm_gated),
    .X(clk_out)
  );

endmodule
