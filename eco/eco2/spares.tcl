# Release 1.2: spare-cell groups in the filler space of the routed 1.1 database. Every 1.1 cell and
# every 1.1 wire stays as it is; the groups take the places of fillers, their inputs go on tie
# nets of their own, and only those nets are routed, on Metal1 and Metal2.
#
# ECO_STEP=place   reads START_DB and SITES_FILE (group centres and the mix, from scripts/spares.py
#                  sites), places the groups and ties, and writes 8_1_placed
# ECO_STEP=route   routes the tie nets alone in a scratch session and writes 8_2_ties.def
# ECO_STEP=final   reads 8_3_spliced.def (8_1_placed with the tie wires of 8_2_ties) and writes
#                  8_3_spares
# ECO_STEP=slacks  writes every endpoint's setup and hold slack of START_DB in the mode of SDC_FILE
#                  at CORNERS to REPORT_FILE
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clocks.tcl

set step $::env(ECO_STEP)
set prefix spare_g
set max_fanout 8
set pin_keep_out 20.0

proc load_database {file} {
  read_db $file
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::signal_layers
}

# Areas that the floorplan keeps clear: every placement blockage (the macro halos and the channel
# mouths) and a square around each pin
proc keep_outs {} {
  set boxes {}
  foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set margin [dbu $::pin_keep_out]
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $boxes
}

proc kept_clear {x1 y1 x2 y2} {
  foreach box $::keep_outs {
    lassign $box a b c d
    if {$x1 < $c && $a < $x2 && $y1 < $d && $b < $y2} {
      return 1
    }
  }
  return 0
}

# Metal1 and Metal2 that 1.1's signal wires lay over each row, as x intervals widened by a margin
# (half a Via1 landing and the Metal2 spacing), merged and sorted: a spare goes only where each of
# its pins that a tie net reaches lies wholly outside them, so that it can be reached from Metal2
# without coming near a 1.1 wire
set wire_margin 0.36
set row_height 3780

proc wire_intervals {} {
  set margin [dbu $::wire_margin]
  set rows [dict create]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set y0 $::row_origin
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set via [expr {$via eq "NULL" ? [$shape getVia] : $via}]
        if {[[$via getBottomLayer] getName] ni {Metal1 Metal2}} continue
      } elseif {[[$shape getTechLayer] getName] ni {Metal1 Metal2}} continue
      set first [expr {([$shape yMin] - $y0) / $::row_height}]
      set last [expr {([$shape yMax] - $y0) / $::row_height}]
      for {set row $first} {$row <= $last} {incr row} {
        dict lappend rows [expr {$y0 + $row * $::row_height}] \
            [list [expr {[$shape xMin] - $margin}] [expr {[$shape xMax] + $margin}]]
      }
    }
  }
  set merged [dict create]
  dict for {row intervals} $rows {
    set list {}
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval a b
      if {[llength $list] && $a <= [lindex $list end 1]} {
        lset list end 1 [expr {max([lindex $list end 1], $b)}]
      } else {
        lappend list [list $a $b]
      }
    }
    dict set merged $row $list
  }
  return $merged
}

# Whether an x range of a row lies wholly outside 1.1's wires there (rule whole), or has a point
# outside them (rule point)
proc reachable {row a b} {
  if {![dict exists $::wires $row]} {
    return 1
  }
  set intervals [dict get $::wires $row]
  set index [lsearch -sorted -integer -bisect -index 0 $intervals $b]
  if {$index < 0} {
    return 1
  }
  if {$::pin_rule eq "whole"} {
    # the last interval that starts at or before b must end before a
    return [expr {[lindex $intervals $index 1] <= $a}]
  }
  # some point: no one interval covers the range
  set index [lsearch -sorted -integer -bisect -index 0 $intervals $a]
  return [expr {$index < 0 || [lindex $intervals $index 1] < $b}]
}

# The x ranges of a cell's pins that a tie net reaches (inputs, and a tie cell's output), on its
# Metal1, from the cell's left edge in orientation N
proc pin_ranges {master} {
  if {[dict exists $::pin_ranges $master]} {
    return [dict get $::pin_ranges $master]
  }
  set master_object [[ord::get_db] findMaster $master]
  set tie [string match sg13g2_tie* $master]
  set ranges {}
  foreach mterm [$master_object getMTerms] {
    set type [$mterm getIoType]
    if {!($type eq "INPUT" || ($tie && $type eq "OUTPUT")) || [$mterm getSigType] in {POWER GROUND}} continue
    set low ""
    set high ""
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "Metal1"} continue
        set low [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
        set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
      }
    }
    if {$low eq ""} {
      error "spares: $master/[$mterm getName] has no Metal1 shape"
    }
    lappend ranges [list $low $high]
  }
  dict set ::pin_ranges $master $ranges
  return $ranges
}

proc pins_reachable {master row left orient} {
  set width [[[ord::get_db] findMaster $master] getWidth]
  foreach range [pin_ranges $master] {
    lassign $range a b
    if {$orient in {FN S}} {
      lassign [list [expr {$width - $b}] [expr {$width - $a}]] a b
    }
    if {![reachable $row [expr {$left + $a}] [expr {$left + $b}]]} {
      return 0
    }
  }
  return 1
}

# Free windows by row: runs of touching fillers outside the kept-clear areas. A filler in a
# kept-clear area is left out, so that no spare takes its place.
proc free_windows {} {
  set fillers [dict create]
  set left_out 0
  foreach inst [[block] getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[kept_clear [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      incr left_out
      continue
    }
    dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] [$inst getOrient]]
  }
  set ::filler_insts [dict create]
  set windows [dict create]
  set total 0
  dict for {row list} $fillers {
    set list [lsort -integer -index 0 $list]
    dict set ::filler_insts $row $list
    set count [llength $list]
    set free {}
    for {set i 0} {$i < $count} {} {
      lassign [lindex $list $i] start end - orient
      set j $i
      while {$j + 1 < $count && [lindex $list $j+1 0] == $end} {
        incr j
        set end [lindex $list $j 1]
      }
      set i [expr {$j + 1}]
      lappend free [list $start $end $orient]
    }
    dict set windows $row $free
    incr total [llength $free]
  }
  set ::rows_by_y [lsort -integer [dict keys $windows]]
  puts "spares: $total free windows in [dict size $windows] rows, $left_out fillers in kept-clear areas left out"
  return $windows
}

# The free window nearest to a point that is wide enough for a cell, rows taken in order of
# distance; the cell goes on the site grid at the point or the window's nearer end, the fillers
# under it are removed, and the rest of the window stays free
proc find_place {master x y} {
  set width [[[ord::get_db] findMaster $master] getWidth]
  set best ""
  set rows [lsort -integer -index 1 [lmap row $::rows_by_y {list $row [expr {abs($row - $y)}]}]]
  foreach entry $rows {
    lassign $entry row dy
    if {$best ne "" && $dy >= [lindex $best 0]} break
    foreach window [dict get $::windows $row] {
      lassign $window start end orient
      if {$end - $start < $width} continue
      # The site nearest to the point inside the window, then outward from it, up to 300 sites
      set left [expr {min(max($x - $width / 2, $start), $end - $width)}]
      set first [expr {$::site_x0 + (($start - $::site_x0 + $::site_width - 1) / $::site_width) * $::site_width}]
      set last [expr {$::site_x0 + (($end - $width - $::site_x0) / $::site_width) * $::site_width}]
      if {$last < $first} continue
      set near [expr {$::site_x0 + round(double($left - $::site_x0) / $::site_width) * $::site_width}]
      set near [expr {min(max($near, $first), $last)}]
      for {set step 0} {$step < 600} {incr step} {
        set site [expr {$near + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $::site_width}]
        if {$site < $first || $site > $last} continue
        set gap [expr {abs($site + $width / 2 - $x) + $dy}]
        if {$best ne "" && $gap >= [lindex $best 0]} continue
        if {[pins_reachable $master $row $site $orient]} {
          set best [list $gap $row $site $orient $window]
          break
        }
      }
    }
  }
  return $best
}

# A cell's pins must lie wholly clear of 1.1's wires; where that puts it more than 40 um from its
# aim, a place where each pin has some clear point is taken if it is nearer
proc take_place {master x y} {
  set width [[[ord::get_db] findMaster $master] getWidth]
  set ::pin_rule whole
  set best [find_place $master $x $y]
  if {$best eq "" || [lindex $best 0] > [dbu 40.0]} {
    set ::pin_rule point
    set near [find_place $master $x $y]
    if {$near ne "" && ($best eq "" || [lindex $near 0] < [lindex $best 0])} {
      puts [format "spares: %s placed %.1f um from its aim, where each pin has a clear point" $master \
          [microns [lindex $near 0]]]
      set best $near
    }
  }
  if {$best eq ""} {
    error "spares: no free window is wide enough for a cell near [microns $x] [microns $y]"
  }
  lassign $best gap row left orient window
  set right [expr {$left + $width}]
  lassign $window start end
  set windows [lsearch -all -inline -not -exact [dict get $::windows $row] $window]
  if {$left > $start} {
    lappend windows [list $start $left $orient]
  }
  if {$end > $right} {
    lappend windows [list $right $end $orient]
  }
  dict set ::windows $row $windows
  set kept {}
  foreach filler [dict get $::filler_insts $row] {
    lassign $filler a b name
    if {$a < $right && $left < $b} {
      odb::dbInst_destroy [[block] findInst $name]
      incr ::fillers_removed
    } else {
      lappend kept $filler
    }
  }
  dict set ::filler_insts $row $kept
  return [list $left $row $orient]
}

proc place_cell {name master x y} {
  set master_object [[ord::get_db] findMaster $master]
  if {$master_object eq "NULL"} {
    error "spares: no cell $master in the libraries"
  }
  set inst [odb::dbInst_create [block] $master_object $name]
  lassign [take_place $master $x $y] left row orient
  $inst setOrient $orient
  $inst setLocation $left $row
  $inst setPlacementStatus PLACED
  return $inst
}

proc location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The sites file: "cell MASTER PER_GROUP INPUTS" lines for the mix, "group NN X Y" for the centres
proc read_sites {file} {
  set ::mix {}
  set ::groups {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[string match #* $line] || ![llength $line]} continue
    switch [lindex $line 0] {
      cell {lappend ::mix [lrange $line 1 3]}
      group {lappend ::groups [lrange $line 1 3]}
      default {error "spares: cannot read this line of $file: $line"}
    }
  }
  close $in
  if {![llength $::mix] || ![llength $::groups]} {
    error "spares: $file has no mix or no groups"
  }
}

proc kind {master} {
  regsub {_[0-9]+$} [string map {sg13g2_ ""} $master] "" kind
  return $kind
}

# One group: the spares, widest first, each in the filler run nearest to the centre; then the tie
# cells, each in front of up to eight inputs taken in order of place, in the run nearest to them
# A group whose tie nets the route could not close is placed again in another way, by its variant:
# 1 takes the cells narrowest first, 2 and 3 move the centre 8 um east or west
proc build_group {number x y} {
  set spares {}
  set ties {}
  set variant [expr {[dict exists $::variants $number] ? [dict get $::variants $number] : 0}]
  set order [expr {$variant == 1 ? "-increasing" : "-decreasing"}]
  set x [expr {$x + ($variant == 2 ? 8.0 : ($variant == 3 ? -8.0 : 0.0))}]
  foreach entry [lsort -integer $order -index 3 [lmap entry $::mix {
      list {*}$entry [[[ord::get_db] findMaster [lindex $entry 0]] getWidth]}]] {
    lassign $entry master count inputs
    for {set index 0} {$index < $count} {incr index} {
      set name ${::prefix}${number}_[kind $master]_$index
      if {$inputs == 0} {
        lappend ties [list $name $master]
        continue
      }
      # Each cell aims at the point that would bring the group's mean back onto the centre, within
      # 20 um of it, so that the centre the check measures from stays where the cover put it
      set aim_x [dbu $x]
      set aim_y [dbu $y]
      if {[llength $spares]} {
        set sum_x 0
        set sum_y 0
        foreach inst $spares {
          set box [$inst getBBox]
          incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set limit [dbu 20.0]
        set aim_x [expr {$aim_x + max(-$limit, min($limit, [llength $spares] * $aim_x - $sum_x))}]
        set aim_y [expr {$aim_y + max(-$limit, min($limit, [llength $spares] * $aim_y - $sum_y))}]
      }
      set height [[[ord::get_db] findMaster $master] getHeight]
      lappend spares [place_cell $name $master $aim_x [expr {$aim_y - $height / 2}]]
    }
  }
  set pins {}
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [list {*}[location $iterm] $iterm]
      }
    }
  }
  set pins [lsort -integer -index 0 [lsort -integer -index 1 $pins]]
  set needed [expr {([llength $pins] + $::max_fanout - 1) / $::max_fanout}]
  if {$needed != [llength $ties]} {
    error "spares: group $number has [llength $pins] inputs, which take $needed tie cells, and the mix has [llength $ties]"
  }
  # Inputs shared out as evenly as the ties allow, in order of place
  set first 0
  foreach tie $ties index [lsearch -all $ties *] {
    lassign $tie name master
    set size [expr {([llength $pins] - $first + [llength $ties] - $index - 1) / ([llength $ties] - $index)}]
    set chunk [lrange $pins $first [expr {$first + $size - 1}]]
    incr first $size
    set cx [expr {round([tcl::mathop::+ {*}[lmap pin $chunk {lindex $pin 0}]] / double([llength $chunk]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap pin $chunk {lindex $pin 1}]] / double([llength $chunk]))}]
    set inst [place_cell $name $master $cx $cy]
    set net [odb::dbNet_create [block] ${::prefix}${number}_tie_$index]
    $net setSigType SIGNAL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach pin $chunk {
      [lindex $pin 2] connect $net
    }
    lappend ::tie_nets $net
    lappend spares $inst
  }
  foreach inst $spares {
    $inst setDoNotTouch 1
    lappend ::spare_cells $inst
  }
  set far 0
  foreach inst $spares {
    set box [$inst getBBox]
    set gap [expr {abs(([$box xMin] + [$box xMax]) / 2 - [dbu $x]) + abs(([$box yMin] + [$box yMax]) / 2 - [dbu $y])}]
    set far [expr {max($far, $gap)}]
  }
  puts [format "spares: group %s at %.1f %.1f (variant %d), %d cells, %d inputs on %d ties, farthest cell %.1f um from the centre" \
      $number $x $y $variant [llength $spares] [llength $pins] [llength $ties] [microns $far]]
}

if {$step eq "slacks"} {
  load_database $::env(START_DB)
  extract_parasitics {*}[extraction_args $::env(CORNERS)] -for_timing
  read_constraints_again
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  set out [open $::env(REPORT_FILE) w]
  puts $out "# endpoint setup hold, in ns, [file tail $::env(SDC_FILE)] at $::env(CORNERS)"
  # Register data pins, the SRAMs' inputs and the output ports
  set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13*"] -filter "direction == input"]
  set lines {}
  foreach pin [concat [all_registers -data_pins] $macro_inputs] {
    lappend lines "[get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]"
  }
  foreach port [all_outputs] {
    lappend lines "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
  }
  puts $out [join [lsort $lines] \n]
  close $out
  exit
}

# Step place: the groups and their ties on the 1.1 database, every 1.1 cell where it was
if {$step eq "place"} {
  load_database $::env(START_DB)
  read_sites $::env(SITES_FILE)
  set variants [dict create]
  if {[file exists $results/8_2_variants.txt]} {
    set in [open $results/8_2_variants.txt]
    while {[gets $in line] >= 0} {
      if {[llength $line] == 2} {
        dict set variants {*}$line
      }
    }
    close $in
  }
  set keep_outs [keep_outs]
  set first_row [lindex [[block] getRows] 0]
  lassign [$first_row getOrigin] site_x0 row_origin
  set site_width [[$first_row getSite] getWidth]
  foreach row [[block] getRows] {
    set row_origin [expr {min($row_origin, [lindex [$row getOrigin] 1])}]
  }
  set pin_ranges [dict create]
  set pin_rule whole
  set wires [wire_intervals]
  set windows [free_windows]
  set fillers_removed 0
  set spare_cells {}
  set tie_nets {}
  foreach group $groups {
    build_group {*}$group
  }
  puts "spares: [llength $groups] groups, [llength $spare_cells] cells, [llength $tie_nets] tie nets,\
      $fillers_removed fillers taken out"
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  save_stage 8_1_placed
  exit
}

# Step route, a scratch session from the placed DEF: every net of 1.1 is made special, its wire
# turned into special wires of the same shapes, so that the router can neither move nor reroute
# it; then only the tie nets are routed, on Metal1 and Metal2, and written out
proc hold_as_special {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  set count 0
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $count
}

if {$step eq "route"} {
  read_lef [view lef sg13g2_tech.lef]
  read_lef [view lef sg13g2_stdcell.lef]
  foreach master $macro_masters {
    read_lef [view lef $master.lef]
  }
  read_def $results/8_1_placed.def
  set held {}
  set shapes 0
  set ties {}
  foreach net [[block] getNets] {
    if {[string match ${prefix}*_tie_* [$net getName]]} {
      lappend ties [$net getName]
    } elseif {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr shapes [hold_as_special $net]
      lappend held $net
    }
  }
  puts "spares: [llength $held] nets of 1.1 held as special wiring ($shapes shapes), [llength $ties] tie nets to route"
  # Only the tie nets are regular nets here, so the layer range is theirs alone. Metal2 is vertical
  # and the cells' own Metal1 blocks Metal1 across a row, so a tie net that joins pins along a row
  # needs Metal3 there; the router leaves it wherever Metal1 and Metal2 serve.
  set tie_layers Metal1-Metal3
  lassign [split $tie_layers -] bottom top
  set_routing_layers -signal $tie_layers -clock $tie_layers
  global_route -verbose -allow_congestion
  # Where a route leaves violations, the tie nets in them are taken up and routed again with another
  # seed, up to three times; a route that still does not close stops the stage
  set report $reports/8_2_ties_drc.rpt
  for {set seed 0} {$seed < 4} {incr seed} {
    detailed_route -output_drc $report -verbose 1 -bottom_routing_layer $bottom -top_routing_layer $top -or_seed $seed
    set failing {}
    set in [open $report]
    foreach {- name} [regexp -all -inline {net:(spare_g[0-9]+_tie_[0-9]+)} [read $in]] {
      lappend failing $name
    }
    close $in
    if {[file size $report] == 0} break
    set failing [lsort -unique $failing]
    puts "spares: route with seed $seed left violations on [llength $failing] tie nets: $failing"
    if {![llength $failing]} break
    foreach name $failing {
      set net [[block] findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  if {[file size $report] > 0} {
    set out [open $results/8_2_failing_groups.txt w]
    foreach name $failing {
      regexp {^spare_g([0-9]+)_} $name -> group
      puts $out $group
    }
    close $out
    error "spares: the tie nets' route left violations, listed in $report"
  }
  # Only the tie nets' wires are taken from here: the held copies are dropped before writing
  foreach net $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
  write_def $results/8_2_ties.def
  exit
}

# Step final: the placed design with the tie nets' wires spliced in (scripts/spares.py splice),
# read as a new design; the spares and their nets are marked dont_touch, and the database written
proc spare_objects {} {
  set insts {}
  foreach inst [[block] getInsts] {
    if {[string match ${::prefix}* [$inst getName]]} {
      lappend insts $inst
    }
  }
  set nets {}
  foreach net [[block] getNets] {
    if {[string match ${::prefix}* [$net getName]]} {
      lappend nets $net
    }
  }
  return [list $insts $nets]
}

if {$step eq "final"} {
  read_lef [view lef sg13g2_tech.lef]
  read_lef [view lef sg13g2_stdcell.lef]
  foreach master $macro_masters {
    read_lef [view lef $master.lef]
  }
  read_def $results/8_3_spliced.def
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $signal_layers
  lassign [spare_objects] insts nets
  foreach object [concat $insts $nets] {
    $object setDoNotTouch 1
  }
  puts "spares: [llength $insts] spare and tie cells and [llength $nets] tie nets marked dont_touch"
  check_placement
  check_antennas -report_file $reports/8_3_spares_antennas.txt
  extract_parasitics {*}[extraction_args $::env(CORNERS)] -for_timing
  read_constraints_again
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
  report_design_area
  save_stage 8_3_spares
  exit
}

error "spares: unknown ECO_STEP $step"
