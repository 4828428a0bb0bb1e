# The routed layout read back from its DEF by OpenROAD and extracted, so that nets whose wiring a
# DEF reader leaves in pieces can be found
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc view {kind file} {
  if {[file exists $::platform/$kind/$file]} {
    return $::platform/$kind/$file
  }
  if {[string match sg13g2_* $file]} {
    return $::kit/sg13g2_stdcell/$kind/$file
  }
  return $::kit/sg13g2_sram/$kind/$file
}

read_lef [view lef sg13g2_tech.lef]
read_lef [view lef sg13g2_stdcell.lef]
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef [view lef $master.lef]
}
read_def $::env(DEF_FILE)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
