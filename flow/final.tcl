# The final database, DEF, netlist and parasitics, and routed timing of one mode at one corner
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clocks.tcl

# Hold-fix cells by cause. A hold cell is followed through the cells that repair put in after it
# to the pin that it pads: an SRAM input, a scan input (SCD, or a lockup latch), a register that
# a path from another clock reaches, or anything else.
proc hold_cell_table {file} {
  set counts [dict create]
  set areas [dict create]
  foreach cause {sram scan crossing other} {
    dict set counts $cause 0
    dict set areas $cause 0.0
  }
  set cell_area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    # Hold repair inserts cells named hold*, and also turns buffers it finds on a short path into
    # delay cells under their old names, so every delay cell off the clock network counts, whole
    set delay_cell [string match sg13g2_dlygate* [$master getName]]
    if {![string match hold* [$inst getName]] && !$delay_cell} continue
    set net [[$inst findITerm X] getNet]
    if {$delay_cell && $net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
    set cause other
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[string match hold* [$load getName]] || [string match sg13g2_dlygate* [[$load getMaster] getName]]} {
          set next [[$load findITerm X] getNet]
          continue
        }
        if {[[$load getMaster] isBlock]} {
          set cause sram
        } elseif {$pin eq "SCD" || [string match scan_lockup_* [$load getName]]} {
          set cause scan
        } elseif {$cause eq "other"} {
          set endpoint [get_pins "[$load getName]/$pin"]
          set path [find_timing_paths -to $endpoint -path_delay min]
          if {[llength $path] && [get_name [get_property $path startpoint_clock]] ne [get_name [get_property $path endpoint_clock]]} {
            set cause crossing
          }
        }
      }
      if {$cause ne "other" || $next eq "NULL"} break
      set net $next
    }
    dict incr counts $cause
    dict set areas $cause [expr {[dict get $areas $cause] + $area}]
  }
  set out [open $file w]
  puts $out [format "%-10s %6s %10s %7s" cause cells um2 share]
  set total_count 0
  set total_area 0.0
  foreach cause {sram scan crossing other} {
    puts $out [format "%-10s %6d %10.1f %6.2f%%" $cause [dict get $counts $cause] [dict get $areas $cause] \
        [expr {100.0 * [dict get $areas $cause] / $cell_area}]]
    incr total_count [dict get $counts $cause]
    set total_area [expr {$total_area + [dict get $areas $cause]}]
  }
  puts $out [format "%-10s %6d %10.1f %6.2f%%" total $total_count $total_area [expr {100.0 * $total_area / $cell_area}]]
  puts $out [format "standard-cell area %.1f um2, fillers left out" $cell_area]
  close $out
  puts [read [open $file]]
}

if {$::env(FINAL_STEP) eq "write"} {
  load_stage 5_5_eco_shift 1
  check_placement
  estimate_parasitics -placement
  hold_cell_table $reports/6_hold_cells.txt
  write_db $results/6_final.odb
  write_def $results/6_final.def
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $results/6_final.v
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  write_spef $results/6_final.spef
  exit
}

# Timing: the mode's constraints, one corner, extracted wires
load_stage 6_final 1
read_spef $results/6_final.spef
set name 6_timing_[file rootname [file tail $::env(SDC_FILE)]]_$::env(CORNERS)
report_domains "[file tail $::env(SDC_FILE)] at $::env(CORNERS)"
with_output_to_variable setup {
  report_checks -path_delay max -group_path_count 5 -format full_clock -fields {slew cap fanout} -digits 3
}
with_output_to_variable hold {
  report_checks -path_delay min -group_path_count 5 -format full_clock -fields {slew cap fanout} -digits 3
}
with_output_to_variable limits {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}
set out [open $reports/$name.rpt w]
puts $out $setup
puts $out $hold
puts $out $limits
close $out
set summary [open $reports/$name.txt w]
foreach side {max min} {
  set worst 0.0
  set total 0.0
  set ends 0
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set worst [expr {min($worst, [$end slack])}]
    set total [expr {$total + [$end slack]}]
    incr ends
  }
  puts $summary [format "%s %s %s WNS %.3f ns TNS %.3f ns, %d failing ends" $name \
      [expr {$side eq "max" ? "setup" : "hold"}] $::env(CORNERS) [expr {$worst * 1e9}] [expr {$total * 1e9}] $ends]
}
# The SRAMs' outputs carry a capacitance limit of 0 in their views, which no wire meets; they are
# left out of the count
set violations 0
foreach line [split $limits \n] {
  if {[string match *VIOLATED* $line] && ![regexp {u_macro/[AB]_DOUT} $line]} {
    incr violations
  }
}
puts $summary [format "%s limits %s %d slew, capacitance or fanout violations" $name $::env(CORNERS) $violations]
close $summary
puts [read [open $reports/$name.txt]]
