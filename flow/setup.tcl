# Kit views, shared settings and stage hand-over for the layout scripts

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set macro_masters {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}

# Settings that the floorplan check reads back
set target_utilization 0.53
set aspect_ratio 1.6

# Core outline, frozen at RTL freeze. It is what the plan's formula, width = sqrt(1.6 A / 0.53),
# gave for the frozen netlist as placed: 725,352 um2 of cells with their scan twins and
# 1,395,543 um2 of SRAMs, on whole sites and rows.
set frozen_core_width 2530.56
set frozen_core_height 1580.04
set macro_halo 10.0
set signal_layers Metal2-Metal5
set scan_chains 8

# Plain flops and their scan twins
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# The divider drives the sub-6 clock mux and stays out of scan, since its output is a clock
set s6_clock_mux u_clocking.u_s6_clock_mux.u_cell

set_thread_count $::env(NUM_CORES)

# The flow platform's views, as sign-off reads them; the kit's where the platform has none
proc view {kind file} {
  if {[file exists $::platform/$kind/$file]} {
    return $::platform/$kind/$file
  }
  if {[string match sg13g2_* $file]} {
    return $::kit/sg13g2_stdcell/$kind/$file
  }
  return $::kit/sg13g2_sram/$kind/$file
}

# Corners: slow for setup, fast for hold; the SRAMs' fast views are the kit's nearest, at -55 C
set corner_suffix {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
  typ {typ_1p20V_25C typ_1p20V_25C}
}
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  lassign [dict get $corner_suffix $corner] cells_suffix macro_suffix
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$scope [view lib sg13g2_stdcell_$cells_suffix.lib]
  foreach master $macro_masters {
    read_liberty {*}$scope [view lib ${master}_$macro_suffix.lib]
  }
}

# Cells that repairs must not choose: clock gates, the bus holder and the platform's barred flop
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# Every flop that gets a scan twin: all plain flops but the divider
proc scan_candidates {} {
  set divider [[[[block] findInst $::s6_clock_mux] findITerm A0] getNet]
  set found {}
  foreach inst [[block] getInsts] {
    if {![dict exists $::scan_twin [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm Q] getNet] eq $divider} continue
    lappend found $inst
  }
  return $found
}

# Stages after the clock tree time propagated clocks, and the port budgets follow the tree
proc load_stage {name {tree_built 0}} {
  read_db $::results/$name.odb
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl
  set_routing_layers -signal $::signal_layers
}

# The port budgets count from a register near the mean clock arrival, which the constraints pick
# when they are read. Read once more after the wires are extracted, they pick it as sign-off does.
proc read_constraints_again {} {
  read_sdc $::env(SDC_FILE)
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

# Extraction as sign-off extracts, for one corner. The platform's set_layer_rc gives each via a
# tenth of the kit's resistance, which the extractor then takes, so the cut layers get the
# technology LEF's values back. The kit's rules are nominal, and sign-off takes every capacitance
# 12% up at the slow corner and 12% down at the fast one, so a copy of the rules with the coupling
# and fringe tables scaled alike is written beside the results. Wire resistance stays nominal.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

proc kit_via_resistance {} {
  set in [open $::platform/lef/sg13g2_tech.lef]
  set layer ""
  set cut 0
  set count 0
  while {[gets $in line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      incr count
      set cut 0
    }
  }
  close $in
  if {$count < 7} {
    error "only $count cut layers with a resistance in the technology LEF"
  }
}

proc extraction_args {corner} {
  kit_via_resistance
  return [list -ext_model_file [corner_rules $corner]]
}

proc corner_rules {corner} {
  set scale [dict get $::capacitance_scale $corner]
  set file $::results/rcx_$corner.rules
  set in [open $::platform/rcx_patterns.rules]
  set out [open $file.new w]
  set section ""
  while {[gets $in line] >= 0} {
    if {[string match "Metal *" $line]} {
      set section $line
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 4 && [string is double -strict [lindex $fields 0]] && ![string match *RESOVER* $section]} {
      lset fields 1 [expr {[lindex $fields 1] * $scale}]
      lset fields 2 [expr {[lindex $fields 2] * $scale}]
      set line [join $fields " "]
    }
    puts $out $line
  }
  close $in
  close $out
  file rename -force $file.new $file
  return $file
}
