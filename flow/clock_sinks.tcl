# Clock arrival at every sink of the routed block, for one mode at one corner, with extracted wires
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clocks.tcl

load_stage 6_final 1
extract_parasitics {*}[extraction_args $::env(CORNERS)] -for_timing
read_constraints_again
set mode [string map {mbd_ ""} [file rootname [file tail $::env(SDC_FILE)]]]
set corner $::env(CORNERS)

# Sinks in the database, counted apart from the domain search so that a sink that no domain
# claims shows up as a shortfall in the table
set expected 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach pin {A_CLK B_CLK} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        incr expected
      }
    }
  } elseif {[string match sg13g2_sdf* [$master getName]] && ![string match spare_g* [$inst getName]]} {
    # Spare flops (release 1.2) have their clock tied low and belong to no tree; the spare check
    # judges their ties
    incr expected
  }
}

# Late arrivals in ns with the 5% derate. A sink that no clock reaches is written as none.
set name 6_clock_sinks_${mode}_$corner
set out [open $reports/$name.txt w]
puts $out "# mode $mode corner $corner sinks $expected"
dict for {key pins} [clock_sinks] {
  lassign $key domain kind
  foreach pin $pins {
    set time [arrival $pin]
    puts $out [format "%-5s %-9s %8s %s" $domain $kind [expr {$time eq "" ? "none" : [format %.4f $time]}] $pin]
  }
}
close $out
report_domains "$mode at $corner"
