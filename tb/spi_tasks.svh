// SPI master and register access for a bench that declares the SPI pins and SPI_HALF_NS

localparam logic [6:0] REG_ID = 7'h00;
localparam logic [6:0] REG_CTRL = 7'h01;
localparam logic [6:0] REG_LINES = 7'h02;
localparam logic [6:0] REG_LIMIT = 7'h03;
localparam logic [6:0] REG_STATUS = 7'h04;
localparam logic [6:0] REG_IRQ_EN = 7'h05;
localparam logic [6:0] REG_BIST = 7'h06;
localparam logic [6:0] REG_SEGS = 7'h07;

int spi_errors = 0;

function automatic void spi_error(string text);
  spi_errors++;
  $error("ERROR %0.2f ns: %s", $realtime, text);
endfunction

// The chip takes a write at the last rising edge of spi_sck, which spi_effect marks.
real spi_effect_ns;
event spi_effect;

task automatic spi_transfer(input bit write, input logic [6:0] addr, input logic [15:0] wdata,
                            output logic [15:0] rdata);
  logic [23:0] frame;
  frame = {write, addr, wdata};
  rdata = 'x;
  spi_cs_n = 1'b0;
  #(SPI_HALF_NS);
  for (int i = 0; i < 24; i++) begin
    spi_mosi = frame[23 - i];
    #(SPI_HALF_NS);
    spi_sck = 1'b1;
    if (i >= 8)
      rdata[23 - i] = spi_miso;
    else if (spi_miso !== 1'b0)
      spi_error($sformatf("spi_miso is %b during the command bits", spi_miso));
    if (i == 23) begin
      spi_effect_ns = $realtime;
      -> spi_effect;
    end
    #(SPI_HALF_NS);
    spi_sck = 1'b0;
  end
  #(SPI_HALF_NS);
  spi_cs_n = 1'b1;
  spi_mosi = 1'b0;
  #(2 * SPI_HALF_NS);
endtask

task automatic reg_write(input logic [6:0] addr, input logic [15:0] value);
  logic [15:0] unused;
  spi_transfer(1'b1, addr, value, unused);
endtask

task automatic reg_read(input logic [6:0] addr, output logic [15:0] value);
  spi_transfer(1'b0, addr, 16'h0000, value);
  if ($isunknown(value))
    spi_error($sformatf("register 0x%02h reads %b", addr, value));
endtask
