# Reference register of each port budget in one mode at one corner, as the endpoint slack step sees it
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clocks.tcl

set candidates 5
if {[llength $corners] != 1} {
  error "port reference: one corner a session, not $corners"
}

read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::platform/setRC.tcl
set_routing_layers -signal $::signal_layers -clock $::signal_layers
extract_parasitics {*}[extraction_args $::env(CORNERS)] -for_timing
read_constraints_again

# Early and late arrival of the clock's rising edge at a register clock pin, empty where it has none
proc edge_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set name [get_name $clock]
  if {![regexp "\\($name \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    return {}
  }
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  return [list [expr {$early - $rise}] [expr {$late - $rise}]]
}

# The constraints' sinks of a clock: rising-edge registers, without macros and without cells that
# drive a clock (gates and the divider)
proc budget_sinks {clock} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    set drives_clock 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} continue
    set times [edge_arrival $pin $clock]
    if {[llength $times]} {
      dict set found [get_full_name $pin] $times
    }
  }
  return $found
}

# The buffer that drives a clock pin and the clock gate nearest ahead of it
proc branch {name} {
  set split [string last / $name]
  set inst [[block] findInst [string range $name 0 $split-1]]
  set net [[$inst findITerm [string range $name $split+1 end]] getNet]
  set driver [$net getFirstOutput]
  set leaf [expr {$driver eq "NULL" ? "none" : [[$driver getInst] getName]}]
  set gate [lindex [net_gates $net] 0]
  return [string map {\\ {}} "leaf $leaf gate [expr {$gate eq "" ? "none" : $gate}]"]
}

proc ns {value} {
  return [format %.6f $value]
}

set text [read [open $::env(SDC_FILE)]]
set budgets [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]$} $text]
if {![llength $budgets]} {
  error "port reference: $::env(SDC_FILE) sets no budget with at_mean_arrival"
}

set out [open $::env(REPORT_FILE) w]
puts $out "# port budget references, in ns: [file tail $::env(SDC_FILE)] at $::env(CORNERS), $::env(START_DB)"
foreach {match variable name} $budgets {
  set clock [lindex [get_clocks $name] 0]
  set words [set ::$variable]
  set at [lsearch -exact $words -reference_pin]
  set sinks [budget_sinks $clock]
  if {$at < 0} {
    puts $out "budget $variable clock $name reference none sinks [dict size $sinks]"
    continue
  }
  set reference [get_full_name [lindex $words $at+1]]
  if {![dict size $sinks]} {
    error "port reference: $name has a reference pin but no sink"
  }

  # Rank as the constraints do: nearest the mean of the midpoints, then by name
  set mids {}
  dict for {pin times} $sinks {
    dict set mids $pin [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $mids]] / [dict size $mids]}]
  set ranked [lsort -real -index 0 [lsort -index 1 [lmap {pin mid} $mids { list [expr {abs($mid - $mean)}] $pin }]]]
  set rank [expr {[lsearch -exact -index 1 $ranked $reference] + 1}]
  if {$rank == 0} {
    error "port reference: $reference, the reference of $name, is no sink of it"
  }

  lassign [dict get $sinks $reference] early late
  set mid [dict get $mids $reference]
  puts $out "budget $variable clock $name reference $reference early [ns $early] late [ns $late] mid [ns $mid]\
      mean [ns $mean] offset [ns [expr {$mid - $mean}]] sinks [dict size $sinks] rank $rank [branch $reference]"

  # The gap is how much farther from the mean a candidate lies than the reference
  set first [lindex $ranked 0 0]
  for {set index 1} {$index <= $candidates && $index < [llength $ranked]} {incr index} {
    lassign [lindex $ranked $index] off pin
    lassign [dict get $sinks $pin] early late
    puts $out "candidate $variable rank [expr {$index + 1}] pin $pin early [ns $early] late [ns $late]\
        mid [ns [dict get $mids $pin]] offset [ns [expr {[dict get $mids $pin] - $mean}]] gap [ns [expr {$off - $first}]]\
        [branch $pin]"
  }
}
close $out
