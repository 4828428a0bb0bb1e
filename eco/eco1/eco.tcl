# Release 1.1 ECO on the routed 1.0 database: gates in front of the changed endpoints, then one
# timing round for each mode and corner, every cell of 1.0 locked in place
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clocks.tcl

set step $::env(ECO_STEP)
set new_prefix eco1_

# The database of another build, read as load_stage reads one of this build
proc load_database {file} {
  read_db $file
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::signal_layers
}

# Every instance that the ECO did not add is locked, so that legalization moves only new cells
proc lock_old_cells {} {
  set ::held_status [dict create]
  foreach inst [[block] getInsts] {
    if {[string match $::new_prefix* [$inst getName]]} continue
    dict set ::held_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}

proc unlock_old_cells {} {
  dict for {name status} $::held_status {
    [[block] findInst $name] setPlacementStatus $status
  }
}

proc location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The driver of a net: a cell's output or an input port
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [location $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "eco: net [$net getName] has no driver"
}

proc find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name is not in the database"
  }
  return $net
}

# Of the nets that carry one function, the one whose driver is nearest to a point and that can take
# one more load within the cells' fanout limit of 8
set max_fanout 8

proc nearest_net {names point} {
  set best ""
  foreach name $names {
    set net [find_net $name]
    set loads [$net getBTermCount]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads >= $::max_fanout} continue
    set gap [distance [driver_location $net] $point]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "eco: every net of [lindex $names 0]'s function has $::max_fanout loads already"
  }
  return [list $best $best_gap]
}

proc endpoint_iterm {instance pin} {
  set inst [[block] findInst $instance]
  if {$inst eq "NULL"} {
    error "eco: instance $instance is not in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $instance has no pin $pin"
  }
  return $iterm
}

# A new cell goes in place of the run of fillers nearest to its spot that is wide enough for it, in
# the fillers' row and orientation, so that no other cell moves
proc fillers_by_row {} {
  set rows [dict create]
  foreach inst [[block] getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] [$inst getOrient]]
  }
  dict for {row fillers} $rows {
    dict set rows $row [lsort -integer -index 0 $fillers]
  }
  return $rows
}

# The place of a removed cell is free for a new one, as a filler's is
proc free_slot {inst} {
  set box [$inst getBBox]
  set row [$box yMin]
  set slots [expr {[dict exists $::fillers $row] ? [dict get $::fillers $row] : {}}]
  lappend slots [list [$box xMin] [$box xMax] "" [$inst getOrient]]
  dict set ::fillers $row [lsort -integer -index 0 $slots]
}

proc take_fillers {x y width} {
  set best ""
  dict for {row fillers} $::fillers {
    set count [llength $fillers]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $fillers $first] start end
      set last $first
      while {$end - $start < $width && $last + 1 < $count && [lindex $fillers $last+1 0] == $end} {
        incr last
        set end [lindex $fillers $last 1]
      }
      if {$end - $start < $width} continue
      set gap [expr {abs($start + $width / 2 - $x) + abs($row - $y)}]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $row $first $last $start]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no run of fillers is wide enough for a new cell"
  }
  lassign $best gap row first last start
  set fillers [dict get $::fillers $row]
  set orient ""
  set removed {}
  foreach filler [lrange $fillers $first $last] {
    lassign $filler - - name orient
    if {$name eq ""} continue
    lappend removed $name
    odb::dbInst_destroy [[block] findInst $name]
  }
  dict set ::fillers $row [lreplace $fillers $first $last]
  return [list $start $row $orient $removed]
}

# The changed endpoints' gates, from the cone list of the netlist comparison. A line reads
#   gated pin INSTANCE PIN FORM OLD_NET X_NET...
# and the endpoint becomes OLD_NET AND NOT X (FORM and_not) or OLD_NET OR X (FORM or), where each
# X_NET carries the same function: the copy whose driver is nearest to the endpoint is taken.
proc read_gated {file} {
  set ::cone_lines {}
  set groups [dict create]
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[string match #* $line] || ![llength $line]} continue
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] in {endpoint gate net}} {
      lappend ::cone_lines $fields
      continue
    }
    if {[lindex $fields 0] ne "gated" || [lindex $fields 1] ne "pin"} {
      error "eco: cannot build this line of $file: $line"
    }
    lassign $fields - - instance pin form old_net
    set x_nets [lrange $fields 6 end]
    # One gate for each endpoint instance, old net and form: the two enables that one net drives
    # on one SRAM share it
    set key [list $instance $form $old_net]
    dict lappend groups $key [list $pin $x_nets]
  }
  close $in
  return $groups
}

proc build_gates {groups} {
  set ::added {}
  set ::touched_nets {}
  set ::removed_fillers {}
  set index 0
  dict for {key endpoints} $groups {
    lassign $key instance form old_net
    set iterms {}
    foreach endpoint $endpoints {
      lappend iterms [endpoint_iterm $instance [lindex $endpoint 0]]
    }
    set spot [location [lindex $iterms 0]]
    set x_nets [lindex $endpoints 0 1]

    # The nearest copy of X
    lassign [nearest_net $x_nets $spot] best best_gap

    set master [expr {$form eq "and_not" ? "sg13g2_nor2b_1" : "sg13g2_or2_1"}]
    set pins [expr {$form eq "and_not" ? {B_N A} : {A B}}]
    set name $::new_prefix[string map {. _ [ _ ] _ $ _} $instance]_[lindex $endpoints 0 0]
    set gate [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create [block] ${name}_out]
    [$gate findITerm [lindex $pins 0]] connect [find_net $old_net]
    [$gate findITerm [lindex $pins 1]] connect $best
    [$gate findITerm [expr {$form eq "and_not" ? "Y" : "X"}]] connect $output
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }

    lassign $spot x y
    lassign [take_fillers $x $y [[$gate getMaster] getWidth]] left row orient removed
    lappend ::removed_fillers {*}$removed
    $gate setOrient $orient
    $gate setLocation $left $row
    $gate setPlacementStatus PLACED
    lappend ::added $name
    lappend ::touched_nets $old_net [$best getName] [$output getName]
    puts [format "eco: %s %s in front of %s %s, %.1f um from it, X from %s %.1f um away" $name $master \
        $instance [join [lmap endpoint $endpoints {lindex $endpoint 0}] /] \
        [microns [distance [location [lindex $iterms 0]] [list $left $row]]] [$best getName] [microns $best_gap]]
    incr index
  }
  puts "eco: $index gates added, [llength $::removed_fillers] fillers taken out around them"
}

# Endpoints whose change no single gate can make take their new cone, copied gate by gate from the
# synthesized netlist. Lines read
#   endpoint pin INSTANCE PIN NET
#   gate NAME MASTER PIN NET ...
#   net NEW_NET OLD_NET...
# where a net named eco1_net* is new and any other is the new netlist's name for a net that the
# old layout carries as one of the OLD_NETs (proved equal), of which the nearest is taken. The old
# cone is then swept: every cell behind the endpoint that drives nothing any more is removed.
proc sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach pattern {sg13g2_*df* sg13g2_dllrq* sg13g2_*lgcp*} {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

proc old_cone {net} {
  set cone {}
  set stack [list $net]
  set seen {}
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[sequential $inst]} continue
      lappend cone [$inst getName]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend stack [$input getNet]
        }
      }
    }
  }
  return [lsort -unique $cone]
}

proc build_cones {} {
  set mapped [dict create]
  set endpoints {}
  foreach fields $::cone_lines {
    switch [lindex $fields 0] {
      net {
        dict set mapped [lindex $fields 1] [lrange $fields 2 end]
      }
      endpoint {
        lassign $fields - - instance pin net
        lappend endpoints [list [endpoint_iterm $instance $pin] $net]
      }
    }
  }
  if {![llength $endpoints]} {
    return
  }
  set spot [location [lindex $endpoints 0 0]]

  # Old cones, before the endpoints leave them
  set candidates {}
  foreach endpoint $endpoints {
    lappend candidates {*}[old_cone [[lindex $endpoint 0] getNet]]
  }

  # The endpoints leave their old cones, and every cell there that drives nothing any more goes
  set nets [dict create]
  foreach endpoint $endpoints {
    lassign $endpoint iterm net_name
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [odb::dbNet_create [block] $net_name]
    }
    $iterm disconnect
    $iterm connect [dict get $nets $net_name]
  }
  set kept [dict create]
  dict for {net_name old_names} $mapped {
    foreach old_name $old_names {
      dict set kept $old_name 1
    }
  }
  set ::removed_cells {}
  set changed 1
  while {$changed} {
    set changed 0
    foreach name [lsort -unique $candidates] {
      set inst [[block] findInst $name]
      if {$inst eq "NULL"} continue
      set used 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        # A net that the new cones take over stays, with what drives it
        if {[$net getBTermCount] > 0 || [dict exists $kept [$net getName]]} {
          set used 1
        }
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            set used 1
          }
        }
      }
      if {$used} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend ::touched_nets [[$iterm getNet] getName]
        }
      }
      lappend ::removed_cells $name
      free_slot $inst
      odb::dbInst_destroy $inst
      set changed 1
    }
  }

  # New gates, each placed when its inputs are: at the middle of its inputs' drivers, so that the
  # long wire is the one to the endpoint and the old nets keep their loads near them
  set gates {}
  foreach fields $::cone_lines {
    if {[lindex $fields 0] eq "gate"} {
      lappend gates $fields
    }
  }
  set drivers [dict create]
  while {[llength $gates]} {
    set waiting {}
    foreach fields $gates {
      lassign $fields - name master
      set master_object [[ord::get_db] findMaster $master]
      set output_pins [lmap mterm [$master_object getMTerms] {
        expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}
      }]
      set points {}
      set ready 1
      foreach {pin net_name} [lrange $fields 3 end] {
        if {$pin in $output_pins} continue
        if {[string match eco1_net* $net_name]} {
          if {![dict exists $drivers $net_name]} {
            set ready 0
            break
          }
          lappend points [dict get $drivers $net_name]
        } else {
          lappend points [driver_location [lindex [nearest_net [dict get $mapped $net_name] $spot] 0]]
        }
      }
      if {!$ready} {
        lappend waiting $fields
        continue
      }
      set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
      set gate [odb::dbInst_create [block] $master_object $name]
      foreach {pin net_name} [lrange $fields 3 end] {
        if {[string match eco1_net* $net_name]} {
          if {![dict exists $nets $net_name]} {
            dict set nets $net_name [odb::dbNet_create [block] $net_name]
          }
          set net [dict get $nets $net_name]
        } else {
          set net [lindex [nearest_net [dict get $mapped $net_name] [list $x $y]] 0]
        }
        [$gate findITerm $pin] connect $net
        lappend ::touched_nets [$net getName]
      }
      lassign [take_fillers $x $y [$master_object getWidth]] left row orient removed
      lappend ::removed_fillers {*}$removed
      $gate setOrient $orient
      $gate setLocation $left $row
      $gate setPlacementStatus PLACED
      lappend ::added $name
      foreach {pin net_name} [lrange $fields 3 end] {
        if {$pin in $output_pins} {
          dict set drivers $net_name [list $left $row]
        }
      }
    }
    if {[llength $waiting] == [llength $gates]} {
      error "eco: the new cones have a loop or an input that no line drives"
    }
    set gates $waiting
  }
  puts "eco: [dict size $nets] nets and [llength [lsearch -all $::cone_lines gate*]] gates of new cones for [llength $endpoints] endpoints"

  # Nets of the old cones that connect nothing any more
  foreach name [lsort -unique $::touched_nets] {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [$net getBTermCount] == 0} {
      odb::dbNet_destroy $net
    }
  }
  puts "eco: [llength $::removed_cells] cells of the old cones removed: [lsort $::removed_cells]"
}

# Wires of the nets whose pins changed are taken off, and the router lays them again
proc reroute {nets} {
  global_route -start_incremental
  set count 0
  foreach name [lsort -unique $nets] {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::reports/eco1_${::step}_drc.rpt -verbose 1
  puts "eco: $count nets routed again"
}

proc fill_and_check {} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  check_antennas -report_file $::reports/eco1_${::step}_antennas.txt
}

proc report_limits {} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}

# Setup and hold of the pins that the ECO gates: the SRAM enables and the ring register inputs
proc report_gated_pins {file} {
  set out [open $file w]
  puts $out [format "%-48s %9s %9s" pin setup hold]
  set in [open $::env(CONES_FILE)]
  while {[gets $in line] >= 0} {
    if {![string match "gated pin *" $line]} continue
    lassign $line - - instance pin
    set name $instance/$pin
    set slacks {}
    foreach side {max min} {
      set paths [find_timing_paths -to [get_pins $name] -path_delay $side]
      lappend slacks [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "untimed"}]
    }
    puts $out [format "%-48s %9s %9s" $name {*}$slacks]
  }
  close $in
  close $out
  puts [read [open $file]]
}

if {$step eq "report"} {
  load_database $::env(START_DB)
  extract_parasitics {*}[extraction_args $::env(CORNERS)] -for_timing
  read_constraints_again
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_gated_pins $::env(REPORT_FILE)
  exit
}

if {$step eq "patch"} {
  load_database $::env(START_DB)
  set groups [read_gated $::env(CONES_FILE)]
  set fillers [fillers_by_row]
  build_gates $groups
  build_cones
  foreach name $::added {
    set inst [[block] findInst $name]
    puts [format "eco: %s placed at %.2f %.2f" $name [microns [lindex [$inst getLocation] 0]] \
        [microns [lindex [$inst getLocation] 1]]]
  }
  reroute $::touched_nets
  fill_and_check

  set extraction [extraction_args $::env(CORNERS)]
  extract_parasitics {*}$extraction -for_timing
  read_constraints_again
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_limits
  report_design_area
  save_stage 7_1_patch
  exit
}

# One round for each mode and corner, as in 1.0: setup at the slow corner, hold at both, and hold
# at the fast corner kept to 60 ps. Where a round finds nothing to mend, its database goes on as
# it came. Repair may add cells and resize the new ones, while every cell of 1.0 stays as it is.
set rounds {
  func_slow {7_1_patch 7_2_eco_setup 0.02}
  func_fast {7_2_eco_setup 7_3_eco_hold 0.06}
  shift {7_3_eco_hold 7_4_eco_shift 0.06}
}
lassign [dict get $rounds $step] from to hold_margin
load_stage $from 1
set_routing_layers -signal $signal_layers -clock $signal_layers
set extraction [extraction_args $::env(CORNERS)]
extract_parasitics {*}$extraction -for_timing
read_constraints_again
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "eco: %s before the round, setup %.3f hold %.3f ns" $step $setup $hold]

if {$setup < 0.0 || $hold < $hold_margin} {
  set old_cells [get_cells -filter "name !~ ${new_prefix}*" *]
  set_dont_touch $old_cells
  lock_old_cells
  remove_fillers
  global_route -start_incremental
  set before [lmap inst [[block] getInsts] {$inst getName}]
  repair_timing -setup_margin 0.0 -hold_margin $hold_margin
  set added {}
  foreach inst [[block] getInsts] {
    if {[$inst getName] ni $before} {
      lappend added [$inst getName]
    }
  }
  detailed_placement
  unlock_old_cells
  unset_dont_touch $old_cells
  set touched {}
  foreach name $added {
    foreach iterm [[[block] findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }
  foreach name [lsort -unique $touched] {
    set net [[block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco1_${step}_drc.rpt -verbose 1
  fill_and_check
  puts "eco: $step added [llength $added] cells"
  extract_parasitics {*}$extraction -for_timing
  read_constraints_again
} else {
  puts "eco: $step needs no repair"
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_limits
save_stage $to
