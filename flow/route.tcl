# Global routing with its timing check, then fill and detailed routing
source $::env(FLOW_DIR)/setup.tcl

# Signals run on Metal2 to Metal5 and reach the cells' pins on Metal1. A Metal1 wire along an SRAM's
# edge broke the deck's wide-metal spacing (M1.e) against the macro's own Metal1, which its LEF does
# not show. Metal2 is kept the least full, since every cell pin and the SRAM pins are reached on it.
proc routing_layers {} {
  set_routing_layers -signal $::signal_layers -clock $::signal_layers
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}

if {$::env(ROUTE_STEP) eq "global"} {
  load_stage [expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : "4_5_shift"}] 1
  routing_layers
  global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
  estimate_parasitics -global_routing
  check_antennas -report_file $reports/5_1_antennas.txt
  report_wns -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_checks -path_delay max -group_path_count 5 -format full_clock -digits 3 > $reports/5_1_grt_setup.rpt
  save_stage 5_1_grt
} else {
  load_stage 5_1_grt 1
  routing_layers

  # Plain fillers only: the kit's decap cells break rule M1.b
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement

  # The guides are not kept in the database, so the global route is run again with the fillers in
  global_route
  detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $reports/5_2_antennas.txt
  save_stage 5_2_route
}
