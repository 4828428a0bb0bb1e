# Heidelberg-MBD, functional mode (test_mode and scan_en low)
source /opt/signoff/sdc.tcl

# Clocks from the ports
create_clock -name clk_core -period 8.138 [get_ports clk_core]
create_clock -name clk_mac -period 8.0 [get_ports clk_mac]
create_clock -name clk_eb -period 10.0 [get_ports clk_eb]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

# clk_s6 is clk_core divided by two. It is created on the sub-6 clock mux, the first cell after the
# divider register, because one on the register's own output stops the clock tree builder.
create_generated_clock -name clk_s6 -divide_by 2 \
    -source [get_pins u_clocking.u_core_clock_mux.u_cell/X] -master_clock clk_core \
    [get_pins u_clocking.u_s6_clock_mux.u_cell/X]

# The sub-6 framer runs on clk_s6 forwarded through clk_s6_out, so its ports count from that pin.
create_generated_clock -name clk_s6_out -divide_by 1 \
    -source [get_pins u_clocking.u_s6_clock_mux.u_cell/X] -master_clock clk_s6 \
    [get_ports clk_s6_out]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Uncertainty: setup 3% of each period, hold 50 ps
set_clock_uncertainty -setup 0.244 [get_clocks clk_core]
set_clock_uncertainty -setup 0.488 [get_clocks {clk_s6 clk_s6_out}]
set_clock_uncertainty -setup 0.240 [get_clocks clk_mac]
set_clock_uncertainty -setup 0.300 [get_clocks clk_eb]
set_clock_uncertainty -setup 1.200 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.050 [all_clocks]
# The kit's fast SRAM views are characterized at -55 C, not at the cells' -40 C, and a macro's
# data-input hold is long, so hold into a macro keeps 0.1 ns more margin than the rest. Where a
# pin is given an uncertainty of its own, it is given both checks, so that no reader falls back
# on the clock's figure for the side left out: each pin is also given the setup uncertainty of
# the clock that reaches it.
set_clock_uncertainty -setup 0.244 [get_pins {u_ingress.u_sram_*.u_macro/B_CLK u_egress_eb.u_sram_*.u_macro/A_CLK \
    u_egress_s6.u_sram_*.u_macro/A_CLK u_packet_buffer.u_bank*.u_macro/A_CLK}]
set_clock_uncertainty -setup 0.488 [get_pins {u_egress_s6.u_sram_*.u_macro/B_CLK}]
set_clock_uncertainty -setup 0.240 [get_pins {u_ingress.u_sram_*.u_macro/A_CLK}]
set_clock_uncertainty -setup 0.300 [get_pins {u_egress_eb.u_sram_*.u_macro/B_CLK}]
set_clock_uncertainty -hold 0.150 [get_pins {*.u_macro/A_CLK *.u_macro/B_CLK}]

# Mode
# Every clock mux passes its functional clock.
set_case_analysis 0 [get_ports test_mode]
# Flops take their data inputs and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# The scan clock is parked low: no mux passes it in this mode.
set_case_analysis 0 [get_ports clk_scan]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Neighbours' drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# West: AXI4-Stream from the MAC
set mac_inputs [get_ports {mac_tdata* mac_tkeep* mac_tlast mac_tuser mac_tvalid}]
set mac_clock [at_mean_arrival clk_mac]
set_input_delay {*}$mac_clock -max 3.6 $mac_inputs
set_input_delay {*}$mac_clock -min 0.0 $mac_inputs
set_output_delay {*}$mac_clock -max 3.6 [get_ports mac_tready]
set_output_delay {*}$mac_clock -min 0.0 [get_ports mac_tready]

# East: E-band framer
set eb_inputs [get_ports {eb_tready eb_modulation* eb_frame_start}]
set eb_outputs [get_ports {eb_tdata* eb_tvalid eb_tfirst}]
set eb_clock [at_mean_arrival clk_eb]
set_input_delay {*}$eb_clock -max 4.5 $eb_inputs
set_input_delay {*}$eb_clock -min 0.0 $eb_inputs
set_output_delay {*}$eb_clock -max 4.5 $eb_outputs
set_output_delay {*}$eb_clock -min 0.0 $eb_outputs

# East: sub-6 framer, on the forwarded clock
set s6_inputs [get_ports {s6_tready s6_modulation* s6_frame_start}]
set s6_outputs [get_ports {s6_tdata* s6_tvalid s6_tfirst}]
set s6_clock [at_mean_arrival clk_s6_out]
set_input_delay {*}$s6_clock -max 6.5 $s6_inputs
set_input_delay {*}$s6_clock -min 0.0 $s6_inputs
set_output_delay {*}$s6_clock -max 6.5 $s6_outputs
set_output_delay {*}$s6_clock -min 0.0 $s6_outputs

# South: register ring
set ring_inputs [get_ports {ring_in_data* ring_in_valid}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]
set ring_clock [at_mean_arrival clk_ring]
set_input_delay {*}$ring_clock -max 18.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 18.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# South: scan ports. Every chain begins and ends on clk_core flops, so here they are timed to
# clk_core, at 40% of its period.
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 3.3 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 3.3 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]

# Reset inputs, each given the clock of its own domain
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_mac [get_ports rst_mac_n]
set_input_delay 0.0 -clock clk_eb [get_ports rst_eb_n]
set_input_delay 0.0 -clock clk_ring [get_ports rst_ring_n]
# The resets are asynchronous and reach only the first stages of their synchronizers. The bound
# keeps that wire short, and hold has no meaning for them.
set reset_ports [get_ports {rst_core_n rst_mac_n rst_eb_n rst_ring_n}]
set_max_delay 2.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Every crossing below is bounded to 2 ns, clock latency excluded, so that the bits of a Gray
# pointer or a held bundle arrive within one period of the receiving clock of each other. Hold
# between unrelated clocks has no meaning, so it is not checked on these paths. Each exception names
# a launching clock or register group and the synchronizers' first stages (stage[0] of an mbd_sync)
# or registers of the other clock. A first stage also takes a synchronous reset from its own
# domain, so each list holds only the stages clocked by the capturing clock.

# clk_mac to clk_core: ingress FIFO
# Gray write pointers of the data and the packet-end records, the MAC side's reset request, its
# acknowledge of the core's and its down flag, and the packet-open flag
set mac_to_core [get_pins {u_ingress.g_write_pointer_sync*.u_sync.stage[0]*/D
  u_ingress.g_record_write_pointer_sync*.u_sync.stage[0]*/D u_ingress.u_mac_*_sync.stage[0]*/D
  u_ingress.u_packet_open_sync.stage[0]*/D}]
set_max_delay 2.0 -ignore_clock_latency -from [get_clocks clk_mac] -to $mac_to_core
set_false_path -hold -from [get_clocks clk_mac] -to $mac_to_core
# Packet-end records, held in clk_mac flops until the Gray record pointer has passed them over
set_max_delay 2.0 -ignore_clock_latency -from [get_cells u_ingress.record_memory*] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells u_ingress.record_memory*] -to [get_clocks clk_core]

# clk_core to clk_mac: ingress FIFO
# Gray read pointers of the data and the records, the core side's reset request, acknowledge and
# down flag, core busy
set core_to_mac [get_pins {u_ingress.g_read_pointer_sync*.u_sync.stage[0]*/D
  u_ingress.g_record_read_pointer_sync*.u_sync.stage[0]*/D u_ingress.u_core_*_sync.stage[0]*/D}]
set_max_delay 2.0 -ignore_clock_latency -from [get_clocks clk_core] -to $core_to_mac
set_false_path -hold -from [get_clocks clk_core] -to $core_to_mac

# clk_eb to clk_core: E-band egress FIFO and status handshake
# Gray taken pointer, band-down flag, the handshake's request and its source side's reset request,
# acknowledge and down flag
set eb_to_core [get_pins {u_egress_eb.g_taken_pointer_sync*.u_sync.stage[0]*/D
  u_egress_eb.u_band_down_sync.stage[0]*/D u_egress_eb.u_status_handshake.u_request_sync.stage[0]*/D
  u_egress_eb.u_status_handshake.u_source_*_sync.stage[0]*/D}]
set_max_delay 2.0 -ignore_clock_latency -from [get_clocks clk_eb] -to $eb_to_core
set_false_path -hold -from [get_clocks clk_eb] -to $eb_to_core
# Modulation and frame-start bundle, held from the request until its acknowledge returns
set eb_bundle [get_cells u_egress_eb.u_status_handshake.held_data*]
set_max_delay 2.0 -ignore_clock_latency -from $eb_bundle -to [get_clocks clk_core]
set_false_path -hold -from $eb_bundle -to [get_clocks clk_core]

# clk_core to clk_eb: E-band egress FIFO and status handshake
# Gray write pointer, the handshake's acknowledge and its destination side's reset request,
# acknowledge and down flag
set core_to_eb [get_pins {u_egress_eb.g_write_pointer_sync*.u_sync.stage[0]*/D
  u_egress_eb.u_status_handshake.u_acknowledge_sync.stage[0]*/D
  u_egress_eb.u_status_handshake.u_destination_*_sync.stage[0]*/D}]
set_max_delay 2.0 -ignore_clock_latency -from [get_clocks clk_core] -to $core_to_eb
set_false_path -hold -from [get_clocks clk_core] -to $core_to_eb

# clk_ring to clk_core: register ring node
# The counter request's toggle and its source side's reset signals, the response's acknowledge and
# its destination side's reset signals
set ring_to_core [get_pins {u_ring_node.u_request_handshake.u_request_sync.stage[0]*/D
  u_ring_node.u_request_handshake.u_source_*_sync.stage[0]*/D
  u_ring_node.u_response_handshake.u_acknowledge_sync.stage[0]*/D
  u_ring_node.u_response_handshake.u_destination_*_sync.stage[0]*/D}]
set_max_delay 2.0 -ignore_clock_latency -from [get_clocks clk_ring] -to $ring_to_core
set_false_path -hold -from [get_clocks clk_ring] -to $ring_to_core
# Counter index, held from the request until its acknowledge returns
set ring_bundle [get_cells u_ring_node.u_request_handshake.held_data*]
set_max_delay 2.0 -ignore_clock_latency -from $ring_bundle -to [get_clocks clk_core]
set_false_path -hold -from $ring_bundle -to [get_clocks clk_core]
# Payload tables: written over the ring and read in clk_core as quasi-static settings, which the
# ring master changes only between uses
set ring_tables [get_cells {u_ring_node.g_table*.eb_entry* u_ring_node.g_table*.s6_entry*}]
set_max_delay 2.0 -ignore_clock_latency -from $ring_tables -to [get_clocks clk_core]
set_false_path -hold -from $ring_tables -to [get_clocks clk_core]

# clk_core to clk_ring: register ring node
# The counter response's toggle and its source side's reset signals, the request's acknowledge and
# its destination side's reset signals
set core_to_ring [get_pins {u_ring_node.u_response_handshake.u_request_sync.stage[0]*/D
  u_ring_node.u_response_handshake.u_source_*_sync.stage[0]*/D
  u_ring_node.u_request_handshake.u_acknowledge_sync.stage[0]*/D
  u_ring_node.u_request_handshake.u_destination_*_sync.stage[0]*/D}]
set_max_delay 2.0 -ignore_clock_latency -from [get_clocks clk_core] -to $core_to_ring
set_false_path -hold -from [get_clocks clk_core] -to $core_to_ring
# Counter snapshot, held from the response request until its acknowledge returns
set core_bundle [get_cells u_ring_node.u_response_handshake.held_data*]
set_max_delay 2.0 -ignore_clock_latency -from $core_bundle -to [get_clocks clk_ring]
set_false_path -hold -from $core_bundle -to [get_clocks clk_ring]

# Scan lockup latches
# A latch passes scan data from one domain's last flop to the next domain's first, which takes it
# only while scan_en is high, so here the path is a crossing like the others. The latches exist
# once the chains are stitched.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
  set_max_delay 2.0 -ignore_clock_latency -from $lockups
  set_false_path -hold -from $lockups
}
