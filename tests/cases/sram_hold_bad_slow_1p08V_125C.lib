/* One data pin whose hold table lacks a comma in a values line */
library (sram_hold_bad_slow_1p08V_125C) {
  delay_model : table_lookup ;
  time_unit : "1ns" ;

  lu_table_template (hold_2x2) {
    variable_1 : related_pin_transition ;
    variable_2 : constrained_pin_transition ;
    index_1 ("0.02, 0.30") ;
    index_2 ("0.02, 0.30") ;
  }

  cell (sram_hold_bad) {
    pin (A_CLK) {
      direction : input ;
      clock : true ;
    }
    pin (A_DIN) {
      direction : input ;
      timing () {
        related_pin : "A_CLK" ;
        timing_type : hold_rising ;
        rise_constraint (hold_2x2) {
          values ("0.50, 0.40", \
                  "0.62 0.48") ;
        }
      }
    }
  }
}
