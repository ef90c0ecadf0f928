/* ------------------------------------------------------------------
 * beat_converter_fast.lib     Converter timing view, fast corner
 * ------------------------------------------------------------------ */

library (beat_converter_fast_1p32V_m40C) {
  technology (cmos);
  delay_model : table_lookup;

  time_unit               : "1ns";
  voltage_unit            : "1V";
  current_unit            : "1mA";
  capacitive_load_unit      (1, pf);
  leakage_power_unit      : "1uW";
  pulling_resistance_unit : "1kohm";

  nom_process     : 1;
  nom_temperature : -40;
  nom_voltage     : 1.32;
  operating_conditions (fast_1p32V_m40C) {
    process     : 1;
    temperature : -40;
    voltage     : 1.32;
  }
  default_operating_conditions : fast_1p32V_m40C;
  voltage_map (VDDA, 1.32);
  voltage_map (VSS,  0.00);

  input_threshold_pct_rise      : 50;
  input_threshold_pct_fall      : 50;
  output_threshold_pct_rise     : 50;
  output_threshold_pct_fall     : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library      : 1;

  default_input_pin_cap  : 0;
  default_output_pin_cap : 0;
  default_max_transition : 1.0;

  lu_table_template (load_6) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.001, 0.01, 0.02, 0.05, 0.1, 0.2");
  }

  type (bus_60) {
    base_type : array;
    data_type : bit;
    bit_width : 60;
    bit_from  : 59;
    bit_to    : 0;
    downto    : true;
  }
  type (bus_5) {
    base_type : array;
    data_type : bit;
    bit_width : 5;
    bit_from  : 4;
    bit_to    : 0;
    downto    : true;
  }

  cell (beat_converter) {
    area          : 259200;
    is_macro_cell : true;
    dont_touch    : true;
    dont_use      : true;

    mode_definition (window) {
      mode_value (late) { }
      mode_value (early) { }
    }

    /* Analog bias current, 45 mA from VDDA at the corner's voltage */
    cell_leakage_power : 59400;
    leakage_power () {
      related_pg_pin : VDDA;
      value          : 59400;
    }

    pg_pin (VDDA) {
      pg_type      : primary_power;
      voltage_name : VDDA;
    }
    pg_pin (VSS) {
      pg_type      : primary_ground;
      voltage_name : VSS;
    }

    pin (clk) {
      direction          : input;
      clock              : true;
      capacitance        : 0.005;
      related_power_pin  : VDDA;
      related_ground_pin : VSS;
    }

    bus (beat_p) {
      bus_type           : bus_5;
      direction          : input;
      capacitance        : 0;
      related_power_pin  : VDDA;
      related_ground_pin : VSS;
    }
    bus (beat_n) {
      bus_type           : bus_5;
      direction          : input;
      capacitance        : 0;
      related_power_pin  : VDDA;
      related_ground_pin : VSS;
    }

    /* The data sheet gives a window, not a delay. Each output has one
     * arc for the late edge (2.4 ns) and one for the early edge (0.7 ns),
     * told apart by mode so that the timer keeps both. The delays are
     * flat up to max_capacitance. Transitions are those of a buf_4. */
    bus (sample_data) {
      bus_type           : bus_60;
      direction          : output;
      max_capacitance    : 0.2;
      related_power_pin  : VDDA;
      related_ground_pin : VSS;

      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        mode        (window, "late");
        cell_rise (load_6) {
          values ("2.400, 2.400, 2.400, 2.400, 2.400, 2.400");
        }
        cell_fall (load_6) {
          values ("2.400, 2.400, 2.400, 2.400, 2.400, 2.400");
        }
        rise_transition (load_6) {
          values ("0.0140, 0.0195, 0.0256, 0.0439, 0.0744, 0.1354");
        }
        fall_transition (load_6) {
          values ("0.0115, 0.0160, 0.0210, 0.0360, 0.0610, 0.1110");
        }
      }

      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        mode        (window, "early");
        cell_rise (load_6) {
          values ("0.700, 0.700, 0.700, 0.700, 0.700, 0.700");
        }
        cell_fall (load_6) {
          values ("0.700, 0.700, 0.700, 0.700, 0.700, 0.700");
        }
        rise_transition (load_6) {
          values ("0.0140, 0.0195, 0.0256, 0.0439, 0.0744, 0.1354");
        }
        fall_transition (load_6) {
          values ("0.0115, 0.0160, 0.0210, 0.0360, 0.0610, 0.1110");
        }
      }
    }
  }
}
