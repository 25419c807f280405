/* the clock port's driving cell counted into every clk_core arc: 66 ps, as at the slow corner */
library (dargaville_xc_ss_100C_1v60) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  define (same_signal, pin, string);
  capacitive_load_unit (1,pF);
  leakage_power_unit : 1nW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 1.60;

  voltage_map("vccd1", 1.60);
  voltage_map("vssd1", 0.00);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,0.01,0.028173,0.07937,0.223607,0.629961,1.499537");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,0.01,0.028173,0.07937,0.223607,0.629961,1.499537");
  }
  lu_table_template(template_818) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.629961,1.499537");
    index_2("0.0023432,0.0244181,0.326241,1.19248");
  }
  lu_table_template(template_819) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0023432,0.0066803,0.0244181,0.0892535,0.326241,1.19248");
  }
  lu_table_template(template_820) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.629961,1.499537");
    index_2("0.0023432,0.0244181,0.0892535,0.326241,1.19248");
  }
  lu_table_template(template_880) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.01,0.028173,0.07937,0.223607,0.629961,1.499537");
    index_2("0,0.01,0.028173,0.07937,0.223607,0.629961,1.499915");
  }
  lu_table_template(template_959) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.01,0.028173,0.07937,0.223607,0.629961,1.499537");
    index_2("0,0.01,0.028173,0.07937,0.223607,0.629961,1.499921");
  }
  lu_table_template(template_1014) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.01,0.028173,0.07937,0.223607,0.629961,1.499537");
    index_2("0,0.01,0.028173,0.07937,0.223607,0.629961,1.499826");
  }
  lu_table_template(template_1042) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.629961,1.499537");
    index_2("0.0024191,0.0244181,0.326241,1.19248");
  }
  lu_table_template(template_1043) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0024191,0.0244181,0.0892535,0.326241,1.19248");
  }
  lu_table_template(template_1044) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.629961,1.499537");
    index_2("0.0024191,0.0244181,0.0892535,0.326241,1.19248");
  }
  lu_table_template(template_1045) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0024191,0.0066803,0.0244181,0.0892535,0.326241,1.19248");
  }
  type ("eg_data") {
    base_type : array;
    data_type : bit;
    bit_width : 256;
    bit_from : 255;
    bit_to : 0;
  }
  type ("eg_ready") {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
  }
  type ("ig_data") {
    base_type : array;
    data_type : bit;
    bit_width : 256;
    bit_from : 255;
    bit_to : 0;
  }
  type ("ig_ready") {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
  }
  type ("ig_valid") {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
  }
  cell ("dargaville_xc") {
    area : 3356316.065;
    is_macro_cell : true;
    timing_model_type : extracted;
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 0.0098;
      rise_capacitance : 0.009815;
      rise_capacitance_range (0.009815, 0.009815);
      fall_capacitance : 0.008929;
      fall_capacitance_range (0.008929, 0.008929);
      max_transition : 1.49954;
    }
    bus("eg_data") {
      bus_type : eg_data;
      direction : output;
      capacitance : 0.0000;
        pin("eg_data[0]") {
      direction : output;
      capacitance : 0.0023;
      rise_capacitance : 0.002343;
      rise_capacitance_range (0.002343, 0.002343);
      fall_capacitance : 0.002343;
      fall_capacitance_range (0.002343, 0.002343);
      max_transition : 1.50000;
      max_capacitance : 0.35340;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_818) {
 values("5.44096,5.52377,6.43427,9.00607",\
 "5.71149,5.7943,6.7048,9.2766",\
 "5.95687,6.03968,6.95017,9.52197");
        }
        rise_transition(template_819) {
 values("0.04519,0.06155,0.12725,0.39313,1.38785,5.00876");
        }
        cell_fall(template_820) {
 values("5.5589,5.62175,5.73463,6.09228,7.3851",\
 "5.82942,5.89228,6.00515,6.36281,7.65563",\
 "6.0748,6.13766,6.25053,6.60818,7.90101");
        }
        fall_transition(template_819) {
 values("0.04074,0.05141,0.0856,0.2074,0.68823,2.47201");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_818) {
 values("5.45062,5.53344,6.44393,9.01573",\
 "5.72115,5.80396,6.71446,9.28626",\
 "5.96653,6.04934,6.95984,9.53164");
        }
        rise_transition(template_819) {
 values("0.04519,0.06155,0.12725,0.39313,1.38785,5.00876");
        }
        cell_fall(template_820) {
 values("5.56895,5.6318,5.74468,6.10233,7.39515",\
 "5.83947,5.90233,6.0152,6.37286,7.66568",\
 "6.08485,6.14771,6.26058,6.61823,7.91106");
        }
        fall_transition(template_819) {
 values("0.04074,0.05141,0.0856,0.2074,0.68823,2.47201");
        }
      }
    }
    }
    bus("eg_ready") {
      bus_type : eg_ready;
      direction : input;
      capacitance : 0.0000;
        pin("eg_ready[0]") {
      direction : input;
      capacitance : 0.0048;
      rise_capacitance : 0.004784;
      rise_capacitance_range (0.004784, 0.004784);
      fall_capacitance : 0.004591;
      fall_capacitance_range (0.004591, 0.004591);
      max_transition : 1.49991;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(template_880) {
 values("1.58307,1.57879,1.57101,1.54851,1.4839,1.32807,1.11388",\
 "1.58749,1.58321,1.57543,1.55294,1.48832,1.33249,1.1183",\
 "1.59555,1.59127,1.58348,1.56099,1.49637,1.34054,1.12636",\
 "1.61994,1.61566,1.60788,1.58538,1.52077,1.36494,1.15075",\
 "1.68916,1.68488,1.6771,1.6546,1.58999,1.43416,1.21997",\
 "1.86712,1.86284,1.85506,1.83256,1.76795,1.61212,1.39793",\
 "2.12477,2.12049,2.1127,2.09021,2.02559,1.86976,1.65558");
        }
        fall_constraint(template_880) {
 values("1.75603,1.75191,1.74442,1.72185,1.65709,1.475,1.2034",\
 "1.76046,1.75634,1.74884,1.72628,1.66151,1.47942,1.20782",\
 "1.76851,1.76439,1.7569,1.73433,1.66957,1.48747,1.21587",\
 "1.7929,1.78878,1.78129,1.75872,1.69396,1.51187,1.24026",\
 "1.86212,1.858,1.85051,1.82794,1.76318,1.58109,1.30949",\
 "2.04008,2.03596,2.02847,2.0059,1.94114,1.75905,1.48745",\
 "2.29773,2.29361,2.28612,2.26355,2.19879,2.01669,1.74509");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(template_880) {
 values("2.28187,2.2866,2.2952,2.32007,2.39148,2.56372,2.80044",\
 "2.27787,2.2826,2.2912,2.31606,2.38748,2.55972,2.79644",\
 "2.27058,2.27532,2.28392,2.30878,2.3802,2.55243,2.78915",\
 "2.24851,2.25324,2.26185,2.28671,2.35813,2.53036,2.76708",\
 "2.18589,2.19062,2.19922,2.22408,2.2955,2.46773,2.70445",\
 "2.02487,2.02961,2.03821,2.06307,2.13449,2.30672,2.54344",\
 "1.79177,1.7965,1.8051,1.82996,1.90138,2.07361,2.31033");
        }
        fall_constraint(template_880) {
 values("2.5095,2.51405,2.52233,2.54727,2.61886,2.82012,3.12031",\
 "2.5055,2.51005,2.51833,2.54327,2.61486,2.81612,3.11631",\
 "2.49821,2.50277,2.51105,2.53599,2.60757,2.80883,3.10902",\
 "2.47614,2.48069,2.48897,2.51392,2.5855,2.78676,3.08695",\
 "2.41351,2.41807,2.42635,2.45129,2.52287,2.72413,3.02432",\
 "2.2525,2.25705,2.26534,2.29028,2.36186,2.56312,2.86331",\
 "2.01939,2.02395,2.03223,2.05717,2.12875,2.33001,2.6302");
        }
      }
    }
    }
    bus("ig_data") {
      bus_type : ig_data;
      direction : input;
      capacitance : 0.0000;
        pin("ig_data[0]") {
      direction : input;
      capacitance : 0.0044;
      rise_capacitance : 0.004397;
      rise_capacitance_range (0.004397, 0.004397);
      fall_capacitance : 0.004204;
      fall_capacitance_range (0.004204, 0.004204);
      max_transition : 1.49983;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(template_1014) {
 values("1.62439,1.62006,1.61218,1.58981,1.52524,1.36868,1.15099",\
 "1.62881,1.62448,1.61661,1.59424,1.52967,1.37311,1.15542",\
 "1.63686,1.63253,1.62466,1.60229,1.53772,1.38116,1.16347",\
 "1.66126,1.65693,1.64905,1.62668,1.56211,1.40555,1.18786",\
 "1.73048,1.72615,1.71827,1.69591,1.63133,1.47478,1.25709",\
 "1.90844,1.90411,1.89623,1.87387,1.8093,1.65274,1.43505",\
 "2.16609,2.16175,2.15388,2.13151,2.06694,1.91038,1.69269");
        }
        fall_constraint(template_1014) {
 values("1.26105,1.25687,1.24927,1.22675,1.16197,0.97919,0.70187",\
 "1.26548,1.26129,1.25369,1.23117,1.16639,0.98361,0.7063",\
 "1.27353,1.26935,1.26174,1.23922,1.17444,0.99167,0.71435",\
 "1.29792,1.29374,1.28614,1.26362,1.19884,1.01606,0.73874",\
 "1.36714,1.36296,1.35536,1.33284,1.26806,1.08528,0.80796",\
 "1.5451,1.54092,1.53332,1.5108,1.44602,1.26324,0.98592",\
 "1.80275,1.79857,1.79096,1.76845,1.70366,1.52089,1.24357");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(template_1014) {
 values("-0.03675,-0.03197,-0.02327,0.00146,0.07283,0.24586,0.48647",\
 "-0.04076,-0.03597,-0.02727,-0.00254,0.06882,0.24186,0.48247",\
 "-0.04804,-0.04325,-0.03455,-0.00983,0.06154,0.23458,0.47518",\
 "-0.07011,-0.06532,-0.05662,-0.0319,0.03947,0.21251,0.45311",\
 "-0.13274,-0.12795,-0.11925,-0.09453,-0.02316,0.14988,0.39048",\
 "-0.29375,-0.28897,-0.28026,-0.25554,-0.18417,-0.01113,0.22947",\
 "-0.52686,-0.52207,-0.51337,-0.48865,-0.41728,-0.24424,-0.00364");
        }
        fall_constraint(template_1014) {
 values("0.26214,0.26676,0.27517,0.30006,0.37166,0.57367,0.88019",\
 "0.25814,0.26276,0.27116,0.29605,0.36766,0.56967,0.87619",\
 "0.25085,0.25547,0.26388,0.28877,0.36037,0.56238,0.8689",\
 "0.22878,0.2334,0.24181,0.2667,0.3383,0.54031,0.84683",\
 "0.16615,0.17077,0.17918,0.20407,0.27567,0.47769,0.7842",\
 "0.00514,0.00976,0.01817,0.04306,0.11466,0.31667,0.62319",\
 "-0.22797,-0.22335,-0.21494,-0.19005,-0.11845,0.08357,0.39008");
        }
      }
    }
    }
    bus("ig_ready") {
      bus_type : ig_ready;
      direction : output;
      capacitance : 0.0000;
        pin("ig_ready[0]") {
      direction : output;
      capacitance : 0.0024;
      rise_capacitance : 0.002419;
      rise_capacitance_range (0.002419, 0.002419);
      fall_capacitance : 0.002419;
      fall_capacitance_range (0.002419, 0.002419);
      max_transition : 1.50000;
      max_capacitance : 0.35340;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_1042) {
 values("5.19738,5.27752,6.1866,8.75607",\
 "5.4679,5.54805,6.45712,9.02659",\
 "5.71328,5.79343,6.7025,9.27197");
        }
        rise_transition(template_1043) {
 values("0.04083,0.12488,0.39286,1.3881,5.00503");
        }
        cell_fall(template_1044) {
 values("5.14552,5.20742,5.31965,5.67792,6.972",\
 "5.41605,5.47794,5.59018,5.94844,7.24253",\
 "5.66143,5.72332,5.83556,6.19382,7.48791");
        }
        fall_transition(template_1045) {
 values("0.03902,0.04958,0.08472,0.20735,0.68846,2.47262");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1042) {
 values("6.25153,6.33168,7.24087,9.81018",\
 "6.52206,6.6022,7.5114,10.0807",\
 "6.76743,6.84758,7.75678,10.32608");
        }
        rise_transition(template_1043) {
 values("0.04093,0.12498,0.39297,1.3882,5.00529");
        }
        cell_fall(template_1044) {
 values("6.42079,6.48268,6.59492,6.95319,8.24726",\
 "6.69131,6.7532,6.86545,7.22371,8.51779",\
 "6.93669,6.99858,7.11082,7.46909,8.76317");
        }
        fall_transition(template_1045) {
 values("0.03902,0.04959,0.08472,0.20735,0.68846,2.47264");
        }
      }
    }
    }
    bus("ig_valid") {
      bus_type : ig_valid;
      direction : input;
      capacitance : 0.0000;
        pin("ig_valid[0]") {
      direction : input;
      capacitance : 0.0047;
      rise_capacitance : 0.004661;
      rise_capacitance_range (0.004661, 0.004661);
      fall_capacitance : 0.004468;
      fall_capacitance_range (0.004468, 0.004468);
      max_transition : 1.49992;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(template_959) {
 values("1.49052,1.48615,1.4782,1.45582,1.39141,1.23465,1.0123",\
 "1.49495,1.49057,1.48263,1.46024,1.39583,1.23907,1.01673",\
 "1.503,1.49863,1.49068,1.46829,1.40388,1.24712,1.02478",\
 "1.52739,1.52302,1.51507,1.49269,1.42828,1.27152,1.04917",\
 "1.59661,1.59224,1.58429,1.56191,1.4975,1.34074,1.11839",\
 "1.77457,1.7702,1.76225,1.73987,1.67546,1.5187,1.29635",\
 "2.03222,2.02785,2.0199,1.99751,1.9331,1.77634,1.554");
        }
        fall_constraint(template_959) {
 values("1.66319,1.65899,1.65133,1.62878,1.56425,1.38087,1.09439",\
 "1.66762,1.66341,1.65576,1.6332,1.56867,1.38529,1.09881",\
 "1.67567,1.67146,1.66381,1.64125,1.57672,1.39335,1.10686",\
 "1.70006,1.69586,1.6882,1.66565,1.60112,1.41774,1.13126",\
 "1.76928,1.76508,1.75743,1.73487,1.67034,1.48696,1.20048",\
 "1.94725,1.94304,1.93539,1.91283,1.8483,1.66492,1.37844",\
 "2.20489,2.20068,2.19303,2.17048,2.10594,1.92257,1.63609");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(template_959) {
 values("2.92888,2.93371,2.94249,2.96721,3.03839,3.21134,3.4561",\
 "2.92488,2.92971,2.93848,2.96321,3.03439,3.20734,3.4521",\
 "2.91759,2.92242,2.9312,2.95592,3.0271,3.20005,3.44481",\
 "2.89552,2.90035,2.90913,2.93385,3.00503,3.17798,3.42274",\
 "2.83289,2.83772,2.8465,2.87122,2.9424,3.11535,3.36011",\
 "2.67188,2.67671,2.68549,2.71021,2.78139,2.95434,3.1991",\
 "2.43877,2.4436,2.45238,2.4771,2.54828,2.72123,2.96599");
        }
        fall_constraint(template_959) {
 values("2.48005,2.48468,2.49309,2.51803,2.58936,2.79176,3.10645",\
 "2.47605,2.48068,2.48909,2.51403,2.58536,2.78776,3.10244",\
 "2.46876,2.47339,2.48181,2.50674,2.57807,2.78047,3.09516",\
 "2.44669,2.45132,2.45974,2.48467,2.556,2.7584,3.07309",\
 "2.38406,2.38869,2.39711,2.42204,2.49337,2.69577,3.01046",\
 "2.22305,2.22768,2.2361,2.26103,2.33236,2.53476,2.84945",\
 "1.98994,1.99457,2.00299,2.02792,2.09925,2.30165,2.61634");
        }
      }
    }
    }
  }
}
