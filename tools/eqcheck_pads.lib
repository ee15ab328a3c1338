/* Functions of the pads for the equivalence check alone: signal pads pass their value, supply pads have no pins */
library (idc_eqcheck_pads) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";

  cell (sg13g2_IOPadIn) {
    area : 1;
    pin (pad) {
      direction : input;
      capacitance : 0.001;
    }
    pin (p2c) {
      direction : output;
      function : "pad";
    }
  }

  cell (sg13g2_IOPadOut16mA) {
    area : 1;
    pin (c2p) {
      direction : input;
      capacitance : 0.001;
    }
    pin (pad) {
      direction : output;
      function : "c2p";
    }
  }

  cell (sg13g2_IOPadVdd) {
    area : 1;
  }

  cell (sg13g2_IOPadVss) {
    area : 1;
  }

  cell (sg13g2_IOPadIOVdd) {
    area : 1;
  }

  cell (sg13g2_IOPadIOVss) {
    area : 1;
  }
}
