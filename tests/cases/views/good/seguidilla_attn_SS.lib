/* Hand-written input of tests/views: a timing model of a few of the block's ports at SS */
library (seguidilla_attn_SS) {
  comment                        : "Port budgets count from the mean clock arrival at the registers: clk 300.0 ps, pclk 50.0 ps";
  delay_model                    : table_lookup;
  simulation                     : false;
  capacitive_load_unit (1,fF);
  leakage_power_unit             : 1pW;
  current_unit                   : "1mA";
  pulling_resistance_unit        : "1kohm";
  time_unit                      : "1ps";
  voltage_unit                   : "1v";
  library_features(report_delay_calculation);

  nom_process                    : 1.0;
  nom_temperature                : 100.0;
  nom_voltage                    : 0.63;
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0.0);

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("2.88000,  5.76000,  11.52000");
  }
  type ("fill_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("seguidilla_attn") {
    pin("apb_paddr[0]") {
      direction : input;
      capacitance : 0.5000;
    }
    pin("apb_pready") {
      direction : output;
      capacitance : 1.0000;
      timing() {
        related_pin : "pclk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("170.00000,175.00000,184.00000");
        }
        cell_fall(template_1) {
          values("168.00000,173.00000,182.00000");
        }
      }
    }
    pin("apb_psel") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "pclk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("10.00000");
        }
        fall_constraint(scalar) {
          values("12.00000");
        }
      }
      timing() {
        related_pin : "pclk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("20.00000");
        }
        fall_constraint(scalar) {
          values("18.00000");
        }
      }
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.5000;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("250.00000");
        }
        cell_fall(scalar) {
          values("260.00000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("340.00000");
        }
        cell_fall(scalar) {
          values("350.00000");
        }
      }
    }
    bus("fill_data") {
      bus_type : fill_data;
      direction : input;
      capacitance : 0.0000;
    pin("fill_data[1]") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("150.00000");
        }
        fall_constraint(scalar) {
          values("155.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-70.00000");
        }
        fall_constraint(scalar) {
          values("-75.00000");
        }
      }
    }
    pin("fill_data[0]") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("152.00000");
        }
        fall_constraint(scalar) {
          values("151.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-72.00000");
        }
        fall_constraint(scalar) {
          values("-74.00000");
        }
      }
    }
    }
    pin("fill_valid") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("160.00000");
        }
        fall_constraint(scalar) {
          values("158.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-80.00000");
        }
        fall_constraint(scalar) {
          values("-82.00000");
        }
      }
    }
    pin("pclk") {
      direction : input;
      clock : true;
      capacitance : 4.0000;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("45.00000");
        }
        cell_fall(scalar) {
          values("47.00000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("60.00000");
        }
        cell_fall(scalar) {
          values("62.00000");
        }
      }
    }
    pin("req_valid") {
      direction : output;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("2.88000,  5.76000,  11.52000");
          values("420.00000,425.00000,434.00000");
        }
        cell_fall(template_1) {
          index_1("2.88000,  5.76000,  11.52000");
          values("410.00000,415.00000,424.00000");
        }
      }
    }
    pin("res_data[0]") {
      direction : output;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("390.00000,395.00000,404.00000");
        }
        cell_fall(template_1) {
          values("388.00000,393.00000,402.00000");
        }
      }
    }
    pin("rst_n") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-200.00000");
        }
        fall_constraint(scalar) {
          values("-190.00000");
        }
      }
    }
    pin("scan_en") {
      direction : input;
      capacitance : 1.0000;
    }
    pin("test_mode") {
      direction : input;
      capacitance : 1.0000;
    }
    pg_pin("VDD") {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin("VSS") {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
  }

}
