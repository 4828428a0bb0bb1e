# Heidelberg-MBD, scan shift (test_mode and scan_en high)
source /opt/signoff/sdc.tcl

# Every clock mux passes clk_scan, so it clocks all five domains and the divider.
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]

# The sub-6 framer's clock output carries clk_scan too.
create_generated_clock -name clk_s6_out -divide_by 1 \
    -source [get_pins u_clocking.u_s6_clock_mux.u_cell/X] -master_clock clk_scan \
    [get_ports clk_s6_out]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Uncertainty: setup 3% of the period, hold 50 ps
set_clock_uncertainty -setup 1.200 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]
# The kit's fast SRAM views are characterized at -55 C, not at the cells' -40 C, and a macro's
# data-input hold is long, so hold into a macro keeps 0.1 ns more margin than the rest. Where a
# pin is given an uncertainty of its own, it is given both checks, so that no reader falls back
# on the clock's figure for the side left out: the pins are also given clk_scan's setup
# uncertainty.
set_clock_uncertainty -setup 1.200 [get_pins {*.u_macro/A_CLK *.u_macro/B_CLK}]
set_clock_uncertainty -hold 0.150 [get_pins {*.u_macro/A_CLK *.u_macro/B_CLK}]

# Mode
# Every clock mux passes clk_scan.
set_case_analysis 1 [get_ports test_mode]
# Flops take their scan inputs and clock gates stay open.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are stopped while the chains shift; no mux passes them in this mode.
set_case_analysis 0 [get_ports {clk_core clk_mac clk_eb clk_ring}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Neighbours' drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Ports: the tester drives and samples every data port on clk_scan, at 40% of its period
set resets {rst_core_n rst_mac_n rst_eb_n rst_ring_n}
set held {test_mode scan_en clk_scan clk_core clk_mac clk_eb clk_ring}
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni [concat $resets $held]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {[get_name $port] ne "clk_s6_out"} {
    lappend outputs $port
  }
}
set scan_clock [at_mean_arrival clk_scan]
set_input_delay {*}$scan_clock -max 16.0 $inputs
set_input_delay {*}$scan_clock -min 0.0 $inputs
set_output_delay {*}$scan_clock -max 16.0 $outputs
set_output_delay {*}$scan_clock -min 0.0 $outputs

# Reset inputs
set reset_ports [get_ports $resets]
set_input_delay 0.0 -clock clk_scan $reset_ports
# The resets are asynchronous and reach only the first stages of their synchronizers. The bound
# keeps that wire short, and hold has no meaning for them.
set_max_delay 2.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Functional crossings
# In shift every flop takes SCD, so what reaches a D input is never captured. Between domains,
# whose trees clk_scan reaches through separate muxes, such paths would otherwise ask for hold
# buffers that lengthen the functional crossings past their 2 ns bound. Hold is not checked from
# the held crossing sources into any flop's D input, nor into the synchronizers' first stages.
# Scan data keeps its hold checks: every SCD pin, and the D pin of every lockup latch, which lies
# on the chain.
set data_inputs {}
foreach pin [get_pins */D] {
  if {![string match scan_lockup_* [get_full_name [get_cells -of_objects $pin]]]} {
    lappend data_inputs $pin
  }
}
set crossing_sources [get_cells {u_ingress.record_memory* u_egress_eb.u_status_handshake.held_data*
  u_ring_node.u_request_handshake.held_data* u_ring_node.u_response_handshake.held_data*
  u_ring_node.g_table*.eb_entry* u_ring_node.g_table*.s6_entry*}]
set_false_path -hold -from $crossing_sources -to $data_inputs
set synchronizer_inputs [get_pins {u_ingress.*.stage[0]*/D u_egress_eb.*.stage[0]*/D u_ring_node.*.stage[0]*/D}]
set_false_path -hold -to $synchronizer_inputs
