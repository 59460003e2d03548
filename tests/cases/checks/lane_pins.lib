/* =============================================================================
 * lane_pins.lib   Small lane timing view, pins only
 * ============================================================================= */

library (lane_pins) {
  delay_model                : table_lookup;
  time_unit                  : "1ps";
  voltage_unit               : "1V";
  current_unit               : "1mA";
  pulling_resistance_unit    : "1kohm";
  leakage_power_unit         : "1pW";
  capacitive_load_unit (1,fF);

  input_threshold_pct_rise   : 50;
  input_threshold_pct_fall   : 50;
  output_threshold_pct_rise  : 50;
  output_threshold_pct_fall  : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library   : 1.0;

  nom_process                : 1.0;
  nom_temperature            : 100.0;
  nom_voltage                : 0.63;

  type ("lane_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from  : 1;
    bit_to    : 0;
  }

  /* Like the flow's lane views, the supply pins are plain inputs and no pin
     carries a slew limit. */
  cell (epm_lane) {
    pin ("lane_clk") {
      direction   : input;
      clock       : true;
      capacitance : 0.60;
    }
    bus ("lane_data") {
      bus_type    : lane_data;
      direction   : input;
      capacitance : 0.53;
    }
    pin ("core_clk") {
      direction   : input;
      clock       : true;
      capacitance : 0.60;
    }
    pin ("stat_req") {
      direction   : input;
      capacitance : 0.53;
    }
    pin ("scan_en") {
      direction   : input;
      capacitance : 0.53;
    }
    pin ("VDD") {
      direction   : input;
      capacitance : 0.0;
    }
    pin ("VSS") {
      direction   : input;
      capacitance : 0.0;
    }
  }
}
