library (process_monitor_slow_1p08V_125C) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  nom_process : 1;
  nom_temperature : 125;
  nom_voltage : 1.08;
  operating_conditions (process_monitor_slow_1p08V_125C) {
    process : 1;
    temperature : 125;
    voltage : 1.08;
  }
  default_operating_conditions : process_monitor_slow_1p08V_125C;
  voltage_map (VDD, 1.08);
  voltage_map (VSS, 0.00);

  type (select_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
    downto : true;
  }

  /* black box: the oscillator output has no arc from any input */
  cell (process_monitor) {
    area : 62500;
    dont_touch : true;
    interface_timing : true;
    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pin (EN) {
      direction : input;
      capacitance : 0.005;
      max_transition : 1.0;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
    bus (SEL) {
      bus_type : select_bus;
      direction : input;
      capacitance : 0.005;
      max_transition : 1.0;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
    pin (OSC) {
      direction : output;
      max_capacitance : 0.5;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
  }
}
