// Scan flush of the stitched or routed netlist: shift, capture and shift again on all eight chains
`timescale 1ns/1ps

module idc_scan_flush_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD = 25.0;
  localparam int MARGIN = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [11:0] pix_data = '0;
  wire [15:0] mm_data;
  wire spi_miso;
  wire irq;
  wire mm_valid;
  wire mm_sync;

  // All three clocks run together at 20 MHz, as in the shift mode.
  always #(HALF_PERIOD) clk = ~clk;

  idc_chip u_chip (
    .clk_core (clk),
    .clk_pix  (clk),
    .clk_mm   (clk),
    .rst_n    (rst_n),
    .test_mode(1'b1),
    .scan_en  (scan_en),
    .pix_data (pix_data),
    .pix_lval (1'b0),
    .pix_fval (1'b0),
    .spi_cs_n (1'b1),
    .spi_sck  (1'b0),
    .spi_mosi (1'b0),
    .spi_miso (spi_miso),
    .irq      (irq),
    .mm_data  (mm_data),
    .mm_valid (mm_valid),
    .mm_sync  (mm_sync),
    .mm_ready (1'b0)
  );

  int length [CHAINS];
  int errors [CHAINS];
  int unknown_captured [CHAINS];
  int longest;
  int cycles;

  // The clock mux's enable flops are the only falling-edge flops. Their data pins are read
  // by instance name, and the chain record says which chain each one ends.
  localparam int FALLING = 2;
  localparam string FALLING_NAME [FALLING] = '{
    "u_core.u_clock_reset.u_clock_mux.on_core$_DFF_NN0_",
    "u_core.u_clock_reset.u_clock_mux.on_mm$_DFF_NN0_"
  };
  wire [FALLING-1:0] falling_data;
  assign falling_data[0] = u_chip.\u_core.u_clock_reset.u_clock_mux.on_core$_DFF_NN0_ .D;
  assign falling_data[1] = u_chip.\u_core.u_clock_reset.u_clock_mux.on_mm$_DFF_NN0_ .D;

  int tail [CHAINS];
  logic captured [CHAINS];
  logic last_seen [CHAINS];
  bit captured_inverted;

  // Walking one, walking zero, then 0110 over and over. The offsets differ by chain
  // and by pass, so a swapped chain or a stale bit shows as a mismatch.
  function automatic logic pattern(int chain, int pass, int cycle);
    int offset = 5 * chain + 3 * pass;
    if (cycle < 48)
      return cycle == 8 + offset;
    if (cycle < 96)
      return cycle != 56 + offset;
    return (4'b0110 >> ((cycle + chain + pass) % 4)) & 1'b1;
  endfunction

  // Chain k shows the bit that went in length[k] cycles before, or its own content until
  // then. The mismatches are counted here for every strobe of a shift.
  task automatic check(int chain, int pass, int cycle, logic seen);
    logic expected;
    if (cycle >= length[chain]) begin
      expected = pattern(chain, pass, cycle - length[chain]);
    end else if (pass == 0) begin
      expected = 1'b0;
    end else begin
      if (seen !== 1'b0 && seen !== 1'b1)
        unknown_captured[chain]++;
      return;
    end
    if (seen !== expected) begin
      if (errors[chain] < 4)
        $display("ERROR chain %0d pass %0d cycle %0d: mm_data[%0d] = %b, expected %b",
                 chain, pass, cycle, chain, seen, expected);
      errors[chain]++;
    end
  endtask

  // The tester's timing: inputs change 2 ns after the rising edge and outputs are strobed
  // 10 ns before the next.
  task automatic shift(int pass, int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #2;
      scan_en = 1'b1;
      for (int k = 0; k < CHAINS; k++)
        pix_data[k] = pattern(k, pass, cycle);
      #(2 * HALF_PERIOD - 12);
      for (int k = 0; k < CHAINS; k++) begin
        last_seen[k] = mm_data[k];
        check(k, pass, cycle, mm_data[k]);
      end
    end
  endtask

  // The capture cycle starts on a shift edge. The falling-edge flops capture at its falling
  // edge and show their value at its strobe, while the other chains show the next bit of
  // the first pass. With +captured_inverted the bench expects the inverse of the captured
  // value, which must fail on every chain with a falling tail.
  task automatic capture();
    @(posedge clk);
    #2 scan_en = 1'b0;
    #(HALF_PERIOD - 3);
    for (int k = 0; k < CHAINS; k++)
      if (tail[k] >= 0)
        captured[k] = falling_data[tail[k]];
    #(HALF_PERIOD - 9);
    for (int k = 0; k < CHAINS; k++) begin
      logic seen;
      if (tail[k] < 0) begin
        check(k, 0, cycles, mm_data[k]);
        continue;
      end
      seen = captured_inverted ? ~mm_data[k] : mm_data[k];
      $display("chain %0d tail: %s shifted in %b, captured %b, mm_data[%0d] %b at the capture strobe%s",
               k, FALLING_NAME[tail[k]], last_seen[k], captured[k], k, mm_data[k],
               captured_inverted ? ", inverse expected" : "");
      if (captured[k] !== 1'b0 && captured[k] !== 1'b1) begin
        $display("ERROR chain %0d: %s captured an unknown value", k, FALLING_NAME[tail[k]]);
        errors[k]++;
      end else if (seen !== captured[k]) begin
        $display("ERROR chain %0d capture: mm_data[%0d] = %b, expected %b from %s",
                 k, k, seen, captured[k], FALLING_NAME[tail[k]]);
        errors[k]++;
      end
    end
  endtask

  initial begin
    int failed;

    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      string name;
      int misplaced;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", k), length[k])) begin
        $display("ERROR no +chain_length_%0d", k);
        $fatal(1, "FLUSH FAIL: chain lengths missing");
      end
      longest = (length[k] > longest) ? length[k] : longest;
      errors[k] = 0;
      unknown_captured[k] = 0;

      // falling-edge flop at the tail
      if ($value$plusargs($sformatf("falling_misplaced_%0d=%%d", k), misplaced)) begin
        $display("ERROR chain %0d: %0d falling-edge flops not alone at the tail", k, misplaced);
        $fatal(1, "FLUSH FAIL: falling-edge flops out of place");
      end
      tail[k] = -1;
      if ($value$plusargs($sformatf("falling_tail_%0d=%%s", k), name)) begin
        for (int f = 0; f < FALLING; f++)
          if (name == FALLING_NAME[f])
            tail[k] = f;
        if (tail[k] < 0) begin
          $display("ERROR chain %0d ends on %s, which the bench cannot read", k, name);
          $fatal(1, "FLUSH FAIL: unknown falling-edge flop");
        end
      end
    end
    captured_inverted = $test$plusargs("captured_inverted");
    cycles = longest + MARGIN;

    // reset with the clocks running
    repeat (4) @(posedge clk);
    #2 rst_n = 1'b1;

    // shift, capture, shift
    shift(0, cycles);
    capture();
    shift(1, cycles);

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: length %0d, %0d mismatches, %0d unknown bits captured",
               k, length[k], errors[k], unknown_captured[k]);
      if (errors[k] != 0)
        failed++;
    end
    if (failed != 0)
      $fatal(1, "FLUSH FAIL: %0d chains", failed);
    $display("FLUSH PASS: %0d chains, %0d cycles a pass", CHAINS, cycles);
    $finish;
  end

endmodule
