# Clock trees of the five domains, the divider's root tap, the forwarded sub-6 clock and the SRAM
# clock advance, all judged at the slow corner on placement wires
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/clocks.tcl
load_stage $::env(CTS_FROM)
estimate_parasitics -placement

set core_mux [[block] findInst u_clocking.u_core_clock_mux.u_cell]
set s6_mux [[block] findInst $s6_clock_mux]

# Clock ports
# Each functional clock port drives a buffer of its own, placed at the port, ahead of its mux.
foreach port {clk_core clk_mac clk_eb clk_ring} {
  set bterm [[block] findBTerm $port]
  set box [$bterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set core [[block] getCoreArea]
  set x [expr {min(max($x, [microns [$core xMin]] + 5), [microns [$core xMax]] - 10)}]
  set y [expr {min(max($y, [microns [$core yMin]] + 2), [microns [$core yMax]] - 5)}]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [[$bterm getNet] getName]] -location [list $x $y] \
      -buffer_name ${port}_port -net_name ${port}_port
}

# Forwarded clock port
# clk_s6_out gets a driver of its own, so that the sub-6 mux sees a short net while the tree is built.
# The driver is moved to a leaf of the sub-6 tree afterwards.
set port_driver [get_full_name [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_ports clk_s6_out] \
    -buffer_name clk_s6_out_driver -net_name s6_clock]]
detailed_placement

# Core root
# The tree builder moves the core mux to where clk_core's tree starts, and the way into clk_s6
# starts there too. A level whose sub-6 registers then lie far from it holds the mux at a place of
# its own (CORE_ROOT_AT, x and y in um). Build L24 had its mux 1,300 um from the sub-6 registers,
# which came 0.57 ns after the core ones at the slow corner.
if {[info exists ::env(CORE_ROOT_AT)]} {
  lassign $::env(CORE_ROOT_AT) x y
  $core_mux setLocation [dbu $x] [dbu $y]
  detailed_placement
  $core_mux setPlacementStatus FIRM
}

# Trees
# Fanout 8 is the kit's limit on clock nets too. Gate copies would break the pairing of registers and
# gates by name, so none are made, and no tree waits for another one to spare hold cells.
# The tree builder puts a root buffer behind every clock gate too. A level with many small gates
# takes a smaller one (CTS_ROOT_BUFFER), since the domain roots are made strong below anyway.
set root_buffer [expr {[info exists ::env(CTS_ROOT_BUFFER)] ? $::env(CTS_ROOT_BUFFER) : "sg13g2_buf_16"}]
set tree_options [list -sink_clustering_size 8 -max_slew 0.16 -max_skew 0.2 -no_gate_clones -no_tree_balance \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf $root_buffer]
clock_tree_synthesis {*}$tree_options

# Divider tap
# The tree builder takes the divider for a register and hangs it on a leaf. It goes back to the
# root net, right behind the core clock mux, so that clk_s6 starts as early as the core tree does.
set divider [[[[$s6_mux findITerm A0] getNet] getFirstOutput] getInst]
set divider_clock [$divider findITerm CLK]
set old_net [$divider_clock getNet]
$divider_clock disconnect
$divider_clock connect [[$core_mux findITerm X] getNet]
prune $old_net

# The divider, its own gates and the sub-6 mux sit beside the core mux, which the tree builder has
# moved to the middle of the core tree, so that the way into the sub-6 tree stays short
proc place_beside {inst reference offset} {
  lassign [$reference getLocation] x y
  $inst setLocation [expr {$x + [dbu $offset]}] $y
  $inst setPlacementStatus PLACED
}
place_beside $divider $core_mux 6.0
place_beside $s6_mux $core_mux 24.0
set offset 36.0
set divider_pins [concat [[[$divider findITerm Q] getNet] getITerms] [[[$divider findITerm D] getNet] getFirstOutput]]
foreach iterm $divider_pins {
  set inst [$iterm getInst]
  if {$inst eq $s6_mux || $inst eq $divider} continue
  place_beside $inst $core_mux $offset
  set offset [expr {$offset + 6.0}]
}

# Root drivers
# The muxes are the wrappers' strong cells, and each mux drives one strong buffer.
foreach domain {core mac eb ring s6} {
  set mux [[block] findInst u_clocking.u_${domain}_clock_mux.u_cell]
  $mux swapMaster [cell_master sg13g2_mux2_2]
  foreach iterm [[[$mux findITerm X] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      $inst swapMaster [cell_master sg13g2_buf_16]
    }
  }
}
detailed_placement

# The sub-6 tree is built again from where its mux now stands. A level with a small root buffer
# can give this tree a strong one (SUB6_ROOT_BUFFER): its root drives a long way to the sub-6
# corner, and the core root is padded to whatever the sub-6 branch takes.
set s6_options $tree_options
if {[info exists ::env(SUB6_ROOT_BUFFER)]} {
  set s6_options [lreplace $tree_options end end $::env(SUB6_ROOT_BUFFER)]
}
clock_tree_synthesis -clk_nets [[[$s6_mux findITerm X] getNet] getName] {*}$s6_options

# clk_core's way to its mux
# The tree builder buffers the port net as a tree of its own, and its leaf buffer can land far off
# the way to the port buffer beside the mux (run F20: 270 um west of the port, 1.0 ns from port to
# mux at slow). With PORT_PATH_BUFFER set, those buffers go, and the port net gets one buffer at
# the port and a repeater halfway along the L to the port buffer. clk_scan follows these stops.
if {[info exists ::env(PORT_PATH_BUFFER)]} {
  set cell $::env(PORT_PATH_BUFFER)
  set bterm [[block] findBTerm clk_core]
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      error "clk_core port net: [llength $loads] loads, one expected"
    }
    set inst [[lindex $loads 0] getInst]
    if {[string match clk_core_port* [$inst getName]]} break
    puts "clocks: port path buffer [$inst getName] ([[$inst getMaster] getName]) taken out"
    unbuffer $inst
  }
  set port_buffer $inst

  set box [$bterm getBBox]
  set core [[block] getCoreArea]
  set x [expr {min(max([microns [expr {([$box xMin] + [$box xMax]) / 2}]], [microns [$core xMin]] + 5), [microns [$core xMax]] - 10)}]
  set y [expr {min(max([microns [expr {([$box yMin] + [$box yMax]) / 2}]], [microns [$core yMin]] + 2), [microns [$core yMax]] - 5)}]
  insert_buffer -buffer_cell $cell -net [get_nets [[$bterm getNet] getName]] -location [list $x $y] \
      -buffer_name clk_core_entry -net_name clk_core_entry

  # Halfway along the L, across first, then up or down
  lassign [pin_location [$port_buffer findITerm A]] x1 y1
  set half [expr {(abs($x1 - $x) + abs($y1 - $y)) / 2.0}]
  if {$half <= abs($x1 - $x)} {
    set at [list [expr {$x + ($x1 > $x ? $half : -$half)}] $y]
  } else {
    set rest [expr {$half - abs($x1 - $x)}]
    set at [list $x1 [expr {$y + ($y1 > $y ? $rest : -$rest)}]]
  }
  insert_buffer -buffer_cell $cell -load_pins [get_pins [$port_buffer getName]/A] -location $at \
      -buffer_name clk_core_repeater -net_name clk_core_repeater
  puts [format "clocks: port path of clk_core rebuilt, repeater at %.1f %.1f, %.1f um each way" {*}$at $half]
  detailed_placement
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_domains "tree as built"

# Gate roots
# A level with a small root buffer (CTS_ROOT_BUFFER) gets it behind every gate, also where the gate
# feeds a spread subtree, whose slew then passes the tree's own bound and whose registers come late
# (run F16: 0.361 ns behind clockgate$_33, whose registers were the latest of clk_core, 0.19 ns
# after the domain's mean). With GATE_ROOT_SLEW set, such a buffer takes the smallest larger size
# that keeps its output slew within that bound at the slow corner; the balancing below follows.
proc size_gate_roots {bound} {
  set sized 0
  set left {}
  foreach inst [[block] getInsts] {
    if {![string match sg13g2_*gcp_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
      set pin [get_pins [$buffer getName]/X]
      set before [get_property $pin slew_max]
      if {$before <= $bound} continue
      set from [[$buffer getMaster] getName]
      set sizes {sg13g2_buf_8 sg13g2_buf_16}
      foreach cell [lrange $sizes [expr {[lsearch $sizes $from] + 1}] end] {
        $buffer swapMaster [cell_master $cell]
        estimate_parasitics -placement
        if {[get_property $pin slew_max] <= $bound} break
      }
      set after [get_property $pin slew_max]
      puts [format "clocks: gate root %s %s to %s, slew %.3f to %.3f ns" [$buffer getName] $from \
          [[$buffer getMaster] getName] $before $after]
      incr sized
      if {$after > $bound} {
        lappend left [$buffer getName]
      }
    }
  }
  puts "clocks: $sized gate roots sized up, [llength $left] still over $bound ns: $left"
}
if {[info exists ::env(GATE_ROOT_SLEW)]} {
  size_gate_roots $::env(GATE_ROOT_SLEW)
  report_domains "gate roots sized"
}

# clk_core against clk_s6
# The sub-6 registers sit behind the divider and the sub-6 mux, the core registers behind the core
# tree. The earlier of the two gets delay buffers at its root until the means agree.
balance_core_and_s6
report_domains "core and sub-6 balanced"

# SRAM clock advance
# Each macro clock pin gets a leaf net of its own, fed from a tree net early enough that the macro
# is clocked about 0.15 ns ahead of its interface registers. The SRAMs' data-input hold exceeds a
# flop's clock to output, so this saves hold buffers on every input and gives the read path the
# same time.
set macro_advance 0.15
# A level whose bank write registers sit behind clock gates sets the banks further ahead
# (BANK_CLOCK_ADVANCE): the gated branches, balanced at the slow corner, come earlier at the fast one
set bank_advance [expr {[info exists ::env(BANK_CLOCK_ADVANCE)] ? $::env(BANK_CLOCK_ADVANCE) : $macro_advance}]
set macros {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      advance_macro_clock $iterm [expr {[string match u_packet_buffer.* [$inst getName]] ? $bank_advance : $macro_advance}]
    }
  }
}
report_domains "SRAM clocks advanced"

# Forwarded clock
# clk_s6_out is timed against the sub-6 framer's ports, so it leaves from a leaf of the sub-6 tree
# and reaches the port at about the mean arrival of the sub-6 registers.
forward_clock $port_driver [[[$s6_mux findITerm X] getNet] getName]
report_domains "clk_s6_out forwarded"

detailed_placement
check_placement
estimate_parasitics -placement
report_domains "legalized"
report_clock_sinks $reports/4_1_cts_sinks.txt
hold_clock_network
save_stage 4_1_cts
