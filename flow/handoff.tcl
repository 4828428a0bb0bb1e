# Hand-off views of the routed block: its abstract, and its timing model at one corner
source $::env(FLOW_DIR)/setup.tcl

set handoff $::env(HANDOFF_DIR)
read_db $results/6_final.odb

# Abstract
# Metal1 to Metal5 and the TopMetal1 grid are blocked over the whole die. The signal pins stay on
# their edges and the TopMetal1 stripes become the VDD and VSS pins, which the top's grid joins
# from TopMetal2.
if {$::env(HANDOFF_STEP) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $handoff/mbd.lef
  exit
}

# Timing model
# The constraints come without their driving cells, because the model would count the clock
# port's driver into every arc. Only this corner's views are loaded, so that no other corner's
# clock-to-output reaches the model.
set corner $::env(CORNERS)
set library mbd_$::env(HANDOFF_MODE)_[lindex [dict get $corner_suffix $corner] 0]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
report_checks -path_delay min_max -format end -group_path_count 1
set model $handoff/$library.lib
write_timing_model -library_name $library -cell_name mbd $model

# Forwarded clock
# The model gives clk_s6_out no arc, so the top could not derive the latency of its own clk_s6_out
# from the clock port it comes from (clk_core in func, clk_scan in shift). The arc is added from
# the block's timing of that port at a few loads, without the on-chip variation derates, as the
# writer's delay arcs are, because the top applies its own to them. As in the writer's groups,
# the early times stand in the group with an sdf_cond.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set port [get_ports clk_s6_out]
set source_port [dict get {func clk_core shift clk_scan} $::env(HANDOFF_MODE)]
set fall_edge [expr {[get_property [get_clocks clk_s6_out] period] / 2}]
set loads {0.005 0.01 0.03 0.1 0.3}
set tables [dict create]
foreach load $loads {
  set_load $load $port
  foreach side {min max} {
    dict lappend tables $side,cell_rise [format %.5f [get_property $port arrival_${side}_rise]]
    dict lappend tables $side,cell_fall [format %.5f [expr {[get_property $port arrival_${side}_fall] - $fall_edge}]]
    dict lappend tables $side,rise_transition [format %.5f [get_property $port slew_${side}_rise]]
    dict lappend tables $side,fall_transition [format %.5f [get_property $port slew_${side}_fall]]
  }
}
set arcs ""
foreach side {min max} {
  append arcs "      timing() \{\n        related_pin : \"$source_port\";\n        timing_type : rising_edge;\n"
  if {$side eq "min"} {
    append arcs "        sdf_cond : \"1'b1\";\n"
  }
  foreach table {cell_rise rise_transition cell_fall fall_transition} {
    append arcs "        $table\(forwarded_clock_load\) \{\n"
    append arcs "          values(\"[join [dict get $tables $side,$table] ,]\");\n        \}\n"
  }
  append arcs "      \}\n"
}
set template "  lu_table_template(forwarded_clock_load) \{\n    variable_1 : total_output_net_capacitance;\n"
append template "    index_1(\"[join $loads ,]\");\n  \}\n"

set file [open $model]
set text [read $file]
close $file
set cell_start [string first "  cell (\"mbd\")" $text]
set pin_start [string first "    pin(\"clk_s6_out\")" $text]
set pin_end [string first "\n    \}\n" $text $pin_start]
if {$cell_start < 0 || $pin_start < 0 || $pin_end < 0} {
  error "$model: no cell mbd or no pin clk_s6_out to add the forwarded clock's arc to"
}
set text [string replace $text $pin_end $pin_end "\n$arcs"]
set text [string range $text 0 $cell_start-1]$template[string range $text $cell_start end]
set file [open $model w]
puts -nonewline $file $text
close $file
