# Stand-alone constraints of one mode for the hand-off, from the routed block

# One corner's constraints are written in sign-off's timer (HANDOFF_TIMER=sta) on the hand-off
# netlist and that corner's hand-off SPEF. The port budget helper takes its pins there by the same
# rule as in sign-off, which counts latch enables among the register clock pins. The layout tool's
# copy of the helper takes rising-edge flops alone, and in run F44 it picked u_ingress.write_gray[2]
# for clk_mac at slow where sign-off picked lockup latch scan_lockup_0_1, 15 ps from it.
set standalone [expr {[info exists ::env(HANDOFF_TIMER)] && $::env(HANDOFF_TIMER) eq "sta"}]
if {$standalone} {
  set corners $::env(CORNERS)
  set corner_suffix {
    slow {slow_1p08V_125C}
    fast {fast_1p32V_m40C}
    typ {typ_1p20V_25C}
  }
  proc read_constraints_again {} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
  }
} else {
  source $::env(FLOW_DIR)/setup.tcl
}

set handoff $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set name mbd_$::env(HANDOFF_MODE)

# One corner's constraints come from a session of that corner alone, because with several corners
# loaded the fast corner's clock latencies are timed with slow delays
if {$::env(HANDOFF_SDC_STEP) eq "corner" && [llength $corners] != 1} {
  error "the constraints of one corner need one corner in CORNERS, not '$corners'"
}

# Routed block at every corner
# Each corner is extracted as the flow's timing step extracts it, and its parasitics are read back
# for that corner alone, so that one session holds all three. The corner rules are written to the
# work folder to leave the results as the layout left them. With HANDOFF_SPEF_DIR, each corner
# reads the hand-off SPEF of that corner instead, which is then OpenROAD's extraction of the final
# DEF, the one sign-off's timing reads, so the reference pins are picked on sign-off's parasitics.
if {$standalone} {
  if {[llength $corners] != 1} {
    error "sign-off's timer writes one corner's constraints, not '$corners'"
  }
  foreach file [split $::env(LIBERTY_FILES) ,] {
    read_liberty $file
  }
  read_verilog $handoff/mbd.v
  link_design mbd
  set spef $handoff/mbd_[lindex [dict get $corner_suffix $corners] 0].spef
  read_spef $spef
  puts "handoff sdc: $corners reads [file tail $spef] in sign-off's timer"
} else {
  load_stage 6_final 1
}
set results $work
if {$standalone} {
} elseif {[info exists ::env(HANDOFF_SPEF_DIR)] && $::env(HANDOFF_SPEF_DIR) ne ""} {
  foreach corner $corners {
    set spef $::env(HANDOFF_SPEF_DIR)/mbd_[lindex [dict get $corner_suffix $corner] 0].spef
    if {![file readable $spef]} {
      error "no hand-off parasitics at $spef"
    }
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_spef {*}$scope $spef
    puts "handoff sdc: $corner reads [file tail $spef]"
  }
} else {
  foreach corner $corners {
    extract_parasitics {*}[extraction_args $corner] -for_timing
    write_spef $work/${name}_$corner.spef
  }
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_spef {*}$scope $work/${name}_$corner.spef
    file delete $work/${name}_$corner.spef
  }
}
read_constraints_again

# Slack of each port and of each endpoint at each corner, late and early
proc slacks {file} {
  set out [open $file w]
  foreach corner $::corners {
    set scope [expr {[llength $::corners] > 1 ? [list -scenes $corner] : {}}]
    foreach side {max min} {
      foreach port [concat [all_inputs] [all_outputs]] {
        if {[get_property $port direction] eq "input"} {
          set paths [find_timing_paths -from $port -path_delay $side {*}$scope]
        } else {
          set paths [find_timing_paths -to $port -path_delay $side {*}$scope]
        }
        if {[llength $paths]} {
          puts $out [format "port %s %s %s %.6f" [get_name $port] $corner $side [get_property [lindex $paths 0] slack]]
        }
      }
      set ends [dict create]
      foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 {*}$scope] {
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $ends $end] || $slack < [dict get $ends $end]} {
          dict set ends $end $slack
        }
      }
      foreach end [lsort [dict keys $ends]] {
        puts $out [format "end %s %s %s %.6f" $end $corner $side [dict get $ends $end]]
      }
    }
  }
  close $out
}

if {$::env(HANDOFF_SDC_STEP) eq "compare"} {
  slacks $work/${name}_handoff.slack
  set differences 0
  set compared 0
  set helper [split [string trim [read [open $work/${name}_helper.slack]]] \n]
  set generated [split [string trim [read [open $work/${name}_handoff.slack]]] \n]
  if {[llength $helper] != [llength $generated]} {
    puts "FAIL [llength $helper] slacks with the mode's constraints, [llength $generated] with the hand-off's"
    incr differences
  }
  foreach before $helper after $generated {
    set key [join [lrange $before 0 end-1]]
    set key_after [join [lrange $after 0 end-1]]
    set slack [lindex $before end]
    set slack_after [lindex $after end]
    # Slacks are written to 1 fs, so two that differ by less than that can print one unit apart,
    # and only a larger difference fails. The sessions on both sides run on one thread, where the
    # timer settles near-ties between paths the same way each time.
    if {$key ne $key_after} {
      puts "FAIL $key with the mode's constraints, $key_after with the hand-off's"
      incr differences
    } elseif {abs($slack - $slack_after) > 1.5e-6} {
      puts "FAIL $key: $slack ns with the mode's constraints, $slack_after ns with the hand-off's"
      incr differences
    }
    incr compared
  }
  set ports [llength [lsearch -all $generated {port *}]]
  puts "handoff sdc: $compared slacks compared, $ports of them at ports, $differences differ"
  if {$differences || !$compared} {
    exit 1
  }
  exit
}

# Port budgets
# The constraints read the helper that resolves each budget's clock to a register clock pin near
# the mean arrival of its tree. With the three corners loaded it takes the pin nearest the mean at
# every corner. Each call is resolved here once and written in place of the variable that held it.
slacks $work/${name}_helper.slack
set mode_sdc $::env(SDC_FILE)
set text [read [open $mode_sdc]]
set references [dict create]
foreach {match variable clock} [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]$} $text] {
  set words [at_mean_arrival $clock]
  set pin_index [lsearch -exact $words -reference_pin]
  if {$pin_index < 0} {
    dict set references $variable "-clock $clock"
    puts "handoff sdc: $clock counts from its own edge, since it reaches no register"
  } else {
    set pin [get_full_name [lindex $words $pin_index+1]]
    dict set references $variable "-clock $clock -reference_pin \[get_pins \{$pin\}\]"
    puts "handoff sdc: $clock counts from $pin"
  }
  set text [string map [list "$match\n" ""] $text]
}
dict for {variable words} $references {
  set text [string map [list "{*}\$$variable " "$words "] $text]
}

# The helper's source line goes, and the routed block's clocks are propagated outright
set helper_lines [regexp -all -inline -line {^source \S+\n} $text]
foreach line $helper_lines {
  if {![string match "*proc at_mean_arrival *" [read [open [lindex $line 1]]]]} {
    error "$mode_sdc sources [lindex $line 1], which is not the port budget helper"
  }
  set text [string map [list $line ""] $text]
}
set text [regsub {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*(set_propagated_clock [^\n]*)\n\}} \
    $text {\1}]

# The shift constraints take every */D pin for a flop's data input, which also takes the D input of
# the four-input gates. Those are no endpoints and a reader warns on each, so the copy takes the
# registers' D pins alone.
set text [string map {{[get_pins */D]} {[get_pins -of_objects [all_registers] -filter "name == D"]}} $text]

foreach pattern {{^\s*source\s} at_mean_arrival mean_clock_arrival clock_tree_built} {
  if {[regexp -line "^.*$pattern.*\$" $text line]} {
    error "$mode_sdc: '[string trim $line]' is left in the hand-off constraints"
  }
}
dict for {variable words} $references {
  if {[string first "\$$variable" $text] >= 0} {
    error "$mode_sdc: \$$variable is used other than as {*}\$$variable"
  }
}

if {$::env(HANDOFF_SDC_STEP) eq "corner"} {
  set suffix [lindex [dict get $corner_suffix $corners] 0]
  set out [open $handoff/${name}_$suffix.sdc w]
  puts $out "# Generated by make handoff-corners from the routed block at $suffix alone; do not edit"
  puts $out "# Port budgets count from the register clock pin nearest the mean clock arrival at this corner"
} else {
  set out [open $handoff/$name.sdc w]
  puts $out "# Generated by make handoff from the routed block; do not edit"
  puts $out "# Port budgets count from the register clock pin nearest the mean clock arrival at slow, typ and fast"
}
puts -nonewline $out $text
close $out
