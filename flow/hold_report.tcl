# Hold endpoints of the routed block by cause, one mode at one corner
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clocks.tcl

if {![regexp {func|shift} [file tail $::env(SDC_FILE)] mode] || [llength $corners] != 1} {
  error "hold report: needs a func or shift constraint file and one corner, got $::env(SDC_FILE) at $corners"
}
set corner $corners
set name 6_hold_classes_${mode}_$corner

load_stage 6_final 1
set spef [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : "$results/6_final.spef"}]
read_spef $spef
read_constraints_again

# SRAMs and lockup latches
set macros [dict create]
set lockups {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] 1
  } elseif {[string match scan_lockup_* [$inst getName]] && [$inst findITerm GATE_N] ne "NULL"} {
    lappend lockups [$inst getName]
  }
}
set lockups [lsort -dictionary $lockups]

# Cause of a hold endpoint as {class kind}. Ports come before crossings, because an input timed
# to the forwarded clk_s6_out and captured on clk_s6 is a port budget, not a domain crossing.
proc hold_class {start end start_clock end_clock} {
  if {![regexp {^(.*)/([^/]+)$} $end -> cell pin]} {
    set cell ""
    set pin ""
  }
  # Spare cells (release 1.2) are a class of their own: tied off, no hold fix
  if {[string match spare_g* $cell]} {
    return {spare {tied spare}}
  }
  set start_cell [expr {[regexp {^(.*)/[^/]+$} $start -> found] ? $found : ""}]
  if {[dict exists $::macros $cell]} {
    if {[regexp {^[AB]_DIN} $pin]} {
      return {sram data}
    } elseif {[regexp {^[AB]_ADDR} $pin]} {
      return {sram address}
    }
    return {sram {enable and mask}}
  }
  if {$pin eq "D" && [string match scan_lockup_* $cell]} {
    return {lockup {flop to latch}}
  }
  if {$pin in {SCD SCE}} {
    if {$start_cell eq ""} {
      return {scan {port to flop}}
    } elseif {[string match scan_lockup_* $start_cell]} {
      return {scan {latch to flop}}
    }
    return {scan {flop to flop}}
  }
  if {$start_cell eq "" || $cell eq ""} {
    set kind [expr {$start_cell eq "" ? "from input" : "to output"}]
    if {$start_clock ne $end_clock} {
      append kind ", two clocks"
    }
    return [list port $kind]
  }
  if {$start_clock ne $end_clock} {
    return [list crossing "$start_clock to $end_clock"]
  }
  return [list other $pin]
}

proc clock_name {clock} {
  return [expr {$clock eq "" ? "none" : [get_name $clock]}]
}

# Every hold endpoint, its worst path
set ends [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {[dict exists $ends $end] && [lindex [dict get $ends $end] 0] <= $slack} continue
  set start [get_full_name [get_property $path startpoint]]
  set start_clock [clock_name [get_property $path startpoint_clock]]
  set end_clock [clock_name [get_property $path endpoint_clock]]
  dict set ends $end [list $slack $start {*}[hold_class $start $end $start_clock $end_clock]]
}

# Counts by class and by kind
set classes {sram lockup scan crossing port other spare}
set slacks [dict create]
foreach class $classes {
  dict set slacks $class {}
}
dict for {end record} $ends {
  lassign $record slack start class kind
  dict lappend slacks $class $slack
  dict lappend slacks "$class $kind" $slack
}

proc figures {values} {
  set within50 0
  set within100 0
  foreach value $values {
    incr within50 [expr {$value <= 0.050}]
    incr within100 [expr {$value <= 0.100}]
  }
  set worst none
  if {[llength $values]} {
    set worst [format %.3f [tcl::mathfunc::min {*}$values]]
  }
  return [list [llength $values] $worst $within50 $within100]
}

set summary [open $reports/$name.txt w]
foreach class $classes {
  lassign [figures [dict get $slacks $class]] count worst within50 within100
  puts $summary "class $class ends $count worst $worst within50 $within50 within100 $within100"
}
close $summary

set out [open $reports/$name.rpt w]
puts $out "Hold endpoints, $mode mode at the $corner corner: $::env(SDC_FILE), parasitics from $spef"
puts $out "Slack in ns, one worst path for each endpoint\n"
puts $out [format "%-10s %-22s %6s %8s %9s %10s" class kind ends worst "<= 50 ps" "<= 100 ps"]
foreach class $classes {
  puts $out [format "%-10s %-22s %6d %8s %9d %10d" $class all {*}[figures [dict get $slacks $class]]]
  foreach key [lsort [dict keys $slacks "$class *"]] {
    puts $out [format "%-10s %-22s %6d %8s %9d %10d" "" [lrange $key 1 end] {*}[figures [dict get $slacks $key]]]
  }
}

# Endpoints within 50 ps
set close {}
dict for {end record} $ends {
  lassign $record slack start class
  if {$slack <= 0.050} {
    lappend close [list $slack $class $start $end]
  }
}
puts $out "\nEndpoints within 50 ps: [llength $close]"
puts $out [format "%-10s %8s  %s" class slack "start -> end"]
foreach item [lsort -real -index 0 $close] {
  lassign $item slack class start end
  puts $out [format "%-10s %8.3f  %s -> %s" $class $slack $start $end]
}

# Lockup latches. Each D pin lies on a chain, so shift must time its hold.
set unchecked {}
puts $out "\nLockup latch D pins: [llength $lockups]"
foreach latch $lockups {
  set path [lindex [find_timing_paths -to [get_pins $latch/D] -path_delay min -sort_by_slack] 0]
  if {$path ne ""} {
    puts $out [format "  %-18s %8.3f  from %s" $latch/D [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
  } else {
    puts $out [format "  %-18s %8s" $latch/D "no hold check"]
    lappend unchecked $latch/D
  }
}

# Scan chains from each scan_in, through the SCD pins and lockup latches in order. Repair has put
# buffers, delay cells and pairs of inverters between them.
proc chain_next {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
          lappend found $inst
        } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set domains [dict create]
proc domain {inst} {
  set pin [expr {[$inst findITerm GATE_N] ne "NULL" ? "GATE_N" : "CLK"}]
  set net [[$inst findITerm $pin] getNet]
  if {![dict exists $::domains $net]} {
    dict set ::domains $net [net_domain $net]
  }
  return [dict get $::domains $net]
}

set links [dict create]
set following [dict create]
puts $out "\nScan chains"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set flops 0
  while {1} {
    set next [chain_next $net]
    if {[llength $next] != 1} break
    set inst [lindex $next 0]
    set cell [string map {\\ ""} [$inst getName]]
    if {[dict exists $links $cell]} {
      error "hold report: chain $chain reaches $cell a second time"
    }
    dict set links $cell [list $chain $previous [domain $inst]]
    if {$previous ne ""} {
      dict set following $previous $cell
    }
    incr flops [expr {![string match scan_lockup_* $cell]}]
    set previous $cell
    set net [[$inst findITerm Q] getNet]
  }
  set end [expr {[llength $next] ? "forks into [llength $next] scan inputs" : "ends"}]
  puts $out "  chain $chain: $flops flops, $end after $previous"
}

# Worst hold slack on each chain by domain pair: flop to flop inside a domain, and at each change
# of domain flop to latch (the lockup D pin) and latch to flop
set rows [dict create]
dict for {end record} $ends {
  if {![regexp {^(.*)/([^/]+)$} $end -> cell pin] || ![dict exists $links $cell] || $pin ni {SCD D}} continue
  if {$pin eq "D" && ![string match scan_lockup_* $cell]} continue
  lassign [dict get $links $cell] chain previous domain
  if {$pin eq "D"} {
    set receiver [expr {[dict exists $following $cell] ? [lindex [dict get $links [dict get $following $cell]] 2] : "?"}]
    set key [list $chain "$domain>$receiver" "flop to latch"]
  } elseif {[string match scan_lockup_* $previous]} {
    set key [list $chain "[lindex [dict get $links $previous] 2]>$domain" "latch to flop"]
  } elseif {$previous eq ""} {
    set key [list $chain "scan_in>$domain" "port to flop"]
  } else {
    set key [list $chain "[lindex [dict get $links $previous] 2]>$domain" "flop to flop"]
  }
  dict lappend rows $key [lindex $record 0]
}
foreach latch $lockups {
  if {![dict exists $links $latch]} continue
  lassign [dict get $links $latch] chain previous domain
  set receiver [expr {[dict exists $following $latch] ? [lindex [dict get $links [dict get $following $latch]] 2] : "?"}]
  dict lappend rows [list $chain "$domain>$receiver" "flop to latch"]
}
puts $out [format "\n%5s  %-12s %-14s %6s %8s" chain domains kind ends worst]
foreach key [lsort -dictionary [dict keys $rows]] {
  lassign $key chain pair kind
  puts $out [format "%5s  %-12s %-14s %6d %8s" $chain $pair $kind {*}[lrange [figures [dict get $rows $key]] 0 1]]
}
set unchained 0
dict for {end record} $ends {
  if {[lindex $record 2] eq "scan" && ![dict exists $links [file dirname $end]]} {
    incr unchained
  }
}
puts $out "scan endpoints on no traced chain: $unchained"

# SRAM clock advance: each clock pin against the mean arrival at the registers whose paths reach
# that port's inputs
puts $out "\nSRAM clock pins, arrival (ns) against the registers that drive the port's inputs"
puts $out [format "%-42s %5s %8s %8s %8s %8s %8s" "clock pin" regs "reg mean" "reg min" "reg max" SRAM advance]
foreach macro [dict keys $macros] {
  set inst [[block] findInst $macro]
  foreach port {A B} {
    if {[$inst findITerm ${port}_CLK] eq "NULL"} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || ![string match ${port}_* $pin] || [string match *CLK $pin]} continue
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
      lappend inputs $macro/$pin
    }
    set times {}
    foreach start [get_fanin -to [get_pins $inputs] -startpoints_only -flat] {
      set start [get_full_name $start]
      if {![string match */CLK $start] || [dict exists $macros [file dirname $start]]} continue
      set time [arrival $start]
      if {$time ne ""} {
        lappend times $time
      }
    }
    set own [arrival $macro/${port}_CLK]
    if {![llength $times] || $own eq ""} {
      puts $out [format "%-42s %5d  no clocked registers or no clock" $macro/${port}_CLK [llength $times]]
      continue
    }
    set average [mean $times]
    puts $out [format "%-42s %5d %8.3f %8.3f %8.3f %8.3f %8.3f" $macro/${port}_CLK [llength $times] $average \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $own [expr {$average - $own}]]
  }
}

# clk_core and clk_s6, both ways
if {$mode eq "func"} {
  puts $out "\nPaths between clk_core and clk_s6"
  puts $out [format "%-22s %6s %8s %6s %8s" direction "setup" "worst" "hold" "worst"]
  foreach {from to} {clk_core clk_s6 clk_s6 clk_core} {
    set line [format "%-22s" "$from to $to"]
    foreach side {max min} {
      set values {}
      foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
          -group_path_count 1000000 -endpoint_path_count 1] {
        lappend values [get_property $path slack]
      }
      append line [format " %6d %8s" {*}[lrange [figures $values] 0 1]]
    }
    puts $out $line
  }
}

# Shift must check every lockup latch's D pin
if {[llength $unchecked]} {
  puts $out "\nLockup latch D pins without a hold check: [llength $unchecked]"
}
close $out
puts [read [open $reports/$name.txt]]
if {$mode eq "shift" && [llength $unchecked]} {
  puts "hold report: [llength $unchecked] of [llength $lockups] lockup latch D pins have no hold check in shift:\
      [join $unchecked {, }]"
  exit 1
}
