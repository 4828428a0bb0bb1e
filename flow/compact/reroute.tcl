# Listed nets routed again alone on the repaired database, every other net kept
source $::env(FLOW_DIR)/setup.tcl
load_stage 5_5_eco_shift 1
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set names {}
set in [open $::env(REROUTE_NETS)]
while {[gets $in line] >= 0} {
  if {[string match #* $line] || ![llength $line]} continue
  lappend names [lindex $line 0]
}
close $in

global_route -start_incremental
foreach name $names {
  set net [[block] findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "reroute: $name is not a routed net"
  }
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $reports/5_6_rerouted_drc.rpt -verbose 0
if {[file size $reports/5_6_rerouted_drc.rpt] > 0} {
  error "reroute: the router left violations, see $reports/5_6_rerouted_drc.rpt"
}
puts "reroute: [llength $names] nets routed again"
save_stage 5_6_rerouted
