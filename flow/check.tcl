# The placed block under one mode's constraints: constrained endpoints, legal macros, connected supplies
source $::env(FLOW_DIR)/setup.tcl

# Exceptions are recorded as the constraints set them, for the check below
set exceptions {}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename ::$command ::constraint_$command
  proc ::$command {args} [string map [list @command@ $command] {
    lappend ::exceptions [list @command@ $args]
    uplevel 1 [list ::constraint_@command@ {*}$args]
  }]
}
# Uncertainties too
set uncertainties {}
rename ::set_clock_uncertainty ::constraint_set_clock_uncertainty
proc ::set_clock_uncertainty {args} {
  lappend ::uncertainties $args
  uplevel 1 [list ::constraint_set_clock_uncertainty {*}$args]
}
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

# Exceptions: each one names two different clocks, so that no path inside one clock loses its
# check unproven. Two cases inside one clock stand: the asynchronous reset inputs, which may reach
# only the first stages of their synchronizers, and a flop's D input while the mode's case analysis
# holds its SCE at 1, since the flop then takes SCD.
set asynchronous_inputs {rst_core_n rst_mac_n rst_eb_n rst_ring_n}
set value_options {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through -comment}
set flag_options {-setup -hold -rise -fall -ignore_clock_latency -start -end -reset_path}

proc clock_names {objects} {
  lmap clock $objects {get_name $clock}
}

# The clocks at an instance's clock pins
proc instance_clocks {inst} {
  set found {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ne "input"} continue
    foreach clock [get_property $pin clocks] {
      lappend found [get_name $clock]
    }
  }
  return [lsort -unique $found]
}

proc scan_data_taken {pin} {
  set inst [get_cells -of_objects $pin]
  if {[get_property $pin lib_pin_name] ne "D"} {
    return 0
  }
  set enable [get_pins -quiet [get_full_name $inst]/SCE]
  return [expr {[llength $enable] && [sta::pin_sim_logic_value $enable] eq "1"}]
}

set excepted_endpoints {}
foreach exception $exceptions {
  lassign $exception command words
  set options [dict create]
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in $value_options} {
      incr index
      dict set options $word [lindex $words $index]
    } elseif {$word in $flag_options} {
      dict set options $word 1
    } elseif {![string is double -strict $word] || $command eq "set_false_path"} {
      fault "$command: cannot read the argument $word"
    }
  }
  foreach option [dict keys $options] {
    if {$option ni {-from -to -hold -setup -ignore_clock_latency}} {
      fault "$command: the check does not read $option"
    }
  }
  set from [expr {[dict exists $options -from] ? [dict get $options -from] : {}}]
  set to [expr {[dict exists $options -to] ? [dict get $options -to] : {}}]
  set where "$command -from [lmap object [lrange $from 0 0] {get_full_name $object}][expr {[llength $from] > 1 ? " ..." : ""}]\
      -to [lmap object [lrange $to 0 0] {get_full_name $object}][expr {[llength $to] > 1 ? " ..." : ""}]"

  # Launch: clocks, a register group, or asynchronous input ports
  set sources {}
  foreach object $from {
    switch [sta::object_type $object] {
      Clock { lappend sources [list "clock [get_name $object]" [get_name $object]] }
      Instance { lappend sources [list [get_full_name $object] [instance_clocks $object]] }
      Port {
        if {[get_name $object] ni $asynchronous_inputs} {
          fault "$where: the port [get_name $object] is no asynchronous input"
        }
        lappend sources [list [get_name $object] asynchronous]
      }
      default { fault "$where: cannot read a -from object of type [sta::object_type $object]" }
    }
  }
  if {![llength $from]} {
    set sources [list [list "any clock" [clock_names [all_clocks]]]]
  }

  # Endpoints that the exception reaches
  set path_ends {}
  set scope [concat [expr {[llength $from] ? [list -from $from] : {}}] [expr {[llength $to] ? [list -to $to] : {}}]]
  foreach end [find_timing_paths {*}$scope -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set path_ends [lappend path_ends [get_full_name [get_property $end endpoint]]]
  }
  set path_ends [lsort -unique $path_ends]

  # Capture: clocks, or endpoints by the clocks of their registers
  set sinks {}
  foreach object $to {
    switch [sta::object_type $object] {
      Clock { lappend sinks [list "clock [get_name $object]" [get_name $object] {}] }
      Pin {
        if {[lsearch -exact -sorted $path_ends [get_full_name $object]] >= 0} {
          lappend sinks [list [get_full_name $object] [instance_clocks [get_cells -of_objects $object]] $object]
        }
      }
      default { fault "$where: cannot read a -to object of type [sta::object_type $object]" }
    }
  }

  # Pairs of launch and capture; without -to, the paths that the exception starts
  set pairs {}
  if {[llength $to]} {
    foreach source $sources {
      foreach sink $sinks {
        lappend pairs [concat $source $sink]
      }
    }
  } else {
    foreach end [find_timing_paths -from $from -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set start [get_full_name [get_property $end startpoint]]
      set launch [get_name [get_property $end startpoint_clock]]
      if {$start in $asynchronous_inputs} {
        set launch asynchronous
      }
      set pin [get_property $end endpoint]
      lappend pairs [list $start $launch [get_full_name $pin] [get_name [get_property $end endpoint_clock]] $pin]
    }
  }

  set ends $path_ends

  set same 0
  foreach pair $pairs {
    lassign $pair start launch_clocks name capture_clocks pin
    if {$launch_clocks eq "asynchronous"} {
      if {$pin eq "" || ![string match {*reset_sync.stage\[0\]*/D} $name]} {
        fault "$where: the asynchronous input $start reaches $name, which is no reset synchronizer's first stage"
      }
      continue
    }
    set shared {}
    foreach clock $capture_clocks {
      if {$clock in $launch_clocks} {
        lappend shared $clock
      }
    }
    if {![llength $shared] || ($pin ne "" && [scan_data_taken $pin])} continue
    fault "$where: $start to $name, both on [join $shared]"
    incr same
  }
  set ends [lsort -unique $ends]
  lappend excepted_endpoints {*}$ends
  puts [format "exceptions: %-100s %5d pins, %d pairs inside one clock" $where [llength $ends] $same]
}
puts "exceptions: [llength $exceptions] commands, [llength [lsort -unique $excepted_endpoints]] excepted endpoint pins"

# Uncertainty: a pin that is given an uncertainty of its own is given both -setup and -hold, each at
# least the figure of every clock that reaches the pin, so that no timer reads a side that is left
# out as zero and no pin lowers its clock's margin
set clock_uncertainty [dict create]
set pin_uncertainty [dict create]
set pin_objects [dict create]
foreach words $uncertainties {
  set sides {}
  set value ""
  set objects {}
  foreach word $words {
    if {$word in {-setup -hold}} {
      lappend sides [string range $word 1 end]
    } elseif {$value eq "" && [string is double -strict $word]} {
      set value $word
    } elseif {[string match -* $word] || [llength $objects]} {
      fault "set_clock_uncertainty: the check does not read $word"
    } else {
      set objects $word
    }
  }
  if {$value eq "" || ![llength $objects]} {
    fault "set_clock_uncertainty $words: the check finds no figure or no object"
  }
  if {![llength $sides]} {
    set sides {setup hold}
  }
  foreach object $objects {
    switch [sta::object_type $object] {
      Clock {
        foreach side $sides {
          dict set clock_uncertainty [get_name $object] $side $value
        }
      }
      Pin {
        set name [get_full_name $object]
        dict set pin_objects $name $object
        foreach side $sides {
          dict set pin_uncertainty $name $side $value
        }
      }
      default { fault "set_clock_uncertainty: cannot read an object of type [sta::object_type $object]" }
    }
  }
}
set pin_faults 0
dict for {name sides} $pin_uncertainty {
  set clocks [get_property [dict get $pin_objects $name] clocks]
  if {![llength $clocks]} {
    fault "uncertainty: no clock reaches $name, which is given an uncertainty"
    incr pin_faults
  }
  foreach side {setup hold} {
    if {![dict exists $sides $side]} {
      fault "uncertainty: $name is given -[join [dict keys $sides] { -}] alone: give both -setup and -hold"
      incr pin_faults
      continue
    }
    foreach clock $clocks {
      set clock [get_name $clock]
      if {[dict exists $clock_uncertainty $clock $side] &&
          [dict get $sides $side] < [dict get $clock_uncertainty $clock $side]} {
        fault "uncertainty: $name is given $side [dict get $sides $side] ns, below the\
            [dict get $clock_uncertainty $clock $side] ns of $clock, which reaches it"
        incr pin_faults
      }
    }
  }
}
puts "uncertainty: [dict size $clock_uncertainty] clocks and [dict size $pin_uncertainty] pins given\
    uncertainties, $pin_faults faults at the pins"

# Each clock's own figures against the specification's (setup 3% of each period, hold 50 ps): every
# clock of the mode is given -setup and -hold, setup at least 3% of its period to the picosecond and
# hold at least 0.05 ns, and a clock that the level's limits list for the mode is defined with their
# period and given at least their figures. The pins' figures above are held to these clocks'.
set clock_faults 0
set limits {}
if {![info exists ::env(CLOCK_LIMITS)] || ![info exists ::env(CHECK_MODE)]} {
  fault "uncertainty: CLOCK_LIMITS and CHECK_MODE must name the level's limits and the mode"
  incr clock_faults
} elseif {[catch {exec python3 -c {
import sys, tomllib
with open(sys.argv[1], "rb") as f:
    limits = tomllib.load(f)
for clock in limits["timing"]["clock"]:
    if sys.argv[2] in clock["modes"]:
        hold, setup = clock["uncertainty_ns"]
        print(clock["name"], float(clock["period_ns"]), float(hold), float(setup))
} $::env(CLOCK_LIMITS) $::env(CHECK_MODE)} limits]} {
  fault "uncertainty: cannot read the clocks of $::env(CLOCK_LIMITS): $limits"
  incr clock_faults
  set limits {}
} elseif {![llength $limits]} {
  fault "uncertainty: $::env(CLOCK_LIMITS) lists no clock of mode $::env(CHECK_MODE)"
  incr clock_faults
}
set limit_clocks [dict create]
foreach {name period hold setup} $limits {
  dict set limit_clocks $name [dict create period $period hold $hold setup $setup]
}
dict for {name limit} $limit_clocks {
  if {![llength [get_clocks -quiet $name]]} {
    fault "uncertainty: $name, which the limits list for this mode, is not defined"
    incr clock_faults
  }
}
set held_clocks 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set bars [dict create setup [expr {round(0.03 * $period * 1000) / 1000.0}] hold 0.05]
  set reasons [dict create setup "3% of its [format %.3f $period] ns period" hold "50 ps"]
  if {[dict exists $limit_clocks $name]} {
    set limit [dict get $limit_clocks $name]
    if {abs($period - [dict get $limit period]) > 0.0005} {
      fault "uncertainty: $name has a period of [format %.3f $period] ns, where the limits give\
          [dict get $limit period] ns"
      incr clock_faults
    }
    foreach side {setup hold} {
      dict set bars $side [expr {max([dict get $bars $side], [dict get $limit $side])}]
      dict append reasons $side ", and the limits' [dict get $limit $side] ns"
    }
  }
  incr held_clocks
  foreach side {setup hold} {
    if {![dict exists $clock_uncertainty $name $side]} {
      fault "uncertainty: $name is given no $side uncertainty of its own"
      incr clock_faults
    } elseif {[dict get $clock_uncertainty $name $side] < [dict get $bars $side] - 1e-9} {
      fault "uncertainty: $name is given $side [dict get $clock_uncertainty $name $side] ns, below\
          [format %.3f [dict get $bars $side]] ns ([dict get $reasons $side])"
      incr clock_faults
    }
  }
}
puts "uncertainty: $held_clocks clocks held to the specification's figures, $clock_faults faults at the clocks"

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
