/* Hand-written input of tests/views: a timing model of a few of the block's ports at FF */
library (seguidilla_attn_FF) {
  comment                        : "Port budgets count from the mean clock arrival at the registers: clk 215.0 ps, pclk 38.0 ps";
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
  nom_temperature                : 0.0;
  nom_voltage                    : 0.77;
  voltage_map (VDD, 0.77);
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
          values("120.00000,123.00000,129.00000");
        }
        cell_fall(template_1) {
          values("119.00000,122.00000,128.00000");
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
          values("160.00000");
        }
        cell_fall(scalar) {
          values("170.00000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("250.00000");
        }
        cell_fall(scalar) {
          values("265.00000");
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
          values("130.00000");
        }
        fall_constraint(scalar) {
          values("130.00000");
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
          values("130.00000");
        }
        fall_constraint(scalar) {
          values("130.00000");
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
          values("130.00000");
        }
        fall_constraint(scalar) {
          values("130.00000");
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
          values("33.00000");
        }
        cell_fall(scalar) {
          values("34.00000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("42.00000");
        }
        cell_fall(scalar) {
          values("44.00000");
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
          values("290.00000,293.00000,299.00000");
        }
        cell_fall(template_1) {
          index_1("2.88000,  5.76000,  11.52000");
          values("285.00000,288.00000,294.00000");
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
          values("262.00000,265.00000,271.00000");
        }
        cell_fall(template_1) {
          values("260.00000,263.00000,269.00000");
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
