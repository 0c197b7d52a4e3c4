/* ----------------------------------------------------------------------------- */
/* thermal_process_monitor_tt.lib  Monitor timing view, typical corner */
/* ----------------------------------------------------------------------------- */

library (thermal_process_monitor_tt) {
  delay_model              : table_lookup;
  time_unit                : "1ps";
  voltage_unit             : "1V";
  current_unit             : "1mA";
  pulling_resistance_unit  : "1kohm";
  leakage_power_unit       : "1pW";
  capacitive_load_unit     (1, ff);
  input_threshold_pct_rise  : 50;
  input_threshold_pct_fall  : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  nom_process              : 1;
  nom_temperature          : 25;
  nom_voltage              : 0.7;
  voltage_map (VDD, 0.7);
  voltage_map (VSS, 0);
  operating_conditions (PVT_0P7V_25C) {
    process     : 1;
    temperature : 25;
    voltage     : 0.7;
  }
  default_operating_conditions : PVT_0P7V_25C;
  default_max_transition   : 320;

  lu_table_template (monitor_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 320");
    index_2 ("0.5, 40");
  }
  lu_table_template (monitor_constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("5, 320");
    index_2 ("5, 320");
  }

  type (trim_word) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from  : 7;
    bit_to    : 0;
    downto    : true;
  }
  type (code_word) {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from  : 11;
    bit_to    : 0;
    downto    : true;
  }

  cell (thermal_process_monitor) {
    area             : 144;
    is_macro_cell    : true;
    dont_touch       : true;
    interface_timing : true;
    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type      : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type      : primary_ground;
    }

    pin (clk) {
      direction         : input;
      clock             : true;
      capacitance       : 1.0;
      max_transition    : 320;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
    }

    pin (enable) {
      direction          : input;
      capacitance        : 0.8;
      max_transition     : 320;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : clk;
        timing_type : setup_rising;
        rise_constraint (monitor_constraint) {
          values ("800, 800", \
                  "800, 800");
        }
        fall_constraint (monitor_constraint) {
          values ("800, 800", \
                  "800, 800");
        }
      }
      timing () {
        related_pin : clk;
        timing_type : hold_rising;
        rise_constraint (monitor_constraint) {
          values ("300, 300", \
                  "300, 300");
        }
        fall_constraint (monitor_constraint) {
          values ("300, 300", \
                  "300, 300");
        }
      }
    }

    bus (trim) {
      bus_type           : trim_word;
      direction          : input;
      capacitance        : 0.8;
      max_transition     : 320;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : clk;
        timing_type : setup_rising;
        rise_constraint (monitor_constraint) {
          values ("800, 800", \
                  "800, 800");
        }
        fall_constraint (monitor_constraint) {
          values ("800, 800", \
                  "800, 800");
        }
      }
      timing () {
        related_pin : clk;
        timing_type : hold_rising;
        rise_constraint (monitor_constraint) {
          values ("300, 300", \
                  "300, 300");
        }
        fall_constraint (monitor_constraint) {
          values ("300, 300", \
                  "300, 300");
        }
      }
    }

    bus (code) {
      bus_type           : code_word;
      direction          : output;
      max_capacitance    : 40;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : clk;
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (monitor_delay) {
          values ("1500, 1500", \
                  "1500, 1500");
        }
        cell_fall (monitor_delay) {
          values ("1500, 1500", \
                  "1500, 1500");
        }
        rise_transition (monitor_delay) {
          values ("12, 60", \
                  "12, 60");
        }
        fall_transition (monitor_delay) {
          values ("12, 60", \
                  "12, 60");
        }
      }
    }

    pin (code_valid) {
      direction          : output;
      max_capacitance    : 40;
      related_power_pin  : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : clk;
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (monitor_delay) {
          values ("1500, 1500", \
                  "1500, 1500");
        }
        cell_fall (monitor_delay) {
          values ("1500, 1500", \
                  "1500, 1500");
        }
        rise_transition (monitor_delay) {
          values ("12, 60", \
                  "12, 60");
        }
        fall_transition (monitor_delay) {
          values ("12, 60", \
                  "12, 60");
        }
      }
    }
  }
}
