# Nets on the worst setup and hold path of listed endpoints, in one mode at one corner
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clocks.tcl

if {[llength $corners] != 1} {
  error "path nets: one corner a session, not $corners"
}

read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::platform/setRC.tcl
set_routing_layers -signal $::signal_layers -clock $::signal_layers
extract_parasitics {*}[extraction_args $::env(CORNERS)] -for_timing
read_constraints_again

proc find_endpoint {name} {
  if {[string first / $name] < 0} {
    return [get_ports -quiet $name]
  }
  return [get_pins -quiet $name]
}

# The list: "endpoint PIN" lines, and "through PIN" lines whose fanout endpoints are traced as well
set endpoints [dict create]
set in [open $::env(ENDPOINTS_FILE)]
set number 0
while {[gets $in line] >= 0} {
  incr number
  if {[string match #* $line] || ![llength $line]} continue
  lassign $line kind name
  if {[llength $line] != 2 || $kind ni {endpoint through}} {
    error "path nets: $::env(ENDPOINTS_FILE):$number is no endpoint or through line: $line"
  }
  set object [find_endpoint $name]
  if {[llength $object] != 1} {
    error "path nets: $::env(ENDPOINTS_FILE):$number names no pin or port of the design: $name"
  }
  if {$kind eq "endpoint"} {
    dict set endpoints [get_full_name $object] listed
    continue
  }
  foreach pin [get_fanout -from $object -endpoints_only -flat] {
    set full [get_full_name $pin]
    if {![dict exists $endpoints $full]} {
      dict set endpoints $full "fanout of $name"
    }
  }
}
close $in

# A port's pin has no net of its own in the timer: its net carries the port's name
proc net_name {pin} {
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    return [get_full_name $pin]
  }
  return [get_full_name $net]
}

# The slew at a data pin is the worst over its cell's inputs, so a side input whose slew moved
# moves the path too. From each side input we walk back over the input with the worst slew,
# up to side_levels nets, and stop at a register, a macro or a port.
set side_levels 3

proc sequential {instance} {
  if {[get_property $instance is_macro]} {
    return 1
  }
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      return 1
    }
  }
  return 0
}

proc input_pins {instance} {
  return [get_pins -of_objects $instance -filter "direction == input"]
}

proc write_side {out pin side} {
  set property [expr {$side eq "setup" ? "slew_max" : "slew_min"}]
  for {set level 0} {$level < $::side_levels} {incr level} {
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} {
      return
    }
    puts $out "point side [get_full_name $pin] [get_full_name $net]"
    set driver ""
    foreach candidate [get_pins -of_objects $net] {
      if {[$candidate is_driver]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || [sequential [$driver instance]]} {
      return
    }
    set next ""
    foreach input [input_pins [$driver instance]] {
      set slew [get_property $input $property]
      if {$next eq "" || ($side eq "setup" ? $slew > $worst : $slew < $worst)} {
        set next $input
        set worst $slew
      }
    }
    if {$next eq ""} {
      return
    }
    set pin $next
  }
}

proc ns {time} {
  return [format %.6f [sta::time_sta_ui $time]]
}

# One path: the data points, the launch clock's pins ahead of them, the capture clock's, and the
# side inputs of the cells on the data path
proc write_path {out name side object} {
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  set worst ""
  foreach path_end [find_timing_paths -to $object -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    puts $out "endpoint $name $side INF"
    return
  }
  puts $out "endpoint $name $side [ns [$worst slack]]"
  set data {}
  foreach point [$worst points] {
    set pin [$point pin]
    dict set data [get_full_name $pin] 1
    puts $out "point data [get_full_name $pin] [net_name $pin]"
  }
  foreach pin [[$worst path] pins] {
    if {![dict exists $data [get_full_name $pin]]} {
      puts $out "point launch [get_full_name $pin] [net_name $pin]"
    }
  }
  set capture [$worst target_clk_path]
  if {$capture ne "NULL" && $capture ne ""} {
    foreach pin [$capture pins] {
      puts $out "point capture [get_full_name $pin] [net_name $pin]"
    }
  }
  foreach point [lrange [$worst points] 0 end-1] {
    set pin [$point pin]
    if {[$pin is_top_level_port] || ![$pin is_load] || [sequential [$pin instance]]} continue
    foreach input [input_pins [$pin instance]] {
      if {![dict exists $data [get_full_name $input]]} {
        write_side $out $input $side
      }
    }
  }
}

set out [open $::env(REPORT_FILE) w]
puts $out "# worst path nets: [file tail $::env(SDC_FILE)] at $::env(CORNERS), $::env(START_DB)"
dict for {name reason} $endpoints {
  set object [find_endpoint $name]
  puts $out "# $name: $reason"
  write_path $out $name setup $object
  write_path $out $name hold $object
}
close $out
puts "path nets: [dict size $endpoints] endpoints traced, [file tail $::env(SDC_FILE)] at $::env(CORNERS)"
