library (arq_link_typical) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  type ("dsp_rx0_data") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  cell ("arq_link") {
    area : 1000.0;
    pin("clk") {
      direction : input;
      capacitance : 0.5;
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.5;
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.5;
    }
    bus("dsp_rx0_data") {
      bus_type : dsp_rx0_data;
      direction : input;
      pin("dsp_rx0_data[3]") {
        direction : input;
        capacitance : 0.5;
      }
      pin("dsp_rx0_data[2]") {
        direction : input;
        capacitance : 0.5;
      }
      pin("dsp_rx0_data[1]") {
        direction : input;
        capacitance : 0.5;
      }
      pin("dsp_rx0_data[0]") {
        direction : input;
        capacitance : 0.5;
      }
    }
    pin("egr_tvalid") {
      direction : output;
    }
  }
}
