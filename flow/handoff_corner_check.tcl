# Port slacks of one corner's stand-alone hand-off constraints against sign-off's at that corner
set handoff $::env(HANDOFF_DIR)
set corner $::env(CORNER_SUFFIX)
set sdc $::env(SDC_FILE)
set facts $::env(SIGNOFF_FACTS)
set signoff_spef $::env(SIGNOFF_SPEF)
set slack_tolerance [expr {double($::env(SLACK_TOLERANCE))}]
set parasitics_tolerance [expr {double($::env(PARASITICS_TOLERANCE))}]
set faults 0

proc fault {message} {
  puts "FAIL $message"
  incr ::faults
}

# A missing or unreadable input stops the check with exit 2, never with a pass
proc cannot_run {message} {
  puts "CANNOT RUN: $message"
  exit 2
}

proc finish {} {
  if {$::faults} {
    puts "HANDOFF CORNER CHECK FAIL: [file tail $::sdc] at $::corner, $::faults faults"
    exit 1
  }
  puts "HANDOFF CORNER CHECK PASS: [file tail $::sdc] at $::corner"
  exit 0
}

# Slack of the worst path into an output port, or from an input port to one endpoint
proc port_slack {port side end} {
  if {$end eq $port} {
    set paths [find_timing_paths -to [get_ports $port] -path_delay $side]
  } else {
    set end_object [get_pins -quiet $end]
    if {![llength $end_object]} {
      set end_object [get_ports -quiet $end]
    }
    if {![llength $end_object]} {
      return "no endpoint $end in the hand-off netlist"
    }
    set paths [find_timing_paths -from [get_ports $port] -to $end_object -path_delay $side]
  }
  if {![llength $paths]} {
    return "the path to $end is untimed"
  }
  return [get_property [lindex $paths 0] slack]
}

# Any error of the session also stops the check with exit 2
if {[catch {

  # Sign-off's figures
  # Sign-off keeps the worst path of every endpoint, so an output port has a row of its own, and an
  # input port has one row for each endpoint whose worst path it starts. The file ends with an end
  # row once sign-off's session has finished.
  if {![file readable $facts]} {
    cannot_run "no sign-off timing at $facts"
  }
  if {![file readable $signoff_spef]} {
    cannot_run "no sign-off parasitics at $signoff_spef"
  }
  set signoff [dict create]
  set finished 0
  set in [open $facts]
  set number 0
  while {[gets $in line] >= 0} {
    incr number
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      slack {
        lassign $fields kind side role at_port slack end start
        if {[llength $fields] != 7 || $side ni {max min} || $at_port ni {0 1} || ![string is double -strict $slack]
            || $end eq ""} {
          cannot_run "[file tail $facts]:$number: a slack row that cannot be read"
        }
        if {$at_port} {
          set key [list $end $side $end]
        } elseif {$start ne "" && [string first / $start] < 0} {
          set key [list $start $side $end]
        } else {
          continue
        }
        if {![dict exists $signoff $key] || $slack < [dict get $signoff $key]} {
          dict set signoff $key $slack
        }
      }
      end {
        set finished 1
      }
    }
  }
  close $in
  if {!$finished} {
    cannot_run "[file tail $facts] has no end row, so sign-off's timing did not finish"
  }
  if {![dict size $signoff]} {
    cannot_run "[file tail $facts] times no path from or to a port"
  }

  # Hand-off views of this corner, then the constraints alone
  foreach file [split $::env(LIBERTY_FILES) ,] {
    read_liberty $file
  }
  read_verilog $handoff/mbd.v
  link_design mbd
  read_spef $handoff/mbd_$corner.spef
  if {[catch {read_sdc $sdc} error]} {
    fault "[file tail $sdc]: $error"
    finish
  }
  dict for {key expected} $signoff {
    lassign $key port side end
    if {![llength [get_ports -quiet $port]]} {
      fault "$port: sign-off times a port that the hand-off netlist lacks"
      dict unset signoff $key
    }
  }

  # Every port figure of sign-off, timed again on the same path with the hand-off parasitics, as the
  # chip reads it
  set handoff_slacks [dict map {key expected} $signoff {port_slack {*}$key}]

  # The same with sign-off's own parasitics, which leaves the constraints as the only difference
  read_spef $signoff_spef
  set signoff_spef_slacks [dict map {key expected} $signoff {port_slack {*}$key}]

  # Each figure, and each port's largest difference with either parasitics
  set table [open $::env(TABLE_FILE) w]
  # Slacks in ns: sign-off's, then ours with the hand-off SPEF and with sign-off's, and the two differences
  puts $table [format "%-18s %-4s %-58s %9s %9s %9s %9s %9s" port side endpoint signoff handoff signoff \
      handoff signoff]
  set worst [dict create]
  set compared 0
  dict for {key expected} $signoff {
    lassign $key port side end
    set with_handoff [dict get $handoff_slacks $key]
    set with_signoff [dict get $signoff_spef_slacks $key]
    if {![string is double -strict $with_handoff] || ![string is double -strict $with_signoff]} {
      fault "$port $side: sign-off times it, and with the hand-off constraints $with_handoff"
      continue
    }
    incr compared
    set differences [list [expr {$with_handoff - $expected}] [expr {$with_signoff - $expected}]]
    puts $table [format "%-18s %-4s %-58s %9.4f %9.4f %9.4f %+9.4f %+9.4f" $port $side $end $expected $with_handoff \
        $with_signoff {*}$differences]
    foreach parasitics {handoff signoff} difference $differences {
      if {![dict exists $worst $parasitics $port $side]
          || abs($difference) > abs([lindex [dict get $worst $parasitics $port $side] 0])} {
        dict set worst $parasitics $port $side [list $difference $end $expected]
      }
    }
  }
  close $table
  if {!$compared} {
    cannot_run "no port figure compared"
  }

  # Tolerances
  # With sign-off's parasitics a port's slack may differ by the slack tolerance, which covers the
  # choice of reference pin among registers near the mean arrival. With the hand-off SPEF it may
  # also differ by the parasitics tolerance, which covers the two extractions.
  set largest [dict create]
  foreach {parasitics tolerance words} [list signoff $slack_tolerance "sign-off's parasitics" \
      handoff $parasitics_tolerance "the hand-off SPEF"] {
    dict set largest $parasitics {0.0 none}
    dict for {port sides} [dict get $worst $parasitics] {
      dict for {side figures} $sides {
        lassign $figures difference end expected
        if {abs($difference) > abs([lindex [dict get $largest $parasitics] 0])} {
          dict set largest $parasitics [list $difference "$port $side"]
        }
        if {abs($difference) > $tolerance} {
          fault [format "%s %s: %+.4f ns from sign-off's %.4f ns with %s, more than %.3f ns (path to %s)" \
              $port $side $difference $expected $words $tolerance $end]
        }
      }
    }
  }

  # Ports that sign-off gives no figure for, since none of their paths is the worst at its endpoint
  set missing {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {![dict exists $worst signoff $name] && ![llength [get_property [sta::get_port_pin $port] clocks]]} {
      lappend missing $name
    }
  }

  set name [file tail $sdc]
  puts [format "corner %s %s: %d figures of %d ports compared with sign-off" $name $corner $compared \
      [dict size [dict get $worst signoff]]]
  puts [format "corner %s %s: largest difference %+.4f ns (%s) with sign-off's parasitics, tolerance %.3f ns" \
      $name $corner {*}[dict get $largest signoff] $slack_tolerance]
  puts [format "corner %s %s: largest difference %+.4f ns (%s) with the hand-off SPEF, tolerance %.3f ns" \
      $name $corner {*}[dict get $largest handoff] $parasitics_tolerance]
  puts "corner $name $corner: [llength $missing] ports without a sign-off figure: [lsort $missing]"

} message]} {
  cannot_run $message
}
finish
