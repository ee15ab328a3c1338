// Stand-ins for the kit cells of the RTL, for testbench builds outside sign-off
module sg13g2_and2_1 (output X, input A, input B);
  assign X = A & B;
endmodule

module sg13g2_or2_1 (output X, input A, input B);
  assign X = A | B;
endmodule

module sg13g2_mux2_1 (output X, input A0, input A1, input S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_mux2_2 (output X, input A0, input A1, input S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  logic enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_IOPadIn (inout iovdd, inout iovss, inout vdd, inout vss, input pad, output p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (inout iovdd, inout iovss, inout vdd, inout vss, output pad, input c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadIOVdd (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule

module sg13g2_IOPadIOVss (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule

module sg13g2_IOPadVdd (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule

module sg13g2_IOPadVss (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule
