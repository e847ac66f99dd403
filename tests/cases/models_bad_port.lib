/* Written by models_bad_port.tcl; the late rising delay of dout then raised by 20 ps by hand. */
library (mtna_port_slow) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,319.958");
  }
  lu_table_template(template_2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.958");
    index_2("0,5,10,20,40,80,160,319.955");
  }
  lu_table_template(template_3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.958");
    index_2("1,1.44,2.88,5.76,11.52,23.04,46.08");
  }
  lu_table_template(template_4) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,160,319.958");
    index_2("1,1.44,2.88,5.76,11.52,23.04,46.08");
  }

  cell ("mtna_port") {
    area : 1.166;
    is_macro_cell : true;
    timing_model_type : extracted;
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 3.3399;
      rise_capacitance : 3.339701;
      rise_capacitance_range (2.967050, 3.339701);
      fall_capacitance : 3.339914;
      fall_capacitance_range (2.957267, 3.339914);
      max_transition : 319.95840;
      timing() {
        related_pin : "core_clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("53.27,53.27,53.27,53.28,57.93,80.61,161.18,321.05");
        }
        fall_constraint(template_1) {
 values("41.07,41.07,41.07,41.08,47.87,80.61,161.18,321.05");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("139.54071");
        }
        fall_constraint(scalar) {
          values("139.54071");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("0.01140");
        }
        cell_fall(scalar) {
          values("0.01135");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("0.01312");
        }
        cell_fall(scalar) {
          values("0.01312");
        }
      }
    }
    pin("din") {
      direction : input;
      capacitance : 1.5247;
      rise_capacitance : 1.524726;
      rise_capacitance_range (1.450610, 1.524726);
      fall_capacitance : 1.518657;
      fall_capacitance_range (1.442001, 1.518657);
      max_transition : 319.95496;
      timing() {
        related_pin : "port_rx_clk";
        timing_type : hold_rising;
        rise_constraint(template_2) {
 values("-4.64,-5.92,-7.2,-9.68,-15.51,-18.25,-30.19,-32.79",\
 "-3.76,-5.04,-6.32,-8.8,-14.63,-17.37,-29.31,-31.91",\
 "-2.88,-4.16,-5.44,-7.92,-13.75,-16.49,-28.43,-31.03",\
 "-1.17,-2.45,-3.73,-6.21,-12.04,-14.77,-26.72,-29.32",\
 "4.86,3.58,2.3,-0.18,-6.01,-8.75,-20.69,-23.29",\
 "7.61,6.33,5.04,2.56,-3.27,-6,-17.94,-20.55",\
 "11.43,10.15,8.87,6.39,0.56,-2.18,-14.12,-16.72",\
 "17.74,16.45,15.17,12.69,6.86,4.13,-7.81,-10.42");
        }
        fall_constraint(template_2) {
 values("16.03,15.03,14.03,12.11,11.63,6.72,5.84,2.21",\
 "17.59,16.59,15.59,13.67,13.19,8.28,7.4,3.77",\
 "19.15,18.15,17.15,15.24,14.76,9.85,8.97,5.33",\
 "22.22,21.21,20.21,18.3,17.82,12.91,12.03,8.39",\
 "31.14,30.14,29.14,27.22,26.74,21.83,20.95,17.32",\
 "38.57,37.57,36.56,34.65,34.17,29.26,28.38,24.74",\
 "51.13,50.13,49.13,47.21,46.73,41.82,40.94,37.31",\
 "70.24,69.24,68.24,66.32,65.84,60.93,60.05,56.42");
        }
      }
      timing() {
        related_pin : "port_rx_clk";
        timing_type : setup_rising;
        rise_constraint(template_2) {
 values("24.65,26.01,27.37,29.99,29.71,35.7,44.12,57.13",\
 "19.17,20.53,21.89,24.52,24.23,30.22,38.64,51.65",\
 "13.72,15.08,16.44,19.07,18.78,24.77,33.19,46.2",\
 "10.86,12.21,13.57,16.2,15.91,21.9,30.33,43.33",\
 "3.94,5.3,6.65,9.28,9,14.98,23.41,36.41",\
 "4.44,5.8,7.15,9.78,9.5,15.48,23.91,36.91",\
 "-2.76,-1.41,-0.05,2.58,2.29,8.28,16.71,29.71",\
 "-9.83,-8.47,-7.11,-4.49,-4.77,1.21,9.64,22.65");
        }
        fall_constraint(template_2) {
 values("5.71,7.02,8.32,10.85,10.9,20.22,33.02,45.46",\
 "3.71,5.01,6.32,8.84,8.89,18.21,31.02,43.46",\
 "1.71,3.01,4.31,6.84,6.89,16.21,29.01,41.45",\
 "-2.21,-0.91,0.4,2.92,2.97,12.29,25.1,37.54",\
 "-14.75,-13.44,-12.14,-9.61,-9.56,-0.24,12.56,25",\
 "-22.79,-21.48,-20.18,-17.65,-17.61,-8.28,4.52,16.96",\
 "-34.64,-33.34,-32.04,-29.51,-29.46,-20.14,-7.34,5.11",\
 "-56.25,-54.95,-53.64,-51.12,-51.07,-41.75,-28.94,-16.5");
        }
      }
    }
    pin("dout") {
      direction : output;
      capacitance : 1.0000;
      rise_capacitance : 1.000000;
      rise_capacitance_range (1.000000, 1.000000);
      fall_capacitance : 1.000000;
      fall_capacitance_range (1.000000, 1.000000);
      max_transition : 320.00000;
      max_capacitance : 46.08000;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_3) {
 values("70.06,74.74,87.25,108.39,146.44,220.46,367.85",\
 "77.34,82.01,94.54,115.68,153.72,227.75,375.15",\
 "84.14,88.81,101.34,122.47,160.52,234.56,381.93",\
 "94.48,99.17,111.7,132.83,170.87,244.9,392.3",\
 "109.18,113.87,126.4,147.54,185.59,259.6,407",\
 "129.71,134.4,146.95,168.09,206.13,280.19,427.79");
        }
        rise_transition(template_4) {
 values("31.72,38.6,59.08,99.08,181.76,350.78,692.95",\
 "31.78,38.7,59.12,99.14,181.78,350.78,692.95",\
 "31.81,38.7,59.14,99.23,182.19,350.88,693.18");
        }
        cell_fall(template_3) {
 values("70.4,75.48,88.56,107.61,138.86,196.02,307.93",\
 "77.64,82.71,95.81,114.88,146.06,203.26,315.18",\
 "84.46,89.54,102.64,121.71,152.95,210.1,322.01",\
 "95.1,100.17,113.26,132.34,163.58,220.73,332.65",\
 "109.97,115.05,128.18,147.25,178.53,235.68,347.61",\
 "130.96,136.01,149.05,168.19,199.43,256.76,368.64");
        }
        fall_transition(template_4) {
 values("33.65,39.7,54.89,82.91,139.51,257.87,501.97",\
 "33.83,39.93,55.06,83.11,139.58,257.91,502",\
 "33.94,39.98,55.17,83.62,140.49,258.09,502.09");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_3) {
 values("90.1,94.77,107.29,128.43,166.48,240.5,387.89",\
 "97.38,102.05,114.58,135.72,173.76,247.79,395.19",\
 "104.18,108.85,121.37,142.51,180.56,254.6,401.97",\
 "114.52,119.2,131.73,152.87,190.91,264.94,412.34",\
 "129.22,133.9,146.43,167.58,205.63,279.64,427.04",\
 "149.75,154.43,166.98,188.12,226.17,300.23,447.83");
        }
        rise_transition(template_4) {
 values("31.81,38.69,59.17,99.17,181.85,350.87,693.04",\
 "31.87,38.79,59.21,99.23,181.87,350.87,693.04",\
 "31.9,38.79,59.23,99.32,182.28,350.97,693.27");
        }
        cell_fall(template_3) {
 values("70.44,75.52,88.6,107.66,138.9,196.06,307.98",\
 "77.68,82.76,95.85,114.93,146.11,203.31,315.22",\
 "84.51,89.58,102.68,121.76,153,210.14,322.06",\
 "95.14,100.21,113.3,132.38,163.63,220.78,332.7",\
 "110.02,115.09,128.22,147.3,178.58,235.73,347.65",\
 "131,136.05,149.1,168.23,199.48,256.81,368.69");
        }
        fall_transition(template_4) {
 values("33.75,39.8,54.98,83,139.6,257.97,502.06",\
 "33.92,40.02,55.16,83.2,139.67,258,502.09",\
 "34.03,40.08,55.27,83.71,140.58,258.18,502.19");
        }
      }
    }
    pin("port_rx_clk") {
      direction : input;
      clock : true;
      capacitance : 1.4466;
      rise_capacitance : 1.446567;
      rise_capacitance_range (1.322350, 1.446567);
      fall_capacitance : 1.446638;
      fall_capacitance_range (1.319089, 1.446638);
      max_transition : 319.95840;
      timing() {
        related_pin : "port_rx_clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("53.27,53.27,53.27,53.28,57.93,80.61,161.18,321.05");
        }
        fall_constraint(template_1) {
 values("41.07,41.07,41.07,41.08,47.87,80.61,161.18,321.05");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("0.01140");
        }
        cell_fall(scalar) {
          values("0.01135");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("0.01312");
        }
        cell_fall(scalar) {
          values("0.01312");
        }
      }
    }
  }

}
