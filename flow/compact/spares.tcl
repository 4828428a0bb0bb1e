# Spare groups on the final placement, ahead of the clock trees, or on the repaired placement ahead
# of routing (SPARES_FROM, SPARES_TO). Placed on the stitched design instead, they lost reach when
# the incremental placement moved the logic round them.
source $::env(FLOW_DIR)/setup.tcl
set from [expr {[info exists ::env(SPARES_FROM)] ? $::env(SPARES_FROM) : "3_3_place"}]
set to [expr {[info exists ::env(SPARES_TO)] ? $::env(SPARES_TO) : "3_4_spares"}]
load_stage $from [expr {$from ne "3_3_place"}]

set prefix spare_g
set max_fanout 8
set pin_keep_out 20.0

# Sites file
# "cell MASTER PER_GROUP INPUTS" lines give the mix, "group NN X Y" lines the centres in um.
set mix {}
set groups {}
set in [open $::env(SITES_FILE)]
while {[gets $in line] >= 0} {
  if {[string match #* $line] || ![llength $line]} continue
  switch [lindex $line 0] {
    cell {lappend mix [lrange $line 1 3]}
    group {lappend groups [lrange $line 1 3]}
    default {error "spares: cannot read this line of $::env(SITES_FILE): $line"}
  }
}
close $in
if {![llength $mix] || ![llength $groups]} {
  error "spares: $::env(SITES_FILE) has no mix or no groups"
}

# Keep-outs
# Every placement blockage and a square around each pin, as the spare check takes them. A pin's
# place is the middle of its first shape, which is where DEF puts it.
set keep_outs {}
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set margin [dbu $pin_keep_out]
foreach bterm [[block] getBTerms] {
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} continue
  set box [lindex [$bpin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend keep_outs [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]]
}

# Rows and what is taken in them
# Each row holds the x ranges that spares may not use: the keep-outs across it and the spares
# placed so far. Other cells are left out, since the next placement moves them off the spares.
set rows {}
set taken [dict create]
foreach row [[block] getRows] {
  lassign [$row getOrigin] x y
  set site [$row getSite]
  set x_end [expr {$x + [$row getSiteCount] * [$site getWidth]}]
  lappend rows [list $y $x $x_end [$site getWidth] [$site getHeight] [$row getOrient]]
  if {![dict exists $taken $y]} {
    set ranges {}
    foreach box $keep_outs {
      lassign $box a b c d
      if {$b < $y + [$site getHeight] && $y < $d} {
        lappend ranges [list $a $c]
      }
    }
    dict set taken $y $ranges
  }
}

# The legal place nearest to a point for a cell of a given width: on a site of a row, clear of the
# row's taken ranges, at the least Manhattan distance from the point to the cell's middle
proc find_place {width x y} {
  set best ""
  foreach row [lsort -integer -index 0 [lmap row $::rows {
      list [expr {abs([lindex $row 0] + [lindex $row 4] / 2 - $y)}] {*}$row}]] {
    lassign $row dy row_y row_x row_end site_width - orient
    if {$best ne "" && $dy >= [lindex $best 0]} break
    set start $row_x
    foreach range [concat [lsort -integer -index 0 [dict get $::taken $row_y]] [list [list $row_end $row_end]]] {
      lassign $range a b
      set end [expr {min($a, $row_end)}]
      set first [expr {$row_x + (($start - $row_x + $site_width - 1) / $site_width) * $site_width}]
      set last [expr {$row_x + (($end - $width - $row_x) / $site_width) * $site_width}]
      if {$first <= $last} {
        set left [expr {$row_x + round(double($x - $width / 2 - $row_x) / $site_width) * $site_width}]
        set left [expr {min(max($left, $first), $last)}]
        set gap [expr {abs($left + $width / 2 - $x) + $dy}]
        if {$best eq "" || $gap < [lindex $best 0]} {
          set best [list $gap $row_y $left $orient]
        }
      }
      set start [expr {max($start, $b)}]
    }
  }
  if {$best eq ""} {
    error "spares: no free site near [microns $x] [microns $y]"
  }
  return $best
}

proc place_cell {name master x y} {
  set master_object [[ord::get_db] findMaster $master]
  if {$master_object eq "NULL"} {
    error "spares: no cell $master in the libraries"
  }
  set width [$master_object getWidth]
  lassign [find_place $width $x $y] - row left orient
  dict lappend ::taken $row [list $left [expr {$left + $width}]]
  set inst [odb::dbInst_create [block] $master_object $name]
  $inst setOrient $orient
  $inst setLocation $left $row
  $inst setPlacementStatus FIRM
  return $inst
}

proc middle {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc kind {master} {
  regsub {_[0-9]+$} [string map {sg13g2_ ""} $master] "" kind
  return $kind
}

# One group
# The spares go widest first, each aimed at the point that brings the group's mean back onto the
# centre, because the spare check measures reach from that mean. Each tie cell then goes among the
# inputs that it drives, taken in order of place.
proc build_group {number x y} {
  set centre_x [dbu $x]
  set centre_y [dbu $y]
  set spares {}
  set ties {}
  set entries [lmap entry $::mix {list {*}$entry [[[ord::get_db] findMaster [lindex $entry 0]] getWidth]}]
  foreach entry [lsort -integer -decreasing -index 3 $entries] {
    lassign $entry master count inputs
    for {set index 0} {$index < $count} {incr index} {
      set name ${::prefix}${number}_[kind $master]_$index
      if {$inputs == 0} {
        lappend ties [list $name $master]
        continue
      }
      set aim_x $centre_x
      set aim_y $centre_y
      if {[llength $spares]} {
        set sum_x 0
        set sum_y 0
        foreach inst $spares {
          lassign [middle $inst] cx cy
          incr sum_x $cx
          incr sum_y $cy
        }
        set limit [dbu 20.0]
        set aim_x [expr {$aim_x + max(-$limit, min($limit, [llength $spares] * $centre_x - $sum_x))}]
        set aim_y [expr {$aim_y + max(-$limit, min($limit, [llength $spares] * $centre_y - $sum_y))}]
      }
      lappend spares [place_cell $name $master $aim_x $aim_y]
    }
  }

  set pins {}
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [list {*}[middle $iterm] $iterm]
      }
    }
  }
  set pins [lsort -integer -index 0 [lsort -integer -index 1 $pins]]
  set needed [expr {([llength $pins] + $::max_fanout - 1) / $::max_fanout}]
  if {$needed != [llength $ties]} {
    error "spares: group $number has [llength $pins] inputs, which take $needed tie cells, and the mix has [llength $ties]"
  }
  set first 0
  set count [llength $ties]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $ties $index] name master
    set size [expr {([llength $pins] - $first + $count - $index - 1) / ($count - $index)}]
    set chunk [lrange $pins $first [expr {$first + $size - 1}]]
    incr first $size
    set x_sum [tcl::mathop::+ {*}[lmap pin $chunk {lindex $pin 0}]]
    set y_sum [tcl::mathop::+ {*}[lmap pin $chunk {lindex $pin 1}]]
    set tie [place_cell $name $master [expr {$x_sum / $size}] [expr {$y_sum / $size}]]
    set net [odb::dbNet_create [block] ${::prefix}${number}_tie_$index]
    $net setSigType SIGNAL
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach pin $chunk {
      [lindex $pin 2] connect $net
    }
    $net setDoNotTouch 1
    lappend ::tie_nets $net
    lappend spares $tie
  }

  # The database refuses new connections to a dont_touch cell, so it is set once the ties are in
  set far 0
  set sum_x 0
  set sum_y 0
  foreach inst $spares {
    $inst setDoNotTouch 1
    lassign [middle $inst] cx cy
    set far [expr {max($far, abs($cx - $centre_x) + abs($cy - $centre_y))}]
    incr sum_x $cx
    incr sum_y $cy
  }
  set shift [expr {abs($sum_x / [llength $spares] - $centre_x) + abs($sum_y / [llength $spares] - $centre_y)}]
  set ::farthest [expr {max($::farthest, $far)}]
  set ::widest_shift [expr {max($::widest_shift, $shift)}]
  lappend ::spare_cells {*}$spares
  puts [format "spare group %s at %.2f %.2f: %d cells, %d inputs on %d ties, farthest cell %.1f um, mean %.1f um off the centre" \
      $number $x $y [llength $spares] [llength $pins] $count [microns $far] [microns $shift]]
}

# Groups
set spare_cells {}
set tie_nets {}
set farthest 0
set widest_shift 0
foreach group $groups {
  build_group {*}$group
}
global_connect

# Area share of the cells placed so far, the spares left out
set spare_area 0
foreach inst $spare_cells {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set cell_area 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ${prefix}* [$inst getName]]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "spares: %d groups, %d cells, %d tie nets, %.0f um2 (%.2f%% of %.0f um2 of cells), farthest cell %.1f um and mean %.1f um from a centre" \
    [llength $groups] [llength $spare_cells] [llength $tie_nets] $spare_area [expr {100.0 * $spare_area / $cell_area}] \
    $cell_area [microns $farthest] [microns $widest_shift]]

# Spares are FIRM, so legalizing moves only their neighbours
detailed_placement
check_placement
save_stage $to
write_verilog $results/$to.v
