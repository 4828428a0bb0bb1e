# The last stage on the routed database, after the shift round, in two steps.
#
# Stray buffers: a routed repair round can leave a buffer far outside the box of the pins that it
# joins (run L13: load_slew20843, 1,360 um from its net's pins, put there by the routed setup
# round), where it can fall out of every spare group's reach, which the plan holds for every logic
# cell. A buffer more than SPARE_REACH um from every group's centre and more than STRAY_LIMIT um
# outside its pins' box goes to the middle of that box; it is legalized there and its nets are
# routed anew. Buffers in reach stay, so chains of repeaters round the macros are left alone.
#
# Hold at the fast corner in func. The repair rounds (flow/eco.tcl) take back every cell of a
# round that brings some pin past its library's limit; at the bank data inputs that left the aim
# of 60 ps unmet (run F16: +0.001 ns in the layout's own timing, -0.005 ns at sign-off, 73 ends
# under 70 ps, all SRAM inputs, each with at least 1.98 ns of setup slack at the slow corner).
# Here each end under the aim (HOLD_TOUCH_AIM) gets delay cells in front of its pin, placed
# beside it, until the aim stands with the new cells' own delay, and the new nets are routed
# alone. An end whose setup slack at this corner would fall under HOLD_TOUCH_SETUP_KEEP is left
# as it is and named.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/clocks.tcl

set from $::env(TOUCH_FROM)
set to $::env(TOUCH_TO)
set aim $::env(HOLD_TOUCH_AIM)
set setup_keep $::env(HOLD_TOUCH_SETUP_KEEP)
load_stage $from 1
set_routing_layers -signal $signal_layers -clock $signal_layers
set extraction [extraction_args $::env(CORNERS)]

# Only the new and moved cells move: the rest stays where the routed database has it
proc legalize_moved {} {
  set locked {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists ::moving([$inst getName])]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  array unset ::moving
}

# Stray buffers
proc pin_box {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [pin_location $other] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
      [tcl::mathfunc::max {*}$ys]]
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Spare group centres, the mean of each group's cell centres, as the spare check takes them
set group_points [dict create]
foreach inst [[block] getInsts] {
  if {[regexp {^spare_g(\d+)_} [$inst getName] -> group]} {
    dict lappend group_points $group [cell_centre $inst]
  }
}
set centres {}
dict for {group points} $group_points {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  lappend centres [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}
if {![llength $centres]} {
  error "touch: no spare group in the layout"
}
proc group_distance {x y} {
  set best 1e9
  foreach centre $::centres {
    lassign $centre cx cy
    set best [expr {min($best, abs($x - $cx) + abs($y - $cy))}]
  }
  return $best
}

remove_fillers
global_route -start_incremental
set spare_reach $::env(SPARE_REACH)
set stray_limit $::env(STRAY_LIMIT)
set strays 0
set stray_nets {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(buf|dlygate)} $master] || [$inst getPlacementStatus] ne "PLACED"} continue
  lassign [cell_centre $inst] x y
  set distance [group_distance $x $y]
  if {$distance <= $spare_reach} continue
  set box [pin_box $inst]
  if {![llength $box]} continue
  lassign $box x0 y0 x1 y1
  set outside [expr {max(0.0, $x0 - $x, $x - $x1) + max(0.0, $y0 - $y, $y - $y1)}]
  if {$outside <= $stray_limit} continue
  set mx [expr {($x0 + $x1) / 2.0}]
  set my [expr {($y0 + $y1) / 2.0}]
  $inst setLocation [dbu $mx] [dbu $my]
  set ::moving([$inst getName]) 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend stray_nets [[$iterm getNet] getName]
    }
  }
  puts [format "touch: stray %s (%s) %.1f um from the nearest spare group and %.1f um outside its pins' box, moved from (%.1f, %.1f) to (%.1f, %.1f)" \
      [$inst getName] $master $distance $outside $x $y $mx $my]
  incr strays
}
puts "touch: $strays stray buffers moved"
if {$strays} {
  legalize_moved
  foreach name [lsort -unique $stray_nets] {
    set net [[block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
if {$strays} {
  detailed_route -output_drc $reports/${to}_strays_drc.rpt -verbose 1
}

extract_parasitics {*}$extraction -for_timing
read_constraints_again
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Delay cells from the shortest; the hold rounds' own choice, sg13g2_dlygate4sd3_1, is the longest
set delay_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc hold_slack {pin} {
  set paths [find_timing_paths -path_delay min -to [get_pins $pin]]
  if {![llength $paths]} {
    error "touch: hold, no early path to $pin"
  }
  return [get_property [lindex $paths 0] slack]
}

proc setup_slack {pin} {
  set paths [find_timing_paths -path_delay max -to [get_pins $pin]]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $aim -sort_by_slack] {
  lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
puts "touch: hold, [llength $ends] ends under [format %.3f $aim] ns"

global_route -start_incremental
set added 0
set left {}
foreach end $ends {
  lassign $end pin slack
  if {[string first / $pin] < 0} {
    # An output port: the port budgets decide there, and the repair rounds pad it
    lappend left $pin
    continue
  }
  set iterm [[block] findITerm $pin]
  lassign [pin_location $iterm] x y
  set start_slack $slack
  for {set count 0} {$count < 4 && $slack < $aim} {incr count} {
    # Named as the repair rounds name their cells, so that every count of hold-fix cells takes them
    set inst [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $pin] \
        -location [list $x $y] -buffer_name hold -net_name hold_touch]
    set inst [[block] findInst [get_full_name $inst]]
    set ::moving([$inst getName]) 1
    incr added
    # The shortest cell that reaches the aim, else the longest
    foreach cell $delay_cells {
      $inst swapMaster [cell_master $cell]
      set slack [hold_slack $pin]
      if {$slack >= $aim} break
    }
    if {[setup_slack $pin] < $setup_keep} {
      # Too much for this end's setup: the cell goes back out
      unset ::moving([$inst getName])
      unbuffer $inst
      incr added -1
      set slack [hold_slack $pin]
      lappend left $pin
      break
    }
  }
  puts [format "touch: hold, %s %.4f to %.4f ns (setup %.3f)" $pin $start_slack $slack [setup_slack $pin]]
}
puts "touch: hold, $added cells added, [llength $left] ends left: $left"

legalize_moved
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
detailed_route -output_drc $reports/${to}_drc.rpt -verbose 1
check_antennas -report_file $reports/${to}_antennas.txt

extract_parasitics {*}$extraction -for_timing
puts "eco: touch"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set short 0
foreach end $ends {
  set pin [lindex $end 0]
  if {[string first / $pin] >= 0 && [hold_slack $pin] < $aim} {
    puts [format "touch: hold, routed, %s at %.4f ns" $pin [hold_slack $pin]]
    incr short
  }
}
puts "touch: hold, routed, $short of [llength $ends] ends under the aim"
report_design_area
save_stage $to
