# Behind the clock tree, one mode and corner set per session: the scan clock's branches, setup and
# hold at the slow corner, hold at the fast corner, then scan shift at both
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/clocks.tcl

set step $::env(REPAIR_STEP)
set stages {
  scan_clock {4_1_cts 4_2_scan_clock}
  func_slow {4_2_scan_clock 4_3_setup}
  func_fast {4_3_setup 4_4_hold}
  shift {4_4_hold 4_5_shift}
}
lassign [dict get $stages $step] from to
load_stage $from 1
estimate_parasitics -placement

switch $step {
  scan_clock {
    # clk_scan reaches the five muxes from one port, through repeaters. Each branch is padded to
    # the core registers' mean arrival, so that the chains' domains shift together and the ports'
    # budgets, which count from the mean of all registers, hold for each domain. In shift clk_s6
    # skips the divider, so its branch takes the most delay.
    # Long clock wires are routed on Metal4 and Metal5; the platform's clock estimate, taken from
    # the lower layers, put the core branch 0.5 ns later than it routed.
    set_wire_rc -clock -layer Metal4
    estimate_parasitics -placement
    report_domains "shift, as built"
    unset_dont_touch [get_cells [dict values $domain_muxes]]
    distribute_scan_clock
    foreach domain {s6 mac eb ring} {
      pad_domain $domain [dict get $domain_muxes $domain]/A1 core scan_
    }
    detailed_placement
    estimate_parasitics -placement
    report_domains "shift, branches padded"
    hold_clock_network
  }
  func_slow {
    # Sign-off extracts 12% more capacitance at the slow corner than the flow's rules give
    repair_design -cap_margin 15 -slew_margin 10
    repair_timing -setup -setup_margin 0.05 -skip_last_gasp
    repair_timing -hold -hold_margin 0.02
  }
  func_fast {
    repair_timing -hold -hold_margin 0.02
  }
  shift {
    repair_timing -hold -hold_margin 0.02
  }
}
detailed_placement
check_placement
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format full_clock -fields {slew cap fanout} -digits 3 \
    > $reports/$to.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock -fields {slew cap fanout} -digits 3 \
    >> $reports/$to.rpt
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area
save_stage $to
