# Release 1.3: the change list's edits on the routed 1.2 database, drawn with its spares
#
# ECO_STEP=edit    reads START_DB and CHANGES_FILE, rewires the listed pins and writes 9_1_edited
# ECO_STEP=route   routes the listed nets alone, on Metal1 to Metal3, in a scratch session and
#                  writes 9_2_routed.def
# ECO_STEP=final   reads 9_3_spliced.def (9_1_edited with the listed nets' wires of 9_2_routed)
#                  and writes 9_3_patched
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clocks.tcl

set step $::env(ECO_STEP)

proc find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    set net [[block] findNet [string map {\\[ [ \\] ]} $name]]
  }
  return $net
}

proc find_iterm {path} {
  set slash [string last / $path]
  set name [string range $path 0 [expr {$slash - 1}]]
  set pin [string range $path [expr {$slash + 1}] end]
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[block] findInst [string map {\\[ [ \\] ]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco3: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco3: no pin $pin on $name"
  }
  return $iterm
}

# Change list
proc read_changes {file} {
  set ::pin_lines {}
  set ::cut_lines {}
  set ::route_nets {}
  set ::used_cells {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
      use { lappend ::used_cells [lindex $fields 1] }
      pin { lappend ::pin_lines [list [lindex $fields 1] [lindex $fields 2] [lindex $fields 4]] }
      cut { lappend ::cut_lines [lrange $fields 1 3] }
      route { lappend ::route_nets [lindex $fields 1] }
      default { error "eco3: cannot read the change list line: $line" }
    }
  }
  close $in
}

proc net_named {name} {
  set net [find_net $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    incr ::nets_created
  }
  return $net
}

# Step edit: each listed pin leaves its tie net or its old net for the listed one
if {$step eq "edit"} {
  read_db $::env(START_DB)
  read_changes $::env(CHANGES_FILE)
  set nets_created 0
  # The spares and their tie nets are dont_touch, which bars every edit; they are freed for the
  # edits and marked again after them
  set freed {}
  foreach entry $pin_lines {
    set inst [[find_iterm [lindex $entry 0]] getInst]
    set tie [find_net [lindex $entry 2]]
    foreach object [list $inst $tie] {
      if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend freed $object
      }
    }
  }
  foreach entry $pin_lines {
    lassign $entry path name tie
    set iterm [find_iterm $path]
    set current [$iterm getNet]
    if {$tie eq "-"} {
      if {$current ne "NULL"} {
        error "eco3: $path is on [$current getName], not open"
      }
    } elseif {$current eq "NULL" || [$current getName] ne $tie} {
      error "eco3: $path is not on its tie net $tie"
    }
    if {$current ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect [net_named $name]
  }
  foreach entry $cut_lines {
    lassign $entry path old new
    set iterm [find_iterm $path]
    set current [$iterm getNet]
    if {$current eq "NULL" || $current ne [find_net $old]} {
      error "eco3: $path is not on $old"
    }
    $iterm disconnect
    $iterm connect [net_named $new]
  }
  foreach object $freed {
    $object setDoNotTouch 1
  }
  set missing {}
  foreach name $route_nets {
    if {[find_net $name] eq "NULL"} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "eco3: listed nets not in the design: $missing"
  }
  puts "eco3: [llength $used_cells] spares used, [llength $pin_lines] spare pins and [llength $cut_lines] cut pins\
      rewired, $nets_created nets created, [llength $route_nets] nets to route"
  save_stage 9_1_edited
  exit
}

# Step route, a scratch session from the edited DEF as for the spares of 1.2: every net that the
# change list does not name is held as fixed special wiring of the same shapes, and only the
# listed nets are routed, on Metal1 to Metal3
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
  read_def $results/9_1_edited.def
  read_changes $::env(CHANGES_FILE)
  # Every listed net is routed again whole: the router does not extend a wire that it holds
  set listed {}
  foreach name $route_nets {
    set net [find_net $name]
    dict set listed [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set held {}
  set shapes 0
  foreach net [[block] getNets] {
    if {![dict exists $listed [$net getName]] && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr shapes [hold_as_special $net]
      lappend held $net
    }
  }
  puts "eco3: [llength $held] nets held as special wiring ($shapes shapes), [dict size $listed] nets to route"
  set layers Metal1-Metal3
  lassign [split $layers -] bottom top
  # 1.2's pin accesses put many wires half a track off the grid, so with those wires held the
  # router found no clean way into some pins on the stock grid. On a grid of half the pitch it
  # does, and its checks still hold every wire to the rules.
  foreach layer {Metal1 Metal2 Metal3} {
    odb::dbTrackGrid_destroy [[block] findTrackGrid [[[block] getTech] findLayer $layer]]
    make_tracks $layer -x_offset 0.24 -x_pitch 0.24 -y_offset 0.21 -y_pitch 0.21
  }
  set_routing_layers -signal $layers -clock $layers
  global_route -verbose -allow_congestion
  # Where a route leaves violations, the listed nets in them are taken up and routed again with
  # another seed, up to three times
  set report $reports/9_2_routed_drc.rpt
  for {set seed 0} {$seed < 4} {incr seed} {
    detailed_route -output_drc $report -verbose 1 -bottom_routing_layer $bottom -top_routing_layer $top -or_seed $seed
    if {[file size $report] == 0} break
    set failing {}
    set in [open $report]
    foreach {- name} [regexp -all -inline {net:(\S+)} [read $in]] {
      if {[dict exists $listed $name]} {
        lappend failing $name
      }
    }
    close $in
    set failing [lsort -unique $failing]
    puts "eco3: route with seed $seed left violations on [llength $failing] listed nets: $failing"
    if {![llength $failing] || $seed == 3} break
    foreach name $failing {
      set net [[block] findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  foreach net $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
  write_def $results/9_2_routed.def
  if {[file size $report] > 0} {
    error "eco3: the route of the listed nets left violations, listed in $report"
  }
  exit
}

# Step final: the edited design with the listed nets' wires spliced in, read as a new design
if {$step eq "final"} {
  read_lef [view lef sg13g2_tech.lef]
  read_lef [view lef sg13g2_stdcell.lef]
  foreach master $macro_masters {
    read_lef [view lef $master.lef]
  }
  read_def $results/9_3_spliced.def
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $signal_layers
  set count 0
  foreach inst [[block] getInsts] {
    if {[string match spare_g* [$inst getName]]} {
      $inst setDoNotTouch 1
      incr count
    }
  }
  puts "eco3: $count spare and tie cells kept dont_touch"
  check_placement
  check_antennas -report_file $reports/9_3_patched_antennas.txt
  extract_parasitics {*}[extraction_args $::env(CORNERS)] -for_timing
  read_constraints_again
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
  report_design_area
  save_stage 9_3_patched
  exit
}

error "eco3: unknown ECO_STEP $step"
