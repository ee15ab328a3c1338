// Unknowns on the control outputs of the routed netlist after a reset from X
`timescale 1ns/1ps

module idc_xprop_tb;

  localparam int CYCLES = 4000;

  logic clk_core = 1'b0;
  logic clk_pix = 1'b0;
  logic clk_mm = 1'b0;
  logic rst_n;
  logic spi_cs_n = 1'b1;
  logic spi_sck = 1'b0;
  logic spi_mosi = 1'b0;
  wire [15:0] mm_data;
  wire spi_miso;
  wire irq;
  wire mm_valid;
  wire mm_sync;

  always #4.31 clk_core = ~clk_core;
  always #17.24 clk_pix = ~clk_pix;
  always #12.5 clk_mm = ~clk_mm;

  idc_chip u_chip (
    .clk_core (clk_core),
    .clk_pix  (clk_pix),
    .clk_mm   (clk_mm),
    .rst_n    (rst_n),
    .test_mode(1'b0),
    .scan_en  (1'b0),
    .pix_data (12'h000),
    .pix_lval (1'b0),
    .pix_fval (1'b0),
    .spi_cs_n (spi_cs_n),
    .spi_sck  (spi_sck),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .irq      (irq),
    .mm_data  (mm_data),
    .mm_valid (mm_valid),
    .mm_sync  (mm_sync),
    .mm_ready (1'b1)
  );

  // output watch
  bit checking = 1'b0;
  int unknown [string];
  int samples = 0;

  function automatic void watch(string name, logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        $display("ERROR %0.2f ns: %s is %b", $realtime, name, value);
      end
      unknown[name]++;
    end
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      samples++;
      watch("spi_miso", spi_miso);
      watch("irq", irq);
      watch("mm_valid", mm_valid);
      watch("mm_sync", mm_sync);
      if (mm_valid === 1'b1 && $isunknown(mm_data))
        watch("mm_data", 1'bx);
    end
  end

  // SPI mode 0 master at 5 MHz
  localparam real SPI_HALF_NS = 100.0;
  `include "spi_tasks.svh"

  int reset_ns = 200;
  int wrong_reads = 0;

  initial begin
    logic [15:0] value;

    // reset with every clock running, or none with +reset_ns=0
    void'($value$plusargs("reset_ns=%d", reset_ns));
    rst_n = reset_ns == 0;
    #(reset_ns) rst_n = 1'b1;
    checking = 1'b1;

    // a few register accesses
    repeat (200) @(negedge clk_core);
    reg_read(REG_ID, value);
    $display("ID read as %h", value);
    if (value !== 16'h1DC1)
      wrong_reads++;
    reg_write(REG_IRQ_EN, 16'hFFFF);
    reg_read(REG_STATUS, value);
    $display("STATUS read as %h", value);
    reg_read(REG_LINES, value);
    $display("LINES read as %h", value);
    if (value !== 16'd512)
      wrong_reads++;

    while (samples < CYCLES)
      @(negedge clk_core);

    foreach (unknown[name])
      $display("%s unknown in %0d of %0d samples", name, unknown[name], samples);
    if (unknown.size() != 0 || wrong_reads != 0 || spi_errors != 0)
      $fatal(1, "XPROP FAIL: %0d outputs unknown after reset, %0d register reads wrong, %0d SPI errors",
             unknown.size(), wrong_reads, spi_errors);
    $display("XPROP PASS: spi_miso, irq, mm_valid, mm_sync and mm_data while valid known in %0d cycles", samples);
    $finish;
  end

endmodule
