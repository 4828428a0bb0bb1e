# ECO rounds on the routed database with wires extracted as sign-off extracts them, one mode and
# corner per session: the scan clock's branches in shift at the slow corner, setup and hold at the
# slow corner, hold at the fast corner, then scan shift hold at the fast corner
source $::env(FLOW_DIR)/setup.tcl

source $::env(FLOW_DIR)/clocks.tcl

set step $::env(ECO_STEP)
set stages {
  scan_branches {5_2_route 5_2_branches}
  func_slow {5_2_branches 5_3_eco_setup}
  func_fast {5_3_eco_setup 5_4_eco_hold}
  shift {5_4_eco_hold 5_5_eco_shift}
  downsize {5_3_eco_setup 5_3_downsized}
  slew {5_5_eco_shift 5_6_slew}
}
lassign [dict get $stages $step] from to
# A level with a stage of its own between two rounds names it here
if {[info exists ::env(ECO_FROM)]} {
  set from $::env(ECO_FROM)
}
load_stage $from 1
set_routing_layers -signal $signal_layers -clock $signal_layers

set extraction [extraction_args $::env(CORNERS)]
extract_parasitics {*}$extraction -for_timing
read_constraints_again
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Fillers leave no room for the new cells; they go back in once the round is routed
remove_fillers
# The delay cells that hold repair puts in front of the SRAMs have slow edges, and each session
# sees one corner only, so slew and load keep a margin
# A level whose fast rounds leave nets over the limit at the slow corner sets a wider capacitance
# margin (ECO_CAP_MARGIN): the fast corner reads 0.88 of the nominal capacitance, the slow one 1.12
set margins [list -cap_margin [expr {[info exists ::env(ECO_CAP_MARGIN)] ? $::env(ECO_CAP_MARGIN) : 15}] -slew_margin 15]
# At the fast corner hold is repaired to 60 ps, so that 50 ps stand at sign-off, whose extraction
# still reads a few picoseconds faster
if {$step eq "scan_branches"} {
  # The scan clock's branches were padded to the core registers' mean arrival on estimated wires,
  # which put the large core tree about 0.35 ns later than it routed, so the padded branches end
  # up later than core and past the insertion delay limit. On extracted wires at the slow corner,
  # each branch gives back its last pads while that brings its mean nearer the core registers'.
  report_domains "shift, routed"
  unset_dont_touch [get_cells [dict values $domain_muxes]]
  global_route -start_incremental
  set touched {}
  foreach domain {s6 mac eb ring} {
    set gap [expr {[register_mean $domain] - [register_mean core]}]
    set pads {}
    foreach inst [[block] getInsts] {
      if {[string match scan_${domain}_clock_delay_* [$inst getName]]} {
        lappend pads [$inst getName]
      }
    }
    set removed 0
    foreach name [lsort -dictionary -decreasing $pads] {
      set delay [expr {[arrival $name/X] - [arrival $name/A]}]
      if {abs($gap - $delay) >= abs($gap)} break
      set input [[[[block] findInst $name] findITerm A] getNet]
      unset_dont_touch [get_cells $name]
      unbuffer [[block] findInst $name]
      lappend touched [$input getName]
      set gap [expr {$gap - $delay}]
      incr removed
    }
    puts [format "clocks: %s branch %.3f ns from core after %d of %d pads taken out" $domain $gap \
        $removed [llength $pads]]
  }
  foreach name [lsort -unique $touched] {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set_dont_touch [get_cells [dict values $domain_muxes]]
} elseif {$step eq "downsize"} {
  # Cells on paths with slack to spare are sized down, keeping 0.15 ns of setup slack for the hold
  # rounds and the wires that follow. Sizing alone, so that no hold buffer is taken out, and in place.
  set before [sta::worst_slack -max]
  with_output_to_variable power_before {report_power -digits 4}
  global_route -start_incremental
  repair_timing -recover_power 100 -setup_margin 0.15 -skip_buffer_removal -skip_cell_moves -skip_gate_cloning
  # A smaller driver can leave its net over the capacitance limit at this corner
  repair_design {*}$margins
  global_route -end_incremental
  with_output_to_variable power_after {report_power -digits 4}
  puts "eco: downsize, setup slack [format %.3f $before] ns before"
  puts "power at the slow corner before:\n$power_before"
  puts "power at the slow corner after:\n$power_after"
} elseif {$step eq "slew"} {
  # The hold rounds work at the fast corner, where a delay cell's slow edge is far inside the
  # limit, so a net that they leave over the slow corner's slew or capacitance limit (build L17: two
  # SRAM data inputs behind delay cells, 0.660 and 0.644 ns against 0.595 ns) is repaired here, at
  # that corner, with no margin, and no other net is touched. A level's last hold stage follows.
  global_route -start_incremental
  repair_design -slew_margin 0 -cap_margin 0
  global_route -end_incremental
} elseif {$step eq "func_slow"} {
  repair_routed_timing -rounds 3 -setup_margin 0.0 -hold_margin 0.02 -extract_args $extraction \
      -design_args $margins
} else {
  repair_routed_timing -rounds 3 -hold_margin 0.06 -extract_args $extraction -design_args $margins
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
detailed_route -output_drc $reports/${to}_drc.rpt -verbose 1
check_antennas -report_file $reports/${to}_antennas.txt

extract_parasitics {*}$extraction -for_timing
if {$step eq "scan_branches"} {
  report_domains "shift, routed, branches trimmed"
}
puts "eco: $step"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area
save_stage $to
