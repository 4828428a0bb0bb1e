# Outline, macros, pins and keep-outs of the mbd block
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

read_lef [view lef sg13g2_tech.lef]
read_lef [view lef sg13g2_stdcell.lef]
foreach master $macro_masters {
  read_lef [view lef $master.lef]
}
read_verilog $::env(NETLIST)
link_design mbd

# A tie cell for each tied pin, as the flops' resets are tied high all over the die
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# Area as placed: flops counted as their scan twins, no buffering yet
set cell_area 0.0
set macro_area 0.0
set twins [dict create]
foreach inst [scan_candidates] {
  dict set twins $inst 1
}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[dict exists $twins $inst]} {
    set master [cell_master [dict get $scan_twin [$master getName]]]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core of 1.6:1 at 53%, on whole sites and rows, frozen with the RTL. The formula's outline for
# this netlist is printed beside it, so that a change of the netlist shows.
set site_width 0.48
set row_height 3.78
set formula_width [expr {sqrt($aspect_ratio * ($cell_area + $macro_area) / $target_utilization)}]
set formula_width [expr {round($formula_width / $site_width) * $site_width}]
set formula_height [expr {round($formula_width / $aspect_ratio / $row_height) * $row_height}]
puts [format "floorplan: the formula gives a core of %.2f x %.2f um" $formula_width $formula_height]
set core_width $frozen_core_width
set core_height $frozen_core_height
set margin_x [expr {20 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, %.2f%% used" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' grid; the kit's own miss it
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.24 -x_pitch 0.48 -y_offset 0.21 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros, found by master and instance path. Each pair faces its pins into a channel: the upper
# member stays R0 with pins on its lower edge, the lower one is mirrored (MX) to put them on top.
set slots {
  ingress_upper   RM_IHPSG13_2P_512x32_c2_bm_bist *u_ingress*u_sram_low*
  ingress_lower   RM_IHPSG13_2P_512x32_c2_bm_bist *u_ingress*u_sram_high*
  bank0           RM_IHPSG13_1P_512x64_c2_bm_bist *u_packet_buffer*u_bank0*
  bank1           RM_IHPSG13_1P_512x64_c2_bm_bist *u_packet_buffer*u_bank1*
  bank2           RM_IHPSG13_1P_512x64_c2_bm_bist *u_packet_buffer*u_bank2*
  bank3           RM_IHPSG13_1P_512x64_c2_bm_bist *u_packet_buffer*u_bank3*
  eb_upper        RM_IHPSG13_2P_512x32_c2_bm_bist *u_egress_eb*u_sram_low*
  eb_lower        RM_IHPSG13_2P_512x32_c2_bm_bist *u_egress_eb*u_sram_high*
  s6_upper        RM_IHPSG13_2P_256x32_c2_bm_bist *u_egress_s6*u_sram_low*
  s6_lower        RM_IHPSG13_2P_256x32_c2_bm_bist *u_egress_s6*u_sram_high*
}
set macro [dict create]
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set owner {}
  foreach {slot master path} $slots {
    if {[[$inst getMaster] getName] eq $master && [string match $path [$inst getName]]} {
      lappend owner $slot
    }
  }
  if {[llength $owner] != 1} {
    error "macro [$inst getName] fits [llength $owner] floorplan slots"
  }
  if {[dict exists $macro $owner]} {
    error "slot $owner holds both [[dict get $macro $owner] getName] and [$inst getName]"
  }
  dict set macro $owner $inst
}
foreach {slot master path} $slots {
  if {![dict exists $macro $slot]} {
    error "no $master matches $path"
  }
}

proc macro_width {slot} {
  return [microns [[[dict get $::macro $slot] getMaster] getWidth]]
}

proc macro_height {slot} {
  return [microns [[[dict get $::macro $slot] getMaster] getHeight]]
}

# Lower left corner on the manufacturing grid
proc place {slot x y orient} {
  set inst [dict get $::macro $slot]
  $inst setOrient $orient
  $inst setLocation [expr {[dbu $x] / 5 * 5}] [expr {[dbu $y] / 5 * 5}]
  $inst setPlacementStatus FIRM
}

# A pair with its channel, lower member at y
proc place_pair {upper lower x y channel} {
  place $lower $x $y MX
  place $upper $x [expr {$y + [macro_height $lower] + $channel}] R0
  return [list [expr {$y + [macro_height $lower]}] [expr {$y + [macro_height $lower] + $channel}]]
}

set channel 100.0
set back_to_back [expr {2 * $macro_halo}]
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set core_middle [expr {$core_bottom + $core_height / 2}]

# Columns: west gap (parser) and east gap (fragmenter lanes) share the spare width about 16:15
set west_width [macro_width ingress_upper]
set centre_width [macro_width bank0]
set east_width [expr {max([macro_width eb_upper], [macro_width s6_upper])}]
set spare [expr {$core_width - $west_width - $centre_width - $east_width}]
if {$spare < 4 * $macro_halo} {
  error [format "the core is %.1f um too narrow for the three macro columns" [expr {4 * $macro_halo - $spare}]]
}
set centre_left [expr {$core_left + $west_width + $spare * 16.0 / 31.0}]

# West column: ingress pair flush with the west edge, centred, its channel facing the MAC pins
set pair_height [expr {[macro_height ingress_upper] + [macro_height ingress_lower] + $channel}]
set channels(ingress) [place_pair ingress_upper ingress_lower $core_left \
    [expr {$core_middle - $pair_height / 2}] $channel]

# Centre column: two bank pairs back to back
set pair_height [expr {[macro_height bank0] + [macro_height bank1] + $channel}]
set channels(banks23) [place_pair bank2 bank3 $centre_left \
    [expr {$core_middle - $back_to_back / 2 - $pair_height}] $channel]
set channels(banks01) [place_pair bank0 bank1 $centre_left \
    [expr {$core_middle + $back_to_back / 2}] $channel]

# East column: E-band pair in the upper half, sub-6 pair in the lower half, both flush with the east edge
set pair_height [expr {[macro_height eb_upper] + [macro_height eb_lower] + $channel}]
set channels(eb) [place_pair eb_upper eb_lower [expr {$core_right - [macro_width eb_upper]}] \
    [expr {($core_middle + $core_top) / 2 - $pair_height / 2}] $channel]
set pair_height [expr {[macro_height s6_upper] + [macro_height s6_lower] + $channel}]
set channels(s6) [place_pair s6_upper s6_lower [expr {$core_right - [macro_width s6_upper]}] \
    [expr {($core_bottom + $core_middle) / 2 - $pair_height / 2}] $channel]

# Halos: no rows within 10 um of a macro, and a placement blockage over the ring, which the global
# placer sees where it does not see rows
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach slot [dict keys $macro] {
  set box [[dict get $macro $slot] getBBox]
  set halo [dbu $macro_halo]
  odb::dbBlockage_create [block] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Channel mouths: soft blockages keep logic out of the last 30 um at each end of a channel, where
# the buses turn in, and leave the middle to the pair's interface registers
set mouth 30.0
proc keep_mouth_open {x1 x2 span} {
  lassign $span y1 y2
  set blockage [odb::dbBlockage_create [block] [dbu $x1] [dbu [expr {$y1 + $::macro_halo}]] \
      [dbu $x2] [dbu [expr {$y2 - $::macro_halo}]]]
  $blockage setSoft
}
set west_right [expr {$core_left + $west_width}]
set centre_right [expr {$centre_left + $centre_width}]
keep_mouth_open $core_left [expr {$core_left + $mouth}] $channels(ingress)
keep_mouth_open [expr {$west_right - $mouth}] $west_right $channels(ingress)
foreach pair {banks01 banks23} {
  keep_mouth_open $centre_left [expr {$centre_left + $mouth}] $channels($pair)
  keep_mouth_open [expr {$centre_right - $mouth}] $centre_right $channels($pair)
}
foreach {pair slot} {eb eb_upper s6 s6_upper} {
  set left [expr {$core_right - [macro_width $slot]}]
  keep_mouth_open $left [expr {$left + $mouth}] $channels($pair)
  keep_mouth_open [expr {$core_right - $mouth}] $core_right $channels($pair)
}

# Pins
# Release 1.0 placed the pins by the netlist, and the first chip is wired to them, so a new layout
# takes every pin exactly where release 1.3's abstract has it.
source flow/reference_pins.tcl
set pin_reference eco/eco3/views/mbd.lef
set reference [reference_pins $pin_reference]
foreach pin $reference {
  lassign $pin name layer x1 y1 x2 y2
  place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}
if {[llength $reference] != [llength [[block] getBTerms]]} {
  error "[llength [[block] getBTerms]] ports, [llength $reference] in $pin_reference"
}

set_routing_layers -signal $signal_layers

swap_scan_flops

save_stage 2_1_floorplan
