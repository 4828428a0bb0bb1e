# The final database, DEF, netlist and parasitics, and routed timing of one mode at one corner
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clocks.tcl

# Hold-fix cells by cause. A hold cell is followed through the cells that repair put in after it
# to the pins that it pads: an SRAM input, a scan input (SCD), a lockup latch's D pin or an output
# port. Where it pads logic instead, the worst early path through it decides, in the hold report's
# order: a path into one of those pins, from an input port or to an output port, from another
# clock, or anything else.
proc hold_cell_table {file} {
  set causes {sram scan lockup crossing port other}
  foreach table {counts areas by_repair by_resizing} {
    set $table [dict create]
    foreach cause $causes {
      dict set $table $cause 0
    }
  }
  set cell_area 0.0
  set spare_count 0
  set spare_area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    # Spare cells and their ties (release 1.2) are a class of their own: no hold fix, and not in
    # the standard-cell area that the shares are taken of
    if {[string match spare_g* [$inst getName]]} {
      incr spare_count
      set spare_area [expr {$spare_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    # Hold repair inserts cells named hold*, and also turns buffers it finds on a short path into
    # delay cells under their old names, so every delay cell off the clock network counts, whole
    set inserted [string match hold* [$inst getName]]
    set delay_cell [string match sg13g2_dlygate* [$master getName]]
    if {!$inserted && !$delay_cell} continue
    set net [[$inst findITerm X] getNet]
    if {$delay_cell && $net ne "NULL" && [$net getSigType] eq "CLOCK"} continue

    # Pins padded straight, through later hold cells
    set padded {}
    for {set depth 0} {$depth < 32 && $net ne "NULL" && ![llength $padded]} {incr depth} {
      set next "NULL"
      if {[$net getBTermCount] > 0} {
        lappend padded port
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[string match hold* [$load getName]] || [string match sg13g2_dlygate* [[$load getMaster] getName]]} {
          set next [[$load findITerm X] getNet]
        } elseif {[[$load getMaster] isBlock]} {
          lappend padded sram
        } elseif {$pin eq "D" && [string match scan_lockup_* [$load getName]]} {
          lappend padded lockup
        } elseif {$pin eq "SCD"} {
          lappend padded scan
        }
      }
      set net $next
    }

    # Logic in between: the worst early path through the cell
    if {![llength $padded]} {
      set paths [find_timing_paths -through [get_pins [$inst getName]/X] -path_delay min -sort_by_slack]
      if {[llength $paths]} {
        set path [lindex $paths 0]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set end_cell [[block] findInst [file dirname $end]]
        if {$end_cell ne "NULL" && [[$end_cell getMaster] isBlock]} {
          lappend padded sram
        } elseif {[string match scan_lockup_*/D $end]} {
          lappend padded lockup
        } elseif {[file tail $end] in {SCD SCE}} {
          lappend padded scan
        } elseif {[string first / $start] < 0 || [string first / $end] < 0} {
          lappend padded port
        } elseif {[get_name [get_property $path startpoint_clock]] ne [get_name [get_property $path endpoint_clock]]} {
          lappend padded crossing
        }
      }
    }
    set cause other
    foreach candidate {sram lockup scan port crossing} {
      if {$candidate in $padded} {
        set cause $candidate
        break
      }
    }
    dict incr counts $cause
    dict set areas $cause [expr {[dict get $areas $cause] + $area}]
    dict incr [expr {$inserted ? "by_repair" : "by_resizing"}] $cause
  }

  # Shares of the standard-cell area, with the cells that repair inserted and those it resized
  set out [open $file w]
  puts $out [format "%-10s %6s %10s %7s %9s %8s" cause cells um2 share inserted resized]
  set total [dict create count 0 area 0.0 inserted 0 resized 0]
  foreach cause $causes {
    set row [list [dict get $counts $cause] [dict get $areas $cause] [dict get $by_repair $cause] [dict get $by_resizing $cause]]
    lassign $row count area inserted resized
    puts $out [format "%-10s %6d %10.1f %6.2f%% %9d %8d" $cause $count $area [expr {100.0 * $area / $cell_area}] \
        $inserted $resized]
    foreach key {count area inserted resized} value $row {
      dict set total $key [expr {[dict get $total $key] + $value}]
    }
  }
  dict with total {
    puts $out [format "%-10s %6d %10.1f %6.2f%% %9d %8d" total $count $area [expr {100.0 * $area / $cell_area}] \
        $inserted $resized]
  }
  puts $out [format "standard-cell area %.1f um2, fillers and spare cells left out" $cell_area]
  puts $out [format "spare cells %d, %.1f um2, no hold fix" $spare_count $spare_area]
  close $out
  puts [read [open $file]]
}

if {$::env(FINAL_STEP) eq "write"} {
  load_stage $::env(FINAL_FROM) 1
  check_placement
  estimate_parasitics -placement
  hold_cell_table $reports/6_hold_cells.txt
  write_db $results/6_final.odb
  write_def $results/6_final.def
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $results/6_final.v
  extract_parasitics {*}[extraction_args typ] -for_timing
  write_spef $results/6_final.spef
  exit
}

# Timing: the mode's constraints, one corner, wires extracted for that corner
load_stage 6_final 1
extract_parasitics {*}[extraction_args $::env(CORNERS)] -for_timing
read_constraints_again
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
