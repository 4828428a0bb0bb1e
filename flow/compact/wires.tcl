# Longest register-to-register spans and the SRAM read wires of the routed derivative, at one corner
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clocks.tcl
load_stage 6_final 1
set_routing_layers -signal $signal_layers -clock $signal_layers
extract_parasitics {*}[extraction_args $::env(CORNERS)] -for_timing
read_constraints_again

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [centre [$iterm getInst]]
  }
  return [list [microns $x] [microns $y]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Worst setup path of every register and SRAM input, with the span from its start to its end
set spans {}
foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $start is_port] || [get_property $end is_port]} continue
  set from [[block] findInst [get_full_name [get_cells -of_objects $start]]]
  set to [[block] findInst [get_full_name [get_cells -of_objects $end]]]
  if {$from eq "NULL" || $to eq "NULL"} continue
  set span [distance [centre $from] [centre $to]]
  set launch [expr {max([get_property $start arrival_max_rise], [get_property $start arrival_max_fall])}]
  set delay [expr {[get_property $path arrival] - $launch}]
  lappend spans [list $span [get_full_name $start] [get_full_name $end] [get_property $path slack] $delay]
}

# SRAM read: every DOUT pin to the register that captures it
set reads {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set paths [find_timing_paths -from [get_pins $pin] -path_delay max]
    if {![llength $paths]} continue
    set end [get_property [lindex $paths 0] endpoint]
    set capture [[block] findInst [get_full_name [get_cells -of_objects $end]]]
    lappend reads [list [distance [pin_point $iterm] [centre $capture]] $pin [get_full_name $end] \
        [get_property [lindex $paths 0] slack]]
  }
}

set out [open $::env(REPORT_FILE) w]
puts $out "# [file tail $::env(SDC_FILE)] at $::env(CORNERS): span (um), start, end, slack (ns)"
puts $out "longest register-to-register spans, with the data delay from the launch pin"
foreach entry [lrange [lsort -real -decreasing -index 0 $spans] 0 9] {
  lassign $entry span start end slack delay
  puts $out [format "  %7.1f  %s -> %s  delay %.3f slack %.3f" $span $start $end $delay $slack]
}
puts $out "SRAM DOUT to capture register, longest of each macro"
set worst [dict create]
foreach entry $reads {
  set macro [lindex [split [lindex $entry 1] /] 0]
  if {![dict exists $worst $macro] || [lindex $entry 0] > [lindex [dict get $worst $macro] 0]} {
    dict set worst $macro $entry
  }
}
foreach macro [lsort [dict keys $worst]] {
  lassign [dict get $worst $macro] span pin end slack
  puts $out [format "  %7.1f  %s -> %s  slack %.3f" $span $pin $end $slack]
}
set tightest [lindex [lsort -real -index 3 $reads] 0]
puts $out [format "tightest read: %s -> %s, %.1f um, slack %.3f" [lindex $tightest 1] [lindex $tightest 2] \
    [lindex $tightest 0] [lindex $tightest 3]]
close $out
puts "wires: [llength $spans] paths, [llength $reads] SRAM outputs"
