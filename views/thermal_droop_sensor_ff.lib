/* Timing view of the thermal and droop sensor at the fast corner (FF, 0.77 V, 0 C) */
library (thermal_droop_sensor_FF) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1,ff);
  voltage_map (VDD_SENSOR, 0.77);
  voltage_map (VSS, 0);
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_input_pin_cap : 0;
  default_output_pin_cap : 0;
  default_inout_pin_cap : 0;
  default_max_transition : 320;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  lu_table_template (sensor_load_template) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
  }
  type (sensor_ctrl_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 9;
    bit_from : 8;
    bit_to : 0;
    downto : true;
  }
  type (sensor_reading_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 13;
    bit_from : 12;
    bit_to : 0;
    downto : true;
  }
  cell (thermal_droop_sensor) {
    area : 192;
    interface_timing : true;
    pg_pin (VDD_SENSOR) {
      voltage_name : VDD_SENSOR;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 0.8;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS;
    }
    bus (CTRL) {
      bus_type : sensor_ctrl_bus;
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("150");
        }
        fall_constraint (scalar) {
          values ("150");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("30");
        }
        fall_constraint (scalar) {
          values ("30");
        }
      }
    }
    bus (READING) {
      bus_type : sensor_reading_bus;
      direction : output;
      max_capacitance : 23.04;
      related_power_pin : VDD_SENSOR;
      related_ground_pin : VSS;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        /* The latest change. The sensor gives no earliest time, so the
           block's constraints derate this arc to 0 ps for hold. */
        timing_sense : non_unate;
        cell_rise (scalar) {
          values ("250");
        }
        cell_fall (scalar) {
          values ("250");
        }
        rise_transition (sensor_load_template) {
          values ("9.22, 10.45, 12.9, 17.79, 27.58, 47.17, 86.34");
        }
        fall_transition (sensor_load_template) {
          values ("9.22, 10.45, 12.9, 17.79, 27.58, 47.17, 86.34");
        }
      }
    }
  }
}
