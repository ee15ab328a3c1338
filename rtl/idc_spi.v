// SPI mode 0 slave, oversampled by clk_core, for 24-bit register transactions.
// The three pins go through two-flop synchronizers and we act on the edges of the synchronized spi_sck. The
// header (read/write bit and address) is complete at the eighth rising edge, where a read loads the register
// value into the transmit shifter, and a write is handed to the registers at the 24th rising edge.
module idc_spi (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             spi_cs_n,
  input             spi_sck,
  input             spi_mosi,
  output reg        spi_miso,
  output reg [6:0]  reg_addr,
  output reg        reg_wr,
  output reg [15:0] reg_wdata,
  input      [15:0] reg_rdata
);

  // pin synchronizers
  wire cs_n_sync;
  wire sck_sync;
  wire mosi_sync;

  idc_sync u_sync_cs_n (
    .clk(clk),
    .rst_n(rst_n),
    .d(spi_cs_n),
    .q(cs_n_sync)
  );

  idc_sync u_sync_sck (
    .clk(clk),
    .rst_n(rst_n),
    .d(spi_sck),
    .q(sck_sync)
  );

  idc_sync u_sync_mosi (
    .clk(clk),
    .rst_n(rst_n),
    .d(spi_mosi),
    .q(mosi_sync)
  );

  reg sck_prev;
  wire sck_rise = sck_sync & ~sck_prev;
  wire sck_fall = ~sck_sync & sck_prev;

  // After rst_n we only start counting once chip select has been seen high, so a transaction cut by the reset
  // is ignored to its end.
  reg        armed;
  reg [4:0]  count;
  reg [14:0] shift_in;
  reg        reading;
  reg        load_tx;
  reg [15:0] tx;

  wire selected = armed & ~cs_n_sync;
  wire take_bit = selected & sck_rise & (count != 5'd24);
  wire header_done = take_bit & (count == 5'd7);
  wire data_done = take_bit & (count == 5'd23);
  wire send_bit = reading & (count >= 5'd8) & (count != 5'd24);

  // sampling and strobes
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sck_prev <= 1'b0;
      load_tx <= 1'b0;
      reg_wr <= 1'b0;
    end else begin
      sck_prev <= sck_sync;
      load_tx <= header_done;
      reg_wr <= data_done & ~reading;
    end
  end

  // While chip select is high the slave is armed and the count and read flag are cleared. Once
  // they are, those loads change nothing, so the gate stays shut through the idle time.
  wire at_rest = armed & ~reading & (count == 5'd0);
  wire state_clock;

  idc_clock_gate u_gate_state (
    .clk(clk),
    .enable(take_bit | (cs_n_sync & ~at_rest)),
    .scan_en(scan_en),
    .gclk(state_clock)
  );

  always @(posedge state_clock or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      count <= 5'd0;
      reading <= 1'b0;
    end else if (cs_n_sync) begin
      armed <= 1'b1;
      count <= 5'd0;
      reading <= 1'b0;
    end else begin
      count <= count + 5'd1;
      if (header_done)
        reading <= ~shift_in[6];
    end
  end

  // receive
  wire shift_clock;

  idc_clock_gate u_gate_shift (
    .clk(clk),
    .enable(take_bit),
    .scan_en(scan_en),
    .gclk(shift_clock)
  );

  always @(posedge shift_clock or negedge rst_n) begin
    if (!rst_n)
      shift_in <= 15'd0;
    else
      shift_in <= {shift_in[13:0], mosi_sync};
  end

  wire address_clock;

  idc_clock_gate u_gate_address (
    .clk(clk),
    .enable(header_done),
    .scan_en(scan_en),
    .gclk(address_clock)
  );

  always @(posedge address_clock or negedge rst_n) begin
    if (!rst_n)
      reg_addr <= 7'd0;
    else
      reg_addr <= {shift_in[5:0], mosi_sync};
  end

  wire data_clock;

  idc_clock_gate u_gate_data (
    .clk(clk),
    .enable(data_done),
    .scan_en(scan_en),
    .gclk(data_clock)
  );

  always @(posedge data_clock or negedge rst_n) begin
    if (!rst_n)
      reg_wdata <= 16'd0;
    else
      reg_wdata <= {shift_in[14:0], mosi_sync};
  end

  // transmit
  wire shift_out = selected & sck_fall & send_bit;
  wire tx_clock;

  idc_clock_gate u_gate_tx (
    .clk(clk),
    .enable(load_tx | shift_out),
    .scan_en(scan_en),
    .gclk(tx_clock)
  );

  always @(posedge tx_clock or negedge rst_n) begin
    if (!rst_n)
      tx <= 16'd0;
    else if (load_tx)
      tx <= reg_rdata;
    else
      tx <= {tx[14:0], 1'b0};
  end

  // Keep spi_miso straight from this flop to the pad, because its output budget leaves no room for logic.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      spi_miso <= 1'b0;
    else if (~selected)
      spi_miso <= 1'b0;
    else if (sck_fall)
      spi_miso <= send_bit & tx[15];
  end

endmodule
