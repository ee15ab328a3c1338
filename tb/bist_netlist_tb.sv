// Memory BIST of the routed netlist over SPI, as a user starts and reads it
`timescale 1ns/1ps

module idc_bist_netlist_tb;

  localparam int RUN_CYCLES = 36_577;
  localparam int SYNC_CYCLES = 16;
  localparam int MACROS = 9;
  localparam real SPI_HALF_NS = 50.0;
  localparam real TIMEOUT_NS = 800_000.0;
  localparam real POLL_NS = 10_000.0;

  localparam logic [15:0] PIPE_RST = 16'h0002;
  localparam logic [15:0] OUT_RST = 16'h0004;
  localparam logic [15:0] BIST_REFUSED = 16'h0008;
  localparam logic [15:0] BIST_DONE = 16'h0010;
  localparam logic [15:0] BIST_FAIL = 16'h0020;
  localparam logic [15:0] BIST_BUSY = 16'h0100;

  // macro order of the BIST and of STATUS.BIST_MACRO
  string macro_name [MACROS] = '{"L1", "L2", "L3", "SB0", "SB1", "SB2", "SB3", "SIG", "OUT"};
  string macro_path [MACROS] = '{"u_sram_l1", "u_sram_l2", "u_sram_l3", "u_sram_sb0", "u_sram_sb1",
                                 "u_sram_sb2", "u_sram_sb3", "u_sram_sig", "u_sram_out"};

  // clocks at their functional periods, from unrelated offsets
  // clk_core runs at +period_ns, 8.62 ns when none is given.
  logic clk_core = 1'b0;
  logic clk_pix = 1'b0;
  logic clk_mm = 1'b0;
  real core_period = 8.62;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    $display("INFO core clock %0.3f ns", core_period);
    #1.3;
    forever #(core_period / 2) clk_core = ~clk_core;
  end

  initial begin
    #5.7;
    forever #17.24 clk_pix = ~clk_pix;
  end

  initial begin
    #9.1;
    forever #12.5 clk_mm = ~clk_mm;
  end

  logic rst_n = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_sck = 1'b0;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire irq;
  wire [15:0] mm_data;
  wire mm_valid;
  wire mm_sync;

  idc_chip dut (
    .clk_core (clk_core),
    .clk_pix  (clk_pix),
    .clk_mm   (clk_mm),
    .rst_n    (rst_n),
    .test_mode(1'b0),
    .scan_en  (1'b0),
    .pix_data (12'd0),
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

  int errors = 0;

  task automatic fail(string text);
    errors++;
    $error("ERROR %0.2f ns: %s", $realtime, text);
  endtask

  // core cycles from the start write to irq
  int core_edges = 0;
  int spi_effect_edges;
  int start_edges;
  int cycles = -1;

  always @(posedge clk_core)
    core_edges++;

  // SPI mode 0 master at 10 MHz
  `include "spi_tasks.svh"

  always @(spi_effect)
    spi_effect_edges = core_edges;

  always @(irq)
    if (rst_n === 1'b1 && $isunknown(irq))
      fail("irq is unknown");

  // what is injected and what is expected
  int fault_index = -1;
  int expect_index = -1;
  int stuck_bit = 5;
  int stuck_value = 1;

  function automatic int macro_index(string name);
    if (name == "none")
      return -1;
    foreach (macro_name[i])
      if (macro_name[i] == name)
        return i;
    $fatal(1, "unknown macro %s", name);
  endfunction

  initial begin
    string text;
    logic [15:0] value;
    logic [15:0] status;
    int expect_macro;
    bit expect_fail;
    realtime started;

    if ($value$plusargs("fault=%s", text))
      fault_index = macro_index(text);
    expect_index = fault_index;
    if ($value$plusargs("expect=%s", text))
      expect_index = macro_index(text);
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    expect_fail = expect_index >= 0;
    expect_macro = expect_fail ? expect_index : 0;

    $display("INFO expected: %s", expect_fail ? {"fail in ", macro_name[expect_index]} : "pass");

    // chip reset with all clocks running
    #(200);
    rst_n = 1'b1;
    #(500);

    // The models start watching for faults at time 0, so the fault is set only after reset.
    if (fault_index >= 0) begin
      idc_tb_pkg::stick(macro_path[fault_index], stuck_bit, stuck_value[0]);
      $display("INFO fault: bit %0d of %s stuck at %0d", stuck_bit, macro_name[fault_index], stuck_value);
    end else begin
      $display("INFO fault: none");
    end

    reg_read(REG_ID, value);
    $display("INFO ID 0x%04h", value);
    if (value !== 16'h1DC1)
      fail($sformatf("ID reads 0x%04h, expected 0x1DC1", value));

    // BIST needs the pipeline and output resets
    reg_write(REG_CTRL, PIPE_RST | OUT_RST);
    reg_write(REG_IRQ_EN, BIST_DONE);
    reg_read(REG_STATUS, status);
    if (status !== 16'h0000)
      fail($sformatf("STATUS reads 0x%04h before the start, expected 0x0000", status));

    reg_write(REG_BIST, 16'h0001);
    started = spi_effect_ns;
    start_edges = spi_effect_edges;
    fork
      begin
        wait (irq === 1'b1);
        cycles = core_edges - start_edges;
      end
    join_none
    reg_read(REG_BIST, value);
    if (value !== 16'h0001)
      fail($sformatf("BIST reads 0x%04h while running, expected 0x0001", value));

    // poll until done; the length is taken from irq
    status = BIST_BUSY;
    while ((status & BIST_DONE) == 0 && $realtime - started < TIMEOUT_NS) begin
      #(POLL_NS);
      reg_read(REG_STATUS, status);
      if ((status & BIST_DONE) == 0 && (status & BIST_BUSY) == 0)
        fail($sformatf("STATUS reads 0x%04h while BIST runs, BIST_BUSY is 0", status));
    end
    if ((status & BIST_DONE) == 0)
      fail($sformatf("no BIST_DONE %0.0f ns after the start", TIMEOUT_NS));
    if (cycles < 0)
      fail("irq did not rise with BIST_DONE");
    $display("INFO cycles: %0d core cycles from the start write to irq", cycles);
    if (cycles < RUN_CYCLES || cycles > RUN_CYCLES + SYNC_CYCLES)
      fail($sformatf("the run took %0d core cycles, expected %0d and up to %0d of synchronization",
                     cycles, RUN_CYCLES, SYNC_CYCLES));

    // results
    reg_read(REG_STATUS, status);
    $display("INFO STATUS 0x%04h", status);
    if ((status & (BIST_REFUSED | BIST_BUSY | BIST_DONE)) != BIST_DONE)
      fail($sformatf("STATUS 0x%04h: expected BIST_DONE, no BIST_REFUSED and no BIST_BUSY", status));
    if (((status & BIST_FAIL) != 0) != expect_fail || status[15:12] != expect_macro[3:0])
      fail($sformatf("STATUS 0x%04h: expected BIST_FAIL %0d and BIST_MACRO %0d", status, expect_fail,
                     expect_macro));
    for (int i = 0; i < MACROS; i++) begin
      if ((status & BIST_FAIL) == 0 || i < status[15:12])
        text = "pass";
      else if (i == status[15:12])
        text = "FAIL (first failing macro)";
      else
        text = "not reported (after the first failing macro)";
      $display("MACRO %s (%0d): %s", macro_name[i], i, text);
    end
    reg_read(REG_BIST, value);
    if (value !== 16'h0000)
      fail($sformatf("BIST reads 0x%04h after the run, expected 0x0000", value));

    if (errors + spi_errors == 0)
      $display("BIST_NETLIST PASS cycles=%0d status=0x%04h", cycles, status);
    else
      $display("BIST_NETLIST FAIL %0d errors", errors + spi_errors);
    $finish;
  end

  initial begin
    #(TIMEOUT_NS + 100_000);
    fail("watchdog");
    $display("BIST_NETLIST FAIL watchdog");
    $finish;
  end

endmodule
