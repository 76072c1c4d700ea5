/* =========================================================================
   td_sensor_tt.lib     Thermal and droop sensor, typical corner
   ========================================================================= */

library (td_sensor_tt) {
  technology (cmos) ;
  delay_model : table_lookup ;
  time_unit : "1ns" ;
  voltage_unit : "1V" ;
  current_unit : "1uA" ;
  leakage_power_unit : "1uW" ;
  pulling_resistance_unit : "1kohm" ;
  capacitive_load_unit (1, pf) ;

  nom_process : 1 ;
  nom_temperature : 25 ;
  nom_voltage : 0.7 ;
  operating_conditions (PVT_0P7V_25C) {
    process : 1 ;
    temperature : 25 ;
    voltage : 0.7 ;
  }
  default_operating_conditions : PVT_0P7V_25C ;
  voltage_map (VDD_SNS, 0.7) ;
  voltage_map (VSS_SNS, 0) ;

  slew_lower_threshold_pct_rise : 10 ;
  slew_upper_threshold_pct_rise : 90 ;
  slew_lower_threshold_pct_fall : 10 ;
  slew_upper_threshold_pct_fall : 90 ;
  input_threshold_pct_rise : 50 ;
  input_threshold_pct_fall : 50 ;
  output_threshold_pct_rise : 50 ;
  output_threshold_pct_fall : 50 ;
  slew_derate_from_library : 1 ;
  default_max_transition : 0.320 ;

  type (sensor_code) {
    base_type : array ;
    data_type : bit ;
    bit_width : 12 ;
    bit_from : 11 ;
    bit_to : 0 ;
    downto : true ;
  }
  type (sensor_config) {
    base_type : array ;
    data_type : bit ;
    bit_width : 8 ;
    bit_from : 7 ;
    bit_to : 0 ;
    downto : true ;
  }

  cell (td_sensor) {
    area : 336.000 ;
    interface_timing : true ;
    cell_leakage_power : 2000.0 ;
    leakage_power () {
      value : 2000.0 ;
      related_pg_pin : VDD_SNS ;
    }

    pg_pin (VDD_SNS) {
      voltage_name : VDD_SNS ;
      pg_type : primary_power ;
    }
    pg_pin (VSS_SNS) {
      voltage_name : VSS_SNS ;
      pg_type : primary_ground ;
    }

    pin (ref_clk) {
      direction : input ;
      clock : true ;
      capacitance : 0.0030 ;
      related_power_pin : VDD_SNS ;
      related_ground_pin : VSS_SNS ;
    }

    pin (enable) {
      direction : input ;
      capacitance : 0.0020 ;
      related_power_pin : VDD_SNS ;
      related_ground_pin : VSS_SNS ;
      timing () {
        related_pin : "ref_clk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) {
          values ("1.500") ;
        }
        fall_constraint (scalar) {
          values ("1.500") ;
        }
      }
      timing () {
        related_pin : "ref_clk" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) {
          values ("0.300") ;
        }
        fall_constraint (scalar) {
          values ("0.300") ;
        }
      }
    }

    bus (config) {
      bus_type : sensor_config ;
      direction : input ;
      capacitance : 0.0020 ;
      related_power_pin : VDD_SNS ;
      related_ground_pin : VSS_SNS ;
      timing () {
        related_pin : "ref_clk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) {
          values ("1.500") ;
        }
        fall_constraint (scalar) {
          values ("1.500") ;
        }
      }
      timing () {
        related_pin : "ref_clk" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) {
          values ("0.300") ;
        }
        fall_constraint (scalar) {
          values ("0.300") ;
        }
      }
    }

    bus (code) {
      bus_type : sensor_code ;
      direction : output ;
      max_capacitance : 0.050 ;
      related_power_pin : VDD_SNS ;
      related_ground_pin : VSS_SNS ;
      timing () {
        related_pin : "ref_clk" ;
        timing_type : rising_edge ;
        timing_sense : non_unate ;
        cell_rise (scalar) {
          values ("3.000") ;
        }
        cell_fall (scalar) {
          values ("3.000") ;
        }
        rise_transition (scalar) {
          values ("0.050") ;
        }
        fall_transition (scalar) {
          values ("0.050") ;
        }
      }
    }

    pin (code_valid) {
      direction : output ;
      max_capacitance : 0.050 ;
      related_power_pin : VDD_SNS ;
      related_ground_pin : VSS_SNS ;
      timing () {
        related_pin : "ref_clk" ;
        timing_type : rising_edge ;
        timing_sense : non_unate ;
        cell_rise (scalar) {
          values ("3.000") ;
        }
        cell_fall (scalar) {
          values ("3.000") ;
        }
        rise_transition (scalar) {
          values ("0.050") ;
        }
        fall_transition (scalar) {
          values ("0.050") ;
        }
      }
    }

    pin (alarm) {
      direction : output ;
      max_capacitance : 0.050 ;
      related_power_pin : VDD_SNS ;
      related_ground_pin : VSS_SNS ;
    }
  }
}
