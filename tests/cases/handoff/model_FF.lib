library (tilemem_FF) {
  comment                        : "Two outputs of the FF model that write_timing_model gave for run r5, cut down for tests/handoff/output_arcs_test.py";
  delay_model                    : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit                      : "1ps";

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
  }
  cell ("tilemem") {
    pin("gpu_clk") {
      direction : input;
      clock : true;
      capacitance : 1.0000;
    }
    pin("bl_rsp_data[372]") {
      direction : output;
      capacitance : 6.9502;
      timing() {
        related_pin : "gpu_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("326.82693,328.82135,332.38858,339.17657,352.50281,379.05307,432.12494");
        }
        rise_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("6.90937,10.51739,17.85533,32.88791,63.42645,124.95001,248.29750");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("329.05383,330.98520,334.32440,340.43198,352.31567,375.95612,423.20285");
        }
        fall_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("6.41146,9.48866,15.64350,28.17791,53.72997,105.43221,209.29100");
        }
      }
    }
    pin("bl_rsp_data[370]") {
      direction : output;
      capacitance : 0.5156;
      timing() {
        related_pin : "gpu_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("319.99695,321.98441,325.52902,332.32672,345.63565,372.16730,425.23248");
        }
        rise_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("7.13738,10.69790,17.99765,32.96506,63.47049,124.97372,248.28300");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("322.92044,324.83945,328.18262,334.27063,346.14444,369.77386,417.00684");
        }
        fall_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("6.43384,9.51162,15.66814,28.19523,53.73626,105.43374,209.29100");
        }
      }
    }
  }
}
