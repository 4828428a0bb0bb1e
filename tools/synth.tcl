# Synthesis of mbd, run by tools.mk as: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES...
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}

set_thread_count 8

# The flow platform's views, as layout and sign-off read them; the kit's where the platform has none
proc view {kind file} {
  if {[file exists $::platform/$kind/$file]} {
    return $::platform/$kind/$file
  }
  if {[string match sg13g2_* $file]} {
    return $::kit/sg13g2_stdcell/$kind/$file
  }
  return $::kit/sg13g2_sram/$kind/$file
}

# Libraries: cells first, since the first file sets the units
read_liberty [view lib sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $macros {
  read_liberty [view lib ${macro}_slow_1p08V_125C.lib]
}
read_lef -tech [view lef sg13g2_tech.lef]
read_lef [view lef sg13g2_stdcell.lef]
foreach macro $macros {
  read_lef [view lef $macro.lef]
}

# Plain flops only: layout swaps in the scan twins and adds the lockup latches. No latch, clock
# gate, three-state or delay cell is wanted from synthesis; the wrappers place their own cells.
set_dont_use {
  sg13g2_sdf* sg13g2_dl* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# Registers keep their RTL names and values, for the equivalence check and sign-off's register pairing
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

# The power-recovered level turns register enables into clock gates. sg13g2_slgcp_1 is the kit's
# only gate with a test enable, so its Liberty's dont_use is lifted here and for the clock tree
# alone. A gate takes at most 8 registers, the fanout that clock nets are held to, so that no
# buffer stands behind it. Layout puts every gate's test enable on scan_en.
if {[info exists ::env(SYNTH_CLOCK_GATING)] && $::env(SYNTH_CLOCK_GATING)} {
  unset_dont_use sg13g2_slgcp_1
  set_clock_gating -cells sg13g2_slgcp_1 -max_bits 8
}

read_rtl -top mbd $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort medium -stages $out_dir/stages

report_results
report_cell_usage -flat
write_netlist $out_dir/mbd.v

# The equivalence checker pairs gated registers by these hints, which hold the stages too
if {[info exists ::env(SYNTH_CLOCK_GATING)] && $::env(SYNTH_CLOCK_GATING)} {
  file delete -force $out_dir/hints
  write_hints $out_dir/hints
}
