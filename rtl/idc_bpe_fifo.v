// Code FIFO of eight entries, each its own clock-gated register
module idc_bpe_fifo #(
  parameter WIDTH = 26
) (
  input              clk_core,
  input              rst_pipe_n,
  input              scan_en,
  input              flush,
  input              push,
  input  [WIDTH-1:0] push_data,
  input              pop,
  output             valid,
  output [WIDTH-1:0] pop_data
);

  reg [2:0] write_pointer;
  reg [2:0] read_pointer;
  reg [3:0] count;

  wire write = push & ~flush;
  wire read = pop & valid;

  always @(posedge clk_core or negedge rst_pipe_n) begin
    if (!rst_pipe_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else if (flush) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      if (write)
        write_pointer <= write_pointer + 3'd1;
      if (read)
        read_pointer <= read_pointer + 3'd1;
      count <= count + {3'd0, write} - {3'd0, read};
    end
  end

  // Entries
  wire [WIDTH-1:0] entry [0:7];

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_entry
      localparam [2:0] INDEX = i;
      wire       entry_clock;
      reg  [WIDTH-1:0] data;

      idc_clock_gate u_gate (
        .clk(clk_core),
        .enable(write & (write_pointer == INDEX)),
        .scan_en(scan_en),
        .gclk(entry_clock)
      );

      always @(posedge entry_clock or negedge rst_pipe_n) begin
        if (!rst_pipe_n)
          data <= {WIDTH{1'b0}};
        else
          data <= push_data;
      end

      assign entry[i] = data;
    end
  endgenerate

  assign valid = (count != 4'd0);
  assign pop_data = entry[read_pointer];

endmodule
