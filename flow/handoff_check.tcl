# Read-back of the hand-off views in OpenROAD
set handoff $::env(HANDOFF_DIR)
set check $::env(CHECK_DIR)
set faults 0

proc fault {message} {
  puts "FAIL $message"
  incr ::faults
}

proc finish {what} {
  if {$::faults} {
    puts "HANDOFF CHECK FAIL: $what, $::faults faults"
    exit 1
  }
  puts "HANDOFF CHECK PASS: $what"
  exit 0
}

# Port bits of the RTL top, name to direction
proc rtl_ports {file} {
  set ports [dict create]
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {![regexp {^\s*(input|output|inout)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)} $line -> direction high low name]} {
      continue
    }
    if {$high eq ""} {
      dict set ports $name $direction
      continue
    }
    for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
  close $in
  return $ports
}

proc count_directions {ports} {
  set counts [dict create input 0 output 0 inout 0]
  dict for {name direction} $ports {
    dict incr counts $direction
  }
  return $counts
}

proc compare_ports {what expected found} {
  dict for {name direction} $expected {
    if {![dict exists $found $name]} {
      fault "$what: no port $name"
    } elseif {[dict get $found $name] ne $direction} {
      fault "$what: $name is [dict get $found $name], the RTL has $direction"
    }
  }
  dict for {name direction} $found {
    if {![dict exists $expected $name]} {
      fault "$what: port $name is not in the RTL"
    }
  }
  set counts [count_directions $found]
  puts [format "%-32s %3d inputs %3d outputs" $what [dict get $counts input] [dict get $counts output]]
}

set expected [rtl_ports $::env(RTL_TOP)]
set counts [count_directions $expected]
puts [format "%-32s %3d inputs %3d outputs" "RTL [file tail $::env(RTL_TOP)]" [dict get $counts input] [dict get $counts output]]

# The routed DEF's die, and its signal pins, name to {layer x1 y1 x2 y2}, in microns
proc def_outline {file} {
  set pins [dict create]
  set units 0
  set die {}
  set inside 0
  set name ""
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {!$inside} {
      regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
      if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
        set die [lmap value [list $x1 $y1 $x2 $y2] {microns_of $value $units}]
      }
      set inside [regexp {^PINS } $line]
      continue
    }
    if {[regexp {^END PINS} $line]} break
    if {[regexp {^\s*- (\S+) .*\+ USE (\w+)} $line -> pin use]} {
      set name [expr {$use eq "SIGNAL" ? $pin : ""}]
      set shape {}
    } elseif {$name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
      if {![llength $shape]} {
        set shape [list $layer $x1 $y1 $x2 $y2]
      }
    } elseif {$name ne "" && [regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
      if {$orient ne "N"} {
        error "$file: pin $name is placed $orient"
      }
      lassign $shape layer x1 y1 x2 y2
      dict set pins $name [list $layer {*}[lmap value [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] \
          [expr {$y + $y2}]] {microns_of $value $units}]]
    }
  }
  close $in
  if {!$units || ![llength $die]} {
    error "$file: no units or no die area"
  }
  return [list $die $pins]
}

proc microns_of {value units} {
  return [format %.3f [expr {double($value) / $units}]]
}

# One mode's hand-off constraints on the hand-off netlist and one corner's parasitics, with nothing
# else read. Any message of the constraints' reader fails, and so does a port without a delay that
# is neither a clock nor held by case analysis.
if {$::env(CHECK_STEP) eq "sdc"} {
  set corner $::env(CORNER_SUFFIX)
  foreach file [split $::env(LIBERTY_FILES) ,] {
    read_liberty $file
  }
  read_verilog $handoff/mbd.v
  link_design mbd
  read_spef $handoff/mbd_$corner.spef

  set sdc $handoff/mbd_$::env(MODE).sdc
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} error]
  set messages [string trim [sta::redirect_string_end]]
  if {$failed} {
    fault "[file tail $sdc]: $error"
  }
  foreach line [split $messages \n] {
    if {$line ne ""} {
      fault "[file tail $sdc]: $line"
    }
  }
  puts "SDC [file tail $sdc]: read with [llength [all_clocks]] clocks"

  # Ports without a delay, as check_setup lists them, less the forwarded clock's output
  sta::redirect_string_begin
  check_setup -verbose -no_input_delay -no_output_delay
  set missing [sta::redirect_string_end]
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set listed 0
  set named 0
  foreach line [split $missing \n] {
    if {[regexp {^\s+(\S+)$} $line -> port]} {
      incr named
      if {$port ni $clock_ports} {
        fault "[file tail $sdc]: port $port has no delay"
      }
    }
    incr listed [regexp {^Warning: There (is|are) \d+ (input|output) ports? missing} $line]
  }
  if {$listed && !$named} {
    fault "[file tail $sdc]: check_setup warns of ports without a delay but names none"
  }

  # Worst port slack, from every port that has a path
  set timed 0
  set worst [dict create max 1e9 min 1e9]
  foreach port [concat [all_inputs] [all_outputs]] {
    set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set found 0
    foreach side {max min} {
      set path [find_timing_paths $option $port -path_delay $side]
      if {[llength $path]} {
        dict set worst $side [expr {min([dict get $worst $side], [get_property $path slack])}]
        set found 1
      }
    }
    incr timed $found
  }
  puts [format "SDC %s: %s worst port slack, setup %.3f ns, hold %.3f ns" [file tail $sdc] $corner \
      [dict get $worst max] [dict get $worst min]]
  puts "SDC [file tail $sdc]: $timed of [llength [concat [all_inputs] [all_outputs]]] ports timed, $listed check_setup warnings on ports"
  if {!$timed} {
    fault "[file tail $sdc]: no port is timed"
  }
  finish "the hand-off constraints [file tail $sdc] alone"
}

# Ports and shapes of the abstract and the per-corner models
if {$::env(CHECK_STEP) eq "views"} {
  read_lef [lindex $::env(LEF_FILES) 0]
  read_lef $handoff/mbd.lef
  set master [[ord::get_db] findMaster mbd]
  if {$master eq "NULL"} {
    error "$handoff/mbd.lef: no macro mbd"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  lassign [def_outline $::env(DEF_FILE)] die placed
  lassign $die die_x1 die_y1 die_x2 die_y2
  set width [microns_of [$master getWidth] $dbu]
  set height [microns_of [$master getHeight] $dbu]
  set die_width [format %.3f [expr {$die_x2 - $die_x1}]]
  set die_height [format %.3f [expr {$die_y2 - $die_y1}]]
  if {[$master getType] ne "BLOCK" || $width ne $die_width || $height ne $die_height} {
    fault "LEF: mbd is a [$master getType] of $width x $height um, the die is $die_width x $die_height um"
  }
  puts "LEF: mbd is a [$master getType] of $width x $height um, as the die"

  # Signal pins: on the die's edge, each the routed DEF's shape
  set found [dict create]
  set sides [dict create]
  set supplies [dict create]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] \
            [$box yMax]] {microns_of $value $dbu}]]
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supplies $name [list [$mterm getSigType] $boxes]
      continue
    }
    dict set found $name [string tolower [$mterm getIoType]]
    if {[llength $boxes] != 1} {
      fault "LEF: $name has [llength $boxes] shapes"
      continue
    }
    lassign [lindex $boxes 0] layer x1 y1 x2 y2
    set side [expr {$x1 == 0 ? "west" : $x2 == $width ? "east" : $y1 == 0 ? "south" : $y2 == $height ? "north" : ""}]
    if {$side eq ""} {
      fault "LEF: $name lies off the edge, on $layer at ($x1 $y1) ($x2 $y2)"
    }
    dict lappend sides "$side $layer" $name
    if {![dict exists $placed $name]} {
      fault "LEF: $name is not a pin of the routed DEF"
    } elseif {[dict get $placed $name] ne [lindex $boxes 0]} {
      fault "LEF: $name is [lindex $boxes 0], the routed DEF has [dict get $placed $name]"
    }
  }
  compare_ports "LEF [file tail $handoff/mbd.lef]" $expected $found
  foreach key [lsort [dict keys $sides]] {
    puts [format "  %-18s %3d pins" $key [llength [dict get $sides $key]]]
  }

  # Supplies: VDD and VSS on the TopMetal1 stripes
  foreach {name type} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $name]} {
      fault "LEF: no supply pin $name"
      continue
    }
    lassign [dict get $supplies $name] sig_type boxes
    set layers [lsort -unique [lmap box $boxes {lindex $box 0}]]
    if {$sig_type ne $type || $layers ne "TopMetal1"} {
      fault "LEF: $name is $sig_type on $layers"
    }
    puts [format "  %-18s %3d stripes on %s" $name [llength $boxes] $layers]
  }

  # Obstructions: the whole die on Metal1 to Metal5 and TopMetal1, nothing above
  set blocked {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns_of $value $dbu}]
    if {$corners eq [list 0.000 0.000 $width $height]} {
      lappend blocked $layer
    } else {
      fault "LEF: an obstruction on $layer covers only part of the die"
    }
  }
  if {[lsort $blocked] ne [lsort {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}]} {
    fault "LEF: the die is blocked on [lsort $blocked]"
  }
  puts "  obstructions over the die on [join [lsort $blocked] {, }]"

  # Timing models: one cell each, its ports as the RTL's
  foreach model [lsort [glob $handoff/mbd_*.lib]] {
    set library [file rootname [file tail $model]]
    read_liberty $model
    set cell [get_lib_cells -quiet $library/mbd]
    if {![llength $cell]} {
      fault "[file tail $model]: no cell mbd in library $library"
      continue
    }
    set found [dict create]
    foreach pin [get_lib_pins -of_objects $cell] {
      if {[$pin is_bus]} continue
      dict set found [get_name $pin] [get_property $pin direction]
    }
    compare_ports "Liberty [file tail $model]" $expected $found
  }
  finish "ports of the abstract and the timing models"
}

# Flat block from the hand-off netlist and parasitics, with the constraints of its models
set model_name $::env(MODEL)
set top_instance u_mbd
if {$::env(CHECK_STEP) eq "flat"} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_verilog $handoff/mbd.v
  suppress_message ORD 2011
  link_design mbd
  source $::env(FLOW_DIR)/setup.tcl
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  read_spef $handoff/mbd_$::env(CORNER_SUFFIX).spef

  # Every driver with a load has its parasitics
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set unloaded 0
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+/\S+)$} $line -> name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 0}]
    if {$loads || ([llength $net] && [llength [get_ports -quiet -of_objects $net]])} {
      fault "SPEF: $name drives a load without parasitics"
    } else {
      incr unloaded
    }
  }
  puts "SPEF mbd_$::env(CORNER_SUFFIX).spef: every loaded driver annotated, $unloaded drivers without a load"

  # The constraints as read, for their clocks, uncertainties and exceptions
  set written $check/flat_$model_name.sdc
  write_sdc -digits 6 $written
  set in [open $written]
  set lines [split [string map [list "\\\n" " "] [read $in]] \n]
  close $in
  set port_clocks {}
  set masters [dict create]
  set uncertainty [dict create]
  set bounded {}
  set top_lines {}
  foreach line $lines {
    if {[regexp {^create_clock -name (\S+) .*\[get_ports } $line -> clock]} {
      lappend port_clocks $clock
      lappend top_lines $line
    } elseif {[regexp {^create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{?([^\]\}]+)\}?\]} $line -> clock master]} {
      dict set masters $clock $master
    } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> side value clock]} {
      dict set uncertainty $clock $side $value
    } elseif {[regexp {^set_max_delay .*-from (.*)} $line -> from]} {
      regsub { -to .*} $from {} from
      foreach {match port} [regexp -all -inline {get_ports \{?([^\]\}]+)\}?\]} $from] {
        lappend bounded $port
      }
    } elseif {[regexp {^(set_case_analysis|set_load) .*\[get_ports } $line] || [regexp {^set_timing_derate } $line]} {
      lappend top_lines $line
    }
  }

  # A generated clock is timed at the top from its port master, with the periods between as a
  # multicycle path
  proc port_clock {clock} {
    while {$clock ni $::port_clocks} {
      if {![dict exists $::masters $clock]} {
        error "clock $clock comes from no port clock"
      }
      set clock [dict get $::masters $clock]
    }
    return $clock
  }
  proc cycles {clock} {
    set period [get_property [get_clocks $clock] period]
    set base [get_property [get_clocks [port_clock $clock]] period]
    return [expr {round($period / $base)}]
  }
  proc uncertainty {clock side} {
    return [dict get $::uncertainty $clock $side]
  }

  # Each port's worst path, and the delay that gives its model the same budget in the top: an
  # input's arrival, and for an output the delay that leaves its required time as it is. The
  # uncertainty of the block's capture clock is moved into the delay where the top's port clock
  # has another.
  set table [open $check/flat_$model_name.txt w]
  set delays {}
  set flat_worst [dict create setup 1e9 hold 1e9]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input" && [llength [get_property [sta::get_port_pin $port] clocks]]} continue
    foreach side {max min} {
      set check_side [expr {$side eq "max" ? "setup" : "hold"}]
      if {$direction eq "input"} {
        set path [find_timing_paths -from $port -path_delay $side]
      } else {
        set path [find_timing_paths -to $port -path_delay $side]
      }
      if {![llength $path]} continue
      set slack [get_property $path slack]
      dict set flat_worst $check_side [expr {min([dict get $flat_worst $check_side], $slack)}]
      if {$name in $bounded} {
        puts $table [format "%-18s %-6s %-5s %9.4f bounded" $name $direction $check_side $slack]
        continue
      }
      set capture [get_name [get_property $path endpoint_clock]]
      if {$direction eq "input"} {
        set launch [get_name [get_property $path startpoint_clock]]
        set clock [port_clock $launch]
        set delay [get_property [lindex [get_property $path points] 0] arrival]
        set shift [expr {[uncertainty $capture $check_side] - [uncertainty [port_clock $capture] $check_side]}]
        set delay [expr {$side eq "max" ? $delay + $shift : $delay - $shift}]
        lappend delays "set_input_delay -clock $clock -$side [format %.6f $delay] \[get_ports \{$name\}\]"
      } else {
        set clock [port_clock $capture]
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        set required [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
        if {$side eq "max"} {
          set edge [expr {[cycles $capture] * [get_property [get_clocks $clock] period]}]
          set delay [expr {$edge - [uncertainty $clock setup] - $required}]
        } else {
          set delay [expr {[uncertainty $clock hold] - $required}]
        }
        lappend delays "set_output_delay -clock $clock -$side [format %.6f $delay] \[get_ports \{$name\}\]"
      }
      set cycles [cycles $capture]
      if {$cycles > 1 && $side eq "max"} {
        set end [expr {$direction eq "input" ? "-from" : "-to"}]
        lappend delays "set_multicycle_path $cycles -setup $end \[get_ports \{$name\}\]"
        lappend delays "set_multicycle_path [expr {$cycles - 1}] -hold $end \[get_ports \{$name\}\]"
      }
      puts $table [format "%-18s %-6s %-5s %9.4f %s" $name $direction $check_side $slack $clock]
    }
  }

  # Forwarded clocks: their latency at the port, and their source at the top
  foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    foreach clock [get_property $pin clocks] {
      set name [get_name $port]
      set clock [get_name $clock]
      set master [port_clock $clock]
      set source [get_name [lindex [get_property [get_clocks $master] sources] 0]]
      lappend top_lines "create_generated_clock -name $clock -source \[get_ports \{$source\}\] -master_clock $master\
          -divide_by [cycles $clock] \[get_pins \{$top_instance/$name\}\]"
      foreach side {min max} {
        puts $table [format "%-18s clock  %-5s %9.4f %s" $name $side [get_property $pin arrival_${side}_rise] $master]
      }
    }
  }
  close $table
  puts [format "flat: worst slack at a port, setup %.3f ns, hold %.3f ns" [dict get $flat_worst setup] [dict get $flat_worst hold]]
  if {![llength $delays]} {
    fault "flat: no port is timed"
  }

  set top_sdc [open $check/top_$model_name.sdc w]
  puts $top_sdc [join $top_lines \n]
  foreach clock $port_clocks {
    foreach side {setup hold} {
      puts $top_sdc "set_clock_uncertainty -$side [uncertainty $clock $side] $clock"
    }
  }
  puts $top_sdc "set_propagated_clock \[all_clocks\]"
  puts $top_sdc [join $delays \n]
  close $top_sdc
  finish "netlist and parasitics for the model mbd_$model_name"
}

# The abstract and the model in a top of their own, under the block's budgets
if {$::env(CHECK_STEP) eq "top"} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_lef $handoff/mbd.lef
  read_liberty $handoff/mbd_$model_name.lib

  # A top that passes every port of the RTL straight to the block
  set ports [rtl_ports $::env(RTL_TOP)]
  set directions [dict create]
  set ranges [dict create]
  dict for {bit direction} $ports {
    set name $bit
    if {[regexp {^(\w+)\[(\d+)\]$} $bit -> name index]} {
      dict lappend ranges $name $index
    }
    dict set directions $name $direction
  }
  set netlist $check/mbd_top.v
  set out [open $netlist w]
  puts $out "module mbd_top ([join [dict keys $directions] {, }]);"
  dict for {name direction} $directions {
    set range ""
    if {[dict exists $ranges $name]} {
      set bits [dict get $ranges $name]
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    puts $out "  $direction $range$name;"
  }
  puts $out "  mbd $top_instance ([join [lmap name [dict keys $directions] {format ".%s(%s)" $name $name}] {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $netlist
  link_design mbd_top

  # Floorplan: the block 100 um inside the die, its supply pins joined to the top's nets
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster mbd]
  set dbu [$block getDbUnitsPerMicron]
  set margin 100.0
  set width [expr {[$master getWidth] / double($dbu) + 2 * $margin}]
  set height [expr {[$master getHeight] / double($dbu) + 2 * $margin}]
  initialize_floorplan -site CoreSite -die_area "0 0 $width $height" -core_area "10 10 [expr {$width - 10}] [expr {$height - 10}]"
  place_inst -name $top_instance -origin "$margin $margin" -status FIRM
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set instance [$block findInst $top_instance]
  foreach {pin net} {VDD VDD VSS VSS} {
    set iterm [$instance findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
      fault "top: the block's $pin is not on $net"
    }
  }
  set box [$instance getBBox]
  puts [format "top: %s placed at (%.2f %.2f) to (%.2f %.2f) um, %d signal pins linked" $top_instance \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
      [expr {[$box yMax] / double($dbu)}] [llength [get_pins $top_instance/*]]]

  # Each port's slack through the model against the flat block's, and the forwarded clocks' latency
  read_sdc $check/top_$model_name.sdc
  # The model may read a little more slack than the flat block, and somewhat less where it loses
  # the common clock path of a launch and a capture
  set optimism [expr {double($::env(SLACK_OPTIMISM))}]
  set pessimism [expr {double($::env(SLACK_PESSIMISM))}]
  set in [open $check/flat_$model_name.txt]
  set rows [split [string trim [read $in]] \n]
  close $in
  set compared 0
  set extremes [dict create above {0.0 none} below {0.0 none}]
  set model_worst [dict create setup 1e9 hold 1e9]
  foreach row $rows {
    lassign $row name direction side value clock
    if {$direction eq "clock"} {
      set model [get_property [get_pins $top_instance/$name] arrival_${side}_rise]
      set what "$name $side latency"
      puts [format "top: %s %.3f ns through the model, %.3f ns flat" $what $model $value]
    } elseif {$clock eq "bounded"} {
      puts [format "%-18s %-6s %-5s flat %8.3f, a bound from the port inside the block, not in the model" $name $direction $side $value]
      continue
    } else {
      set path_delay [expr {$side eq "setup" ? "max" : "min"}]
      if {$direction eq "input"} {
        set path [find_timing_paths -from [get_ports $name] -path_delay $path_delay]
      } else {
        set path [find_timing_paths -to [get_ports $name] -path_delay $path_delay]
      }
      if {![llength $path]} {
        fault "$name: $side is timed in the flat block, not through the model"
        continue
      }
      set model [get_property $path slack]
      set what "$name $side slack"
      dict set model_worst $side [expr {min([dict get $model_worst $side], $model)}]
    }
    set difference [expr {$model - $value}]
    incr compared
    set sense [expr {$difference > 0 ? "above" : "below"}]
    if {abs($difference) > abs([lindex [dict get $extremes $sense] 0])} {
      dict set extremes $sense [list $difference $what]
    }
    if {$difference > $optimism || $difference < -$pessimism} {
      fault [format "%s: %.3f ns through the model, %.3f ns flat" $what $model $value]
    }
  }
  puts [format "top: %d figures compared, the model at most %.3f ns above the flat block (%s) and %.3f ns below (%s)" \
      $compared {*}[dict get $extremes above] {*}[dict get $extremes below]]
  puts [format "top: worst slack through the model, setup %.3f ns, hold %.3f ns" \
      [dict get $model_worst setup] [dict get $model_worst hold]]
  foreach side {setup hold} {
    if {[dict get $model_worst $side] < 0} {
      fault "top: the model misses $side at a port"
    } elseif {[dict get $model_worst $side] == 1e9} {
      fault "top: no port is timed for $side"
    }
  }
  finish "the model mbd_$model_name in a top"
}

error "CHECK_STEP is views, flat or top"
