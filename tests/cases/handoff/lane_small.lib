/* ============================================================================
   lane_small.lib   Lane view with faults against lane_small.v
   ============================================================================

   spare has no pin and test_mode no port, stat_valid is an input here,
   lane_data[1] and scan_en have no max_transition, core_clk has no clock tree latency, ring_clk has a
   latency of zero, and the longest lane_clk fall latency is below the
   shortest. */

library (epm_lane_small) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1v";
  current_unit : "1mA";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  type ("lane_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("epm_lane") {
    area : 100.0;
    pin ("lane_clk") {
      direction : input;
      clock : true;
      capacitance : 4.5;
      max_transition : 320;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) { values ("120.0"); }
        cell_fall (scalar) { values ("130.0"); }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) { values ("160.0"); }
        cell_fall (scalar) { values ("110.0"); }
      }
    }
    pin ("ring_clk") {
      direction : input;
      clock : true;
      capacitance : 4.5;
      max_transition : 320;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) { values ("0.0"); }
        cell_fall (scalar) { values ("0.0"); }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) { values ("0.0"); }
        cell_fall (scalar) { values ("0.0"); }
      }
    }
    pin ("core_clk") {
      direction : input;
      clock : true;
      capacitance : 4.5;
      max_transition : 320;
    }
    pin ("scan_en") {
      direction : input;
      capacitance : 0.5;
    }
    pin ("test_mode") {
      direction : input;
      capacitance : 0.5;
      max_transition : 320;
    }
    pin ("stat_valid") {
      direction : input;
      capacitance : 0.5;
      max_transition : 320;
    }
    bus ("lane_data") {
      bus_type : "lane_data";
      direction : input;
      pin ("lane_data[0]") {
        direction : input;
        capacitance : 0.5;
        max_transition : 320;
      }
      pin ("lane_data[1]") {
        direction : input;
        capacitance : 0.5;
      }
    }
  }
}
