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

  // The tester's timing: inputs change 2 ns after the rising edge and outputs are strobed
  // 10 ns before the next. Chain k then shows the bit that went in length[k] cycles
  // before, or its own content until then.
  task automatic shift(int pass, int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #2;
      scan_en = 1'b1;
      for (int k = 0; k < CHAINS; k++)
        pix_data[k] = pattern(k, pass, cycle);
      #(2 * HALF_PERIOD - 12);
      for (int k = 0; k < CHAINS; k++) begin
        logic seen;
        logic expected;
        seen = mm_data[k];
        if (cycle >= length[k]) begin
          expected = pattern(k, pass, cycle - length[k]);
        end else if (pass == 0) begin
          expected = 1'b0;
        end else begin
          if (seen !== 1'b0 && seen !== 1'b1)
            unknown_captured[k]++;
          continue;
        end
        if (seen !== expected) begin
          if (errors[k] < 4)
            $display("ERROR chain %0d pass %0d cycle %0d: mm_data[%0d] = %b, expected %b",
                     k, pass, cycle, k, seen, expected);
          errors[k]++;
        end
      end
    end
  endtask

  initial begin
    int failed;

    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", k), length[k])) begin
        $display("ERROR no +chain_length_%0d", k);
        $fatal(1, "FLUSH FAIL: chain lengths missing");
      end
      longest = (length[k] > longest) ? length[k] : longest;
      errors[k] = 0;
      unknown_captured[k] = 0;
    end

    // reset with the clocks running
    repeat (4) @(posedge clk);
    #2 rst_n = 1'b1;

    // shift, capture, shift
    shift(0, longest + MARGIN);
    @(posedge clk);
    #2 scan_en = 1'b0;
    shift(1, longest + MARGIN);

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: length %0d, %0d mismatches, %0d unknown bits captured",
               k, length[k], errors[k], unknown_captured[k]);
      if (errors[k] != 0)
        failed++;
    end
    if (failed != 0)
      $fatal(1, "FLUSH FAIL: %0d chains", failed);
    $display("FLUSH PASS: %0d chains, %0d cycles a pass", CHAINS, longest + MARGIN);
    $finish;
  end

endmodule
