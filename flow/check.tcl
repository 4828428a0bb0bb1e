# The placed block under one mode's constraints: constrained endpoints, legal macros, connected supplies
source $::env(FLOW_DIR)/setup.tcl
load_stage 3_3_place

set faults 0
proc fault {text} {
  puts "check: $text"
  incr ::faults
}

# Constraints: no endpoint, clock pin or generated clock left without timing, and no loop. A port on
# which a clock is created (the forwarded clk_s6_out) is a clock source, not a data endpoint.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
puts $report
set heading ""
foreach line [split $report \n] {
  if {[string match Warning:* $line]} {
    set heading $line
  } elseif {[string trim $line] ne "" && [string trim $line] ni $clock_sources} {
    fault "$heading [string trim $line]"
  }
}

# Crossings: every path between unrelated clocks ends under a bound, so none is timed as if the
# clocks kept a phase. The divided and forwarded clocks go with the clock that they come from.
set families {
  clk_core {clk_core clk_s6 clk_s6_out}
  clk_mac clk_mac
  clk_eb clk_eb
  clk_ring clk_ring
}
set defined {}
foreach clock [all_clocks] {
  lappend defined [get_name $clock]
}
foreach {from_family from_clocks} $families {
  foreach {to_family to_clocks} $families {
    if {$from_family eq $to_family} continue
    foreach from $from_clocks {
      foreach to $to_clocks {
        if {$from ni $defined || $to ni $defined} continue
        foreach end [find_timing_paths -from [get_clocks $from] -path_group $to -path_delay max \
            -group_path_count 10 -endpoint_path_count 1] {
          fault "crossing from $from to [get_full_name [$end pin]] has no bound"
        }
      }
    }
  }
}

# Macros: placed and fixed, in the core, on the manufacturing grid, R0 or MX, apart
set core [[block] getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fault "macro $name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fault "macro $name is [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fault "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Supplies: every supply pin on its net, and each net one connected grid
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fault "supply net $net: $message"
  }
}

puts "check: $faults faults"
if {$faults} {
  error "the placed block fails $faults checks"
}
