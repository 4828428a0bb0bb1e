# Clock tree measurements and the adjustments made on them after the tree is built

set domain_muxes {
  core u_clocking.u_core_clock_mux.u_cell
  mac u_clocking.u_mac_clock_mux.u_cell
  eb u_clocking.u_eb_clock_mux.u_cell
  ring u_clocking.u_ring_clock_mux.u_cell
  s6 u_clocking.u_s6_clock_mux.u_cell
}

# Clock gates between a clock net and its domain's mux, nearest first
proc net_gates {net} {
  set gates {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return $gates
}

# Domain of a clock net: back through buffers, inverters and clock gates to a domain's mux
proc net_domain {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    dict for {domain mux} $::domain_muxes {
      if {[$inst getName] eq $mux} {
        return $domain
      }
    }
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc arrival {name} {
  set object [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
  set value [get_property $object arrival_max_rise]
  if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# Clock sinks as {{domain kind} {pin ...}}, kind registers or macros. Only scan flops and SRAM clock
# pins count: the divider, the clock gates and the lockup latches, which open on the falling edge,
# are left out.
proc clock_sinks {} {
  set memo [dict create]
  set sinks [dict create]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pins {A_CLK B_CLK}
      set kind macros
    } elseif {[string match sg13g2_sdf* [$master getName]]} {
      set pins CLK
      set kind registers
    } else {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {![dict exists $memo $net]} {
        dict set memo $net [net_domain $net]
      }
      set domain [dict get $memo $net]
      if {$domain ne ""} {
        dict lappend sinks "$domain $kind" "[$inst getName]/$pin"
      }
    }
  }
  return $sinks
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# {registers {arrivals} macros {arrivals}} of one domain
proc domain_arrivals {sinks domain} {
  set found {registers {} macros {}}
  foreach kind {registers macros} {
    if {![dict exists $sinks "$domain $kind"]} continue
    foreach name [dict get $sinks "$domain $kind"] {
      set time [arrival $name]
      if {$time ne ""} {
        dict lappend found $kind $time
      }
    }
  }
  return $found
}

proc report_domains {title} {
  set sinks [clock_sinks]
  puts "clocks: $title"
  set joint {}
  foreach domain {core s6 mac eb ring} {
    set times [domain_arrivals $sinks $domain]
    set registers [dict get $times registers]
    set macros [dict get $times macros]
    set all [concat $registers $macros]
    if {![llength $registers]} continue
    if {$domain in {core s6}} {
      lappend joint {*}$all
    }
    set line [format "  %-5s %4d registers mean %.3f, %.3f to %.3f" $domain [llength $registers] \
        [mean $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
    if {[llength $macros]} {
      append line [format ", %d SRAM pins %.3f to %.3f" [llength $macros] \
          [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
    }
    append line [format ", skew %.3f" [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    puts $line
  }
  puts [format "  core and s6 together: skew %.3f, latest %.3f" \
      [expr {[tcl::mathfunc::max {*}$joint] - [tcl::mathfunc::min {*}$joint]}] [tcl::mathfunc::max {*}$joint]]
}

proc report_clock_sinks {file} {
  set sinks [clock_sinks]
  set out [open $file w]
  dict for {key names} $sinks {
    lassign $key domain kind
    foreach name $names {
      puts $out [format "%-5s %-9s %8s %s" $domain $kind [arrival $name] $name]
    }
  }
  close $out
}

proc register_mean {domain} {
  return [mean [dict get [domain_arrivals [clock_sinks] $domain] registers]]
}

# The buffers behind a domain's mux, in front of which its root is padded. The tree builder can
# split the root at the mux (run F42: two buffers on clk_core's mux net, and the pads in front of
# one of them left half the core registers 0.4 ns early), so all of them take the same pads.
proc root_buffer_pins {domain} {
  set mux [[block] findInst [dict get $::domain_muxes $domain]]
  set pins {}
  foreach iterm [[[$mux findITerm X] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      lappend pins [$inst getName]/A
    }
  }
  if {![llength $pins]} {
    error "no buffer behind the $domain clock mux"
  }
  return $pins
}

# Clock paths are padded with plain buffers, whose delay follows the trees' from corner to corner;
# a delay cell that matches at the slow corner is 0.3 ns off at the fast one
set padding_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# The earlier of clk_core and clk_s6 is padded at its root until the register means agree within
# 30 ps. A level whose core tree ends near the insertion limit can leave them further apart
# (CORE_S6_BALANCE, in ns), spending skew that the 0.6 ns bound still allows.
proc balance_core_and_s6 {} {
  set tolerance [expr {[info exists ::env(CORE_S6_BALANCE)] ? $::env(CORE_S6_BALANCE) : 0.03}]
  if {[register_mean s6] > [register_mean core]} {
    pad_domain core [root_buffer_pins core] s6 "" $tolerance
  } else {
    pad_domain s6 [root_buffer_pins s6] core "" $tolerance
  }
}

# Takes out a buffer, its loads going back onto its input net
proc unbuffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [microns $x] [microns $y]]
}

# Registers that launch into or capture from one port (A or B) of a macro, straight or through
# buffers that repair put in
proc interface_registers {inst port} {
  set found [dict create]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match ${port}_* $pin] || [string match *CLK $pin]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set frontier [list $net]
    for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
      set next {}
      foreach net $frontier {
        if {[$iterm isInputSignal]} {
          set driver [$net getFirstOutput]
          set others [expr {$driver eq "NULL" ? {} : [list $driver]}]
        } else {
          set others {}
          foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
              lappend others $load
            }
          }
        }
        foreach other $others {
          set cell [$other getInst]
          set master [[$cell getMaster] getName]
          if {[string match sg13g2_sdf* $master]} {
            dict set found "[$cell getName]/CLK" 1
          } elseif {[regexp {^sg13g2_(buf|inv)} $master]} {
            set through [expr {[$iterm isInputSignal] ? [$cell findITerm A] : [$cell findITerm X]}]
            if {$through eq "NULL"} {
              set through [$cell findITerm Y]
            }
            if {$through ne "NULL" && [$through getNet] ne "NULL"} {
              lappend next [$through getNet]
            }
          }
        }
      }
      set frontier $next
    }
  }
  return [dict keys $found]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Tree nets of a domain behind the same clock gates (none for an SRAM), driven by a buffer and with
# room for one more load, as {net arrival x y} of the driving buffer. A tap behind another gate
# would stop the SRAM's clock whenever that gate closes.
proc tree_taps {domain {gates {}}} {
  set taps {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    if {[load_count $net] >= 8} continue
    if {[net_domain $net] ne $domain || [net_gates $net] ne $gates} continue
    set time [arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$time eq ""} continue
    lappend taps [list $net $time {*}[pin_location $driver]]
  }
  return $taps
}

# Moves a macro clock pin to its own leaf, a buffer fed from the tree net that brings its arrival
# nearest to the mean of its interface registers less the advance
proc advance_macro_clock {iterm advance} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set name "[$inst getName]/$pin"
  set domain [net_domain [$iterm getNet]]
  set times {}
  foreach register [interface_registers $inst [string index $pin 0]] {
    set cell [[block] findInst [file dirname $register]]
    if {[net_domain [[$cell findITerm CLK] getNet]] ne $domain} continue
    set time [arrival $register]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    puts "clocks: $name has no interface registers in $domain, left as built"
    return
  }
  set target [expr {[mean $times] - $advance}]
  lassign [pin_location $iterm] x y

  # Taps: estimated arrival of a buffer fed from the net, 0.15 ns of buffer and 0.4 ps per um of
  # wire; the four nearest the target are tried with each buffer size
  set ranked {}
  foreach tap [tree_taps $domain [net_gates [$iterm getNet]]] {
    lassign $tap net time tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance > 400} continue
    lappend ranked [list $net [expr {abs($time + 0.15 + 0.0004 * $distance - $target)}]]
  }
  if {![llength $ranked]} {
    puts "clocks: no tap near $name, left as built"
    return
  }
  set old_net [$iterm getNet]
  set tag [string map {. _} [file rootname [$inst getName]]]_[string tolower $pin]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $name] -location [list $x $y] \
      -buffer_name $tag -net_name $tag]
  set buffer [[block] findInst [get_full_name $buffer]]
  set input [$buffer findITerm A]
  set choice {}
  foreach tap [lrange [lsort -real -index 1 $ranked] 0 3] {
    set net [lindex $tap 0]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    foreach cell {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
      $buffer swapMaster [cell_master $cell]
      set miss [expr {abs([arrival $name] - $target)}]
      if {![llength $choice] || $miss < [lindex $choice 2]} {
        set choice [list $net $cell $miss]
      }
    }
  }
  lassign $choice net cell
  $input disconnect
  $input connect $net
  $buffer swapMaster [cell_master $cell]
  if {[load_count $old_net] == 0} {
    prune $old_net
  }
  estimate_parasitics -placement
  puts [format "clocks: %s at %.3f, %.3f ahead of %d registers (aim %.3f), fed from %s by %s" $name \
      [arrival $name] [expr {[mean $times] - [arrival $name]}] [llength $times] $advance [$net getName] $cell]
}

# The port driver of the forwarded clock moves to the sub-6 leaf net nearest the port that has room
proc forward_clock {driver root_net} {
  set driver [[block] findInst $driver]
  set port [[block] findBTerm clk_s6_out]
  set box [$port getBBox]
  set px [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set py [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set target [register_mean s6]
  set best {}
  foreach tap [tree_taps s6] {
    lassign $tap net time x y
    if {[$net getName] eq $root_net} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[[$iterm getInst] getMaster] getName]
      }
    }
    # only leaf nets, those that reach registers
    if {![llength [lsearch -all -glob $loads sg13g2_sdf*]]} continue
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {![llength $best] || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  set input [$driver findITerm A]
  set old_net [$input getNet]
  $input disconnect
  $input connect [lindex $best 0]
  # A level can put a buffer beside the leaf's own (FORWARD_AT_LEAF), so that the leaf sees a short
  # stub and that buffer takes the wire to the driver at the port. In build L25 the leaf drove that
  # wire itself, and its registers' clock pins slewed 242 ps at the typical corner. The driver stays
  # at the port, since a timing model reads a long wire on an output net 0.25 ns short (build L27).
  if {[info exists ::env(FORWARD_AT_LEAF)]} {
    lassign [[[[lindex $best 0] getFirstOutput] getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [$driver getName]/A] \
        -location [list [microns $x] [microns $y]] -buffer_name clk_s6_out_tap -net_name clk_s6_out_tap
    detailed_placement
  }
  set choice {}
  foreach cell {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
    $driver swapMaster [cell_master $cell]
    estimate_parasitics -placement
    set time [arrival clk_s6_out]
    set miss [expr {abs($time - $target)}]
    if {![llength $choice] || $miss < [lindex $choice 1]} {
      set choice [list $cell $miss]
    }
  }
  $driver swapMaster [cell_master [lindex $choice 0]]
  estimate_parasitics -placement
  puts [format "clocks: clk_s6_out at %.3f from %s by %s, sub-6 registers at %.3f" [arrival clk_s6_out] \
      [[lindex $best 0] getName] [lindex $choice 0] $target]
}

# Buffers in front of one or more pins until the domain's register mean comes within 30 ps of the
# reference domain's, or no cell brings it closer
proc pad_domain {domain pins reference {prefix ""} {tolerance 0.03}} {
  set cells $::padding_cells
  for {set step 0} {$step < 40} {incr step} {
    set gap [expr {[register_mean $reference] - [register_mean $domain]}]
    puts [format "clocks: %s registers %.3f ns ahead of %s registers" $domain $gap $reference]
    if {$gap < $tolerance} return
    set name ${prefix}${domain}_clock_delay_$step
    set inst [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [get_pins $pins] \
        -buffer_name $name -net_name $name]
    set inst [[block] findInst [get_full_name $inst]]
    set best {}
    foreach cell $cells {
      $inst swapMaster [cell_master $cell]
      estimate_parasitics -placement
      set left [expr {abs([register_mean $reference] - [register_mean $domain])}]
      if {![llength $best] || $left < [lindex $best 1]} {
        set best [list $cell $left]
      }
    }
    $inst swapMaster [cell_master [lindex $best 0]]
    estimate_parasitics -placement
    if {[lindex $best 1] >= abs($gap)} {
      unbuffer $inst
      estimate_parasitics -placement
      return
    }
  }
}

# The buffers on a functional clock's way from its port to its mux, nearest the mux first
proc port_path_stops {mux} {
  set stops {}
  set net [[[[block] findInst $mux] findITerm A0] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    lappend stops [pin_location [$inst findITerm A]]
    set net [[$inst findITerm A] getNet]
  }
  return $stops
}

# clk_scan from its port to each domain's mux: a strong buffer at the port, one at each mux and
# repeaters between. The tree builder puts the core mux at the middle of the core tree, up to 1 mm
# north of the south edge behind the bank column, and repeaters on the straight line to it were
# pushed into the channels between the banks, so that their wires went round the column and took
# 1.4 ns at the slow corner. The core and sub-6 muxes, which stand side by side, are reached along
# the way that the tree builder found for clk_core, with a repeater at each of its buffers. The
# others get repeaters at most 500 um apart on the straight line.
proc distribute_scan_clock {} {
  set port_net [[[block] findBTerm clk_scan] getNet]
  set box [[[block] findBTerm clk_scan] getBBox]
  set x [microns [$box xMin]]
  set y [microns [expr {[$box yMax] + [dbu 10]}]]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$port_net getName]] -location [list $x $y] \
      -buffer_name scan_clock_root -net_name scan_clock_root
  set root_x $x
  set root_y $y
  set core_stops [port_path_stops [dict get $::domain_muxes core]]
  dict for {domain mux} $::domain_muxes {
    set inst [[block] findInst $mux]
    lassign [pin_location [$inst findITerm A1]] x y
    if {$domain in {core s6}} {
      set stops [concat [list [list $x $y]] $core_stops]
    } else {
      set stops {}
      set hops [expr {int((abs($x - $root_x) + abs($y - $root_y)) / 500.0)}]
      for {set hop 0} {$hop <= $hops} {incr hop} {
        set share [expr {double($hop) / ($hops + 1)}]
        lappend stops [list [expr {$x + ($root_x - $x) * $share}] [expr {$y + ($root_y - $y) * $share}]]
      }
    }
    # With SCAN_STOP_MERGE set, a stop within that distance of the one before it, or of the root,
    # is left out, since clk_core's path can have its port buffer and mux side by side
    if {[info exists ::env(SCAN_STOP_MERGE)]} {
      set kept {}
      set last [list $root_x $root_y]
      foreach at [lreverse $stops] {
        if {abs([lindex $at 0] - [lindex $last 0]) + abs([lindex $at 1] - [lindex $last 1]) < $::env(SCAN_STOP_MERGE)} continue
        lappend kept $at
        set last $at
      }
      set stops [lreverse $kept]
    }
    set pin $mux/A1
    set hop 0
    foreach at $stops {
      set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $pin] -location $at \
          -buffer_name scan_clock_${domain}_$hop -net_name scan_clock_${domain}_$hop]
      set pin [get_full_name $buffer]/A
      incr hop
    }
  }
  estimate_parasitics -placement
}

# Cells of the clock network, held against the sizing and buffering of later repairs; a leaf driver
# that a repair shrank put 0.3 ns of skew into the core tree. The scan clock's own buffers, which
# lead to the muxes from a port, are found by name.
proc hold_clock_network {} {
  set held {}
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate|mux2|slgcp)} $master]} continue
    set output [lindex [lmap pin {X Y GCLK} {$inst findITerm $pin}] [lsearch -not [lmap pin {X Y GCLK} {$inst findITerm $pin}] NULL]]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    if {[net_domain [$output getNet]] ne "" || [string match scan_clock_* [$inst getName]]
        || [string match scan_*_clock_delay_* [$inst getName]]} {
      lappend held [$inst getName]
    }
  }
  set_dont_touch [get_cells $held]
  puts "clocks: [llength $held] clock cells held"
}
