# Power of the routed block by group and by unit, at the typical corner, from a simulated workload
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clocks.tcl

set vcd $::env(VCD_FILE)
set scope $::env(VCD_SCOPE)
set spef $::env(SPEF_FILE)
set report $::env(POWER_REPORT)
set workload $::env(WORKLOAD)
file delete -force $report
foreach file [list $results/6_final.odb $spef $vcd] {
  if {![file exists $file]} {
    error "power breakdown: $file not found"
  }
}
if {$corners ne "typ"} {
  error "power breakdown: needs CORNERS=typ, got $corners"
}

load_stage 6_final 1
read_spef $spef
read_constraints_again
if {[catch {read_vcd -scope $scope $vcd} message]} {
  error "power breakdown: $vcd cannot be read: $message"
}

# Annotation
# A pin left at the default activity says nothing about the workload, so nothing is reported
# unless nearly every pin, and every SRAM and clock gate pin, takes its activity from the dump.
set minimum_share 0.95
with_output_to_variable annotation {report_activity_annotation}
set annotated 0
set unannotated 0
foreach {line source count} [regexp -all -inline -line {^\s*(\S+)\s+(\d+)\s*$} $annotation] {
  if {$source eq "unannotated"} {
    incr unannotated $count
  } else {
    incr annotated $count
  }
}
set pins [expr {$annotated + $unannotated}]
set share [expr {$pins ? double($annotated) / $pins : 0.0}]

# Groups
# Each instance goes to one group. Clock tree cells are found from the clock pins of the sinks
# back through buffers, inverters, delay cells and the clock muxes.
set sinks {}
set tree {}
set pending {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^([AB]_)?CLK$|^GATE$} $pin] && ([[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]
        || $master eq "sg13g2_slgcp_1")} {
      if {$pin eq "GATE" && $master eq "sg13g2_slgcp_1"} continue
      lappend pending [$iterm getNet]
    }
  }
}
set visited [dict create]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv|dlygate)} $master] || [string match *_clock_mux.u_cell [$inst getName]]} {
    dict set tree [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
}

proc group_of {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  if {[string match spare_g* $name]} {
    return spares
  }
  if {$master eq "sg13g2_slgcp_1"} {
    return clock_gates
  }
  if {[dict exists $::tree $name]} {
    return clock_tree
  }
  if {[regexp {^hold\d+$} $name] || [string match sg13g2_dlygate* $master]} {
    return hold_fix
  }
  if {[[$inst getMaster] isSequential]} {
    return registers
  }
  if {[regexp {^sg13g2_(fill|decap|antennanp)} $master] || [[$inst getMaster] getType] ne "CORE"} {
    return physical
  }
  return logic
}

# Unit of an instance: its top-level instance path, else that of the first register it clocks or
# drives, so that tree buffers, gates and repair buffers count where their loads are
proc unit_of {inst} {
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} [$inst getName] -> unit]} {
    return $unit
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[regexp {^(u_[A-Za-z0-9_]+)\.} [[$load getInst] getName] -> unit]} {
        return $unit
      }
    }
  }
  return top
}

set group [dict create]
set unit [dict create]
set members [dict create]
set cell_of [dict create]
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set name [get_full_name $cell]
  dict set cell_of $name $cell
  dict set group $name [group_of $inst]
  dict set unit $name [unit_of $inst]
  dict lappend members [dict get $group $name] $name
}

proc cells_of {names} {
  return [lmap name $names {dict get $::cell_of $name}]
}

# Power of every instance, in W: internal, switching, leakage, total
proc instance_power {{names {}}} {
  set cells [expr {[llength $names] ? [cells_of $names] : [get_cells *]}]
  with_output_to_variable text {report_power -instances $cells -format json -digits 9}
  set found [dict create]
  foreach {match name internal switching leakage total} [regexp -all -inline \
      {"name": "([^"]+)",\s*"internal": ([^,\s]+),\s*"switching": ([^,\s]+),\s*"leakage": ([^,\s]+),\s*"total": ([^,\s]+)} $text] {
    # The report escapes the brackets of bus indexes, which the netlist's names hold bare
    dict set found [regsub -all {\\} $name ""] [list $internal $switching $leakage $total]
  }
  return $found
}

proc total_power {} {
  with_output_to_variable text {report_power -format json -digits 9}
  if {![regexp {"Total":\s*\{\s*"internal": ([^,\s]+),\s*"switching": ([^,\s]+),\s*"leakage": ([^,\s]+),\s*"total": ([^,\s]+)} \
      $text -> internal switching leakage total]} {
    error "power breakdown: no total in the power report"
  }
  return [list $internal $switching $leakage $total]
}

proc sum_of {power names {field 3}} {
  set sum 0.0
  foreach name $names {
    if {[dict exists $power $name]} {
      set sum [expr {$sum + [lindex [dict get $power $name] $field]}]
    }
  }
  return $sum
}

proc pins_of {names pattern} {
  set found {}
  foreach pin [get_pins -of_objects [cells_of $names]] {
    if {[regexp $pattern [get_property $pin name]]} {
      lappend found $pin
    }
  }
  return $found
}

# Check the dump before anything is reported
set out [open $report w]
puts $out "Power breakdown at typ_1p20V_25C, generated by flow/power_breakdown.tcl"
puts $out "workload:    $workload"
puts $out "database:    $results/6_final.odb"
puts $out "parasitics:  $spef"
puts $out "constraints: $::env(SDC_FILE)"
puts $out "activity:    $vcd, scope $scope"
puts $out ""
puts $out "Annotation"
puts -nonewline $out $annotation
puts $out [format "annotated %d of %d pins, %.1f%%" $annotated $pins [expr {100.0 * $share}]]

set watched [concat [dict get $members sram] [expr {[dict exists $members clock_gates] ? [dict get $members clock_gates] : {}}]]
set missing {}
foreach pin [get_pins -of_objects [cells_of $watched]] {
  if {[get_property $pin direction] ne "input"} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  if {[lindex [get_property $pin activity] 2] ne "vcd"} {
    lappend missing [get_full_name $pin]
  }
}
set failures {}
if {[llength [dict get $members sram]] != 10} {
  lappend failures "[llength [dict get $members sram]] SRAMs found, 10 expected"
}
if {$share < $minimum_share} {
  lappend failures [format "%d of %d pins annotated from %s, %.1f%%, under %.0f%%" $annotated $pins $vcd \
    [expr {100.0 * $share}] [expr {100.0 * $minimum_share}]]
}
if {[llength $missing]} {
  lappend failures "[llength $missing] SRAM and clock gate input pins not annotated, first [lindex $missing 0]"
}
if {[llength $failures]} {
  foreach failure $failures {
    puts $out "FAIL $failure"
  }
  close $out
  error "power breakdown: [join $failures {; }]"
}
puts $out "SRAM and clock gate input pins from the dump: all [llength $watched] instances"
puts $out ""

# Power as annotated
set power [instance_power]
lassign [total_power] total_internal total_switching total_leakage total
set counted [sum_of $power [dict keys $group]]
set table [open [file rootname $report]_instances.tsv w]
puts $table "instance\tcell\tgroup\tunit\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
dict for {name figures} $power {
  set inst [sta::sta_to_db_inst [dict get $cell_of $name]]
  puts $table [join [list $name [[$inst getMaster] getName] [dict get $group $name] [dict get $unit $name] {*}$figures] \t]
}
close $table
if {abs($counted - $total) > 0.001 * $total} {
  error [format "power breakdown: instances add up to %.6e W, the total is %.6e W" $counted $total]
}

# SRAM pins
# The macros' power is split by taking the activity off one pin class at a time: data inputs,
# then the clock, then address and control. The clock goes before the enables, whose states
# select its energy. What is left is leakage and the outputs' nets. The quiet pins stay quiet
# from here on, which changes no other instance's power.
set srams [dict get $members sram]
set sram_steps {
  data_in     {^[AB]_DIN\[}
  clock       {^[AB]_CLK$}
  address     {^[AB]_(ADDR\[|MEN$|WEN$|REN$|DLY$|BM\[)}
}
set previous [sum_of $power $srams]
set sram_parts {}
foreach {part pattern} $sram_steps {
  set quiet [pins_of $srams $pattern]
  set_power_activity -pins $quiet -activity 0 -duty 0
  set now [sum_of [instance_power $srams] $srams]
  lappend sram_parts sram_$part [expr {$previous - $now}]
  set previous $now
}
lappend sram_parts sram_outputs_leakage $previous

# Register clock pins
# The same for the registers: with their data and scan pins and outputs quiet, what is left is the
# clock pin's energy and the leakage.
set registers [dict get $members registers]
set quiet [pins_of $registers {^(D|SCD|SCE|Q|Q_N)$}]
set_power_activity -pins $quiet -activity 0 -duty 0.5
set register_clock [sum_of [instance_power $registers] $registers]
set register_leakage [sum_of $power $registers 2]
set register_data [expr {[sum_of $power $registers] - $register_clock}]

# Report by group
set rows {}
foreach {part value} $sram_parts {
  lappend rows $part $value
}
lappend rows clock_tree [sum_of $power [expr {[dict exists $members clock_tree] ? [dict get $members clock_tree] : {}}]]
lappend rows clock_gates [sum_of $power [expr {[dict exists $members clock_gates] ? [dict get $members clock_gates] : {}}]]
lappend rows register_clock_pins [expr {$register_clock - $register_leakage}]
lappend rows register_data $register_data
lappend rows register_leakage $register_leakage
foreach name {logic hold_fix spares physical} {
  lappend rows $name [sum_of $power [expr {[dict exists $members $name] ? [dict get $members $name] : {}}]]
}
set listed 0.0
foreach {name value} $rows {
  set listed [expr {$listed + $value}]
}

puts $out "Power by group"
puts $out [format "%-24s %8s %12s %7s" group cells "power (mW)" share]
foreach {name value} $rows {
  set key [expr {[string match sram_* $name] ? "sram" : [string map {register_clock_pins registers register_data registers register_leakage registers} $name]}]
  set cells [expr {[dict exists $members $key] ? [llength [dict get $members $key]] : 0}]
  puts $out [format "%-24s %8d %12.4f %6.2f%%" $name $cells [expr {1e3 * $value}] [expr {100.0 * $value / $total}]]
}
puts $out [format "%-24s %8d %12.4f %6.2f%%" total [llength [dict keys $group]] [expr {1e3 * $total}] 100.0]
puts $out [format "internal %.4f mW, switching %.4f mW, leakage %.4f mW" [expr {1e3 * $total_internal}] \
  [expr {1e3 * $total_switching}] [expr {1e3 * $total_leakage}]]
if {abs($listed - $total) > 0.001 * $total} {
  close $out
  error [format "power breakdown: the groups add up to %.6e W, the total is %.6e W" $listed $total]
}
puts $out ""

# Report by unit
set by_unit [dict create]
dict for {name unit_name} $unit {
  if {![dict exists $power $name]} continue
  set key [list $unit_name [dict get $group $name]]
  dict incr by_unit $unit_name 0
  if {![dict exists $by_unit $key]} {
    dict set by_unit $key 0.0
  }
  dict set by_unit $key [expr {[dict get $by_unit $key] + [lindex [dict get $power $name] 3]}]
}
set group_names {sram clock_tree clock_gates registers logic hold_fix spares physical}
puts $out "Power by unit (mW)"
puts $out [format "%-22s %s %9s" unit [join [lmap name $group_names {format %11s $name}]] total]
foreach unit_name [lsort [lsearch -all -inline -not -regexp [dict keys $by_unit] { }]] {
  set line [format "%-22s" $unit_name]
  set sum 0.0
  foreach name $group_names {
    set value [expr {[dict exists $by_unit [list $unit_name $name]] ? [dict get $by_unit [list $unit_name $name]] : 0.0}]
    set sum [expr {$sum + $value}]
    append line [format " %11.4f" [expr {1e3 * $value}]]
  }
  puts $out "$line [format %9.4f [expr {1e3 * $sum}]]"
}
puts $out ""

# Clock gates
# Each gate's open share is the duty of its enable latch output, read as the high share of GCLK's
# toggles against those of CLK.
set gates [expr {[dict exists $members clock_gates] ? [dict get $members clock_gates] : {}}]

# Register and macro clock pins behind a clock net, through the tree's buffers and inverters
proc register_pins_behind {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

if {[llength $gates]} {
  set register_pins 0
  set gated_pins 0
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    incr register_pins
    if {[llength [net_gates [$clock getNet]]]} {
      incr gated_pins
    }
  }
  puts $out "Clock gates"
  puts $out [format "%-52s %9s %9s" gate registers open]
  set open_sum 0.0
  foreach name [lsort -dictionary $gates] {
    set inst [sta::sta_to_db_inst [dict get $cell_of $name]]
    set loads [llength [register_pins_behind [[$inst findITerm GCLK] getNet]]]
    set clock_density [lindex [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] activity] 0]
    set gated_density [lindex [get_property [sta::db_to_sta_pin [$inst findITerm GCLK]] activity] 0]
    set open [expr {$clock_density > 0 ? $gated_density / $clock_density : 0.0}]
    set open_sum [expr {$open_sum + $open}]
    puts $out [format "%-52s %9d %8.1f%%" $name $loads [expr {100.0 * $open}]]
  }
  puts $out [format "gates %d, register clock pins %d, behind a gate %d (%.1f%%), mean open share %.1f%%" \
    [llength $gates] $register_pins $gated_pins [expr {100.0 * $gated_pins / $register_pins}] \
    [expr {100.0 * $open_sum / [llength $gates]}]]
  puts $out ""
}

set summary [format "power breakdown: %s %.4f mW, SRAMs %.4f mW, clock tree %.4f mW, register clock pins %.4f mW, annotated %.1f%%" \
  $workload [expr {1e3 * $total}] [expr {1e3 * [sum_of $power $srams]}] [expr {1e3 * [dict get $rows clock_tree]}] \
  [expr {1e3 * [dict get $rows register_clock_pins]}] [expr {100.0 * $share}]]
puts $out $summary
close $out
puts $summary
