/* Written by scripts/write_pll_liberty.sh. */
library (cxe_pll_tt) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  voltage_map (VDDPLL, 0.7);
  voltage_map (VSS, 0);
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.7;
  }
  default_operating_conditions : PVT_0P7V_25C;
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;

  lu_table_template (cxe_pll_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 320");
    index_2 ("1, 20");
  }
  lu_table_template (cxe_pll_slew) {
    variable_1 : total_output_net_capacitance;
    index_1 ("1, 20");
  }

  power_lut_template (cxe_pll_energy) {
    variable_1 : input_transition_time;
    index_1 ("5, 320");
  }

  cell (cxe_pll) {
    area : 1200;
    is_macro_cell : true;
    dont_use : true;
    dont_touch : true;
    cell_leakage_power : 0;

    pg_pin (VDDPLL) {
      pg_type : primary_power;
      voltage_name : VDDPLL;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : VSS;
    }

    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 1.2;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
      internal_power () {
        rise_power (cxe_pll_energy) {
          index_1 ("5, 320");
          values ("0, 0");
        }
        fall_power (cxe_pll_energy) {
          index_1 ("5, 320");
          values ("0, 0");
        }
      }
    }

    pin (reset_n) {
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
    }

    pin (clk_out) {
      direction : output;
      max_capacitance : 60;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
    }

    pin (locked) {
      direction : output;
      max_capacitance : 20;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (cxe_pll_delay) {
          index_1 ("5, 320");
          index_2 ("1, 20");
          values ("150, 190", "150, 190");
        }
        cell_fall (cxe_pll_delay) {
          index_1 ("5, 320");
          index_2 ("1, 20");
          values ("150, 190", "150, 190");
        }
        rise_transition (cxe_pll_slew) {
          index_1 ("1, 20");
          values ("22, 65");
        }
        fall_transition (cxe_pll_slew) {
          index_1 ("1, 20");
          values ("22, 65");
        }
      }
    }
  }
}
