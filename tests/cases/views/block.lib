library (block_typical) {
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  voltage_map("VDD", 1.20);
  type ("d") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("block") {
    area : 5294.4;
    is_macro_cell : true;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pin("clk") {
      direction : input;
      capacitance : 0.0030;
      clock : true;
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("0.8000");
        }
      }
    }
    pin("ready") {
      direction : output;
    }
    bus("d") {
      bus_type : d;
      direction : input;
      pin("d[1]") {
        direction : input;
        capacitance : 0.0020;
      }
      pin("d[0]") {
        direction : input;
        capacitance : 0.0020;
      }
    }
  }
}
