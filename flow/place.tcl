# Global placement in two steps: place and stitch the scan chains, then place again with the chains
# and the constraints on their lockup latches in, and report the placed timing
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

if {$::env(PLACE_STEP) eq "stitch"} {
  load_stage 2_2_pdn
  global_placement -timing_driven -density 0.50
  save_stage 3_1_gpl

  stitch_scan_chains
  global_connect
  save_stage 3_2_scan
} else {
  load_stage 3_2_scan
  global_placement -incremental -timing_driven -density 0.50

  # A buffer at every data port, so that no port meets logic, then buffers for slew, load and
  # fan-out, scan_en and test_mode included, then cells on their sites
  buffer_ports -inputs -outputs
  estimate_parasitics -placement
  repair_design -case_ports
  detailed_placement
  check_placement
  save_stage 3_3_place
  write_verilog $results/3_3_place.v

  # Slow-corner timing on placement wires: worst and total negative slack by capture clock, and by
  # the crossing bounds, then the worst paths of each
  estimate_parasitics -placement
  set lines {}
  foreach group {clk_core clk_s6 clk_s6_out clk_mac clk_eb clk_ring {path delay}} {
    set worst 0.0
    set total 0.0
    set ends 0
    foreach end [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0] {
      set worst [expr {min($worst, [$end slack])}]
      set total [expr {$total + [$end slack]}]
      incr ends
    }
    lappend lines [format "%-12s WNS %7.3f ns  TNS %8.3f ns  %d failing ends" $group \
        [expr {$worst * 1e9}] [expr {$total * 1e9}] $ends]
  }
  set summary [open $reports/3_3_place_slack.txt w]
  puts $summary [join $lines \n]
  close $summary
  puts [join $lines \n]
  report_checks -path_delay max -group_path_count 5 -format full_clock -fields {slew cap fanout} \
      -digits 3 > $reports/3_3_place_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock -digits 3 > $reports/3_3_place_hold.rpt
  report_wns -digits 3
  report_tns -digits 3
  report_design_area
}
