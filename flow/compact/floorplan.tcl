# Outline, macros, pins and keep-outs of the compact derivative
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

read_lef [view lef sg13g2_tech.lef]
read_lef [view lef sg13g2_stdcell.lef]
foreach master $macro_masters {
  read_lef [view lef $master.lef]
}
read_verilog $::env(NETLIST)
link_design mbd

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

# Outline fixed by the chip, with 1.x's margins of 20 sites and three rows
set site_width 0.48
set row_height 3.78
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

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.24 -x_pitch 0.48 -y_offset 0.21 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros by master and instance path, as in 1.0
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

proc place {slot x y orient} {
  set inst [dict get $::macro $slot]
  $inst setOrient $orient
  $inst setLocation [expr {[dbu $x] / 5 * 5}] [expr {[dbu $y] / 5 * 5}]
  $inst setPlacementStatus FIRM
}

# A face-to-face pair with its channel, lower member at y
proc place_pair {upper lower x y channel} {
  place $lower $x $y MX
  place $upper $x [expr {$y + [macro_height $lower] + $channel}] R0
  return [list [expr {$y + [macro_height $lower]}] [expr {$y + [macro_height $lower] + $channel}]]
}

proc pair_height {upper lower channel} {
  return [expr {[macro_height $upper] + [macro_height $lower] + $channel}]
}

set channel 100.0
set back_to_back [expr {2 * $macro_halo}]
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set core_middle [expr {$core_bottom + $core_height / 2}]
set west_width [macro_width ingress_upper]
set centre_width [macro_width bank0]
set east_width [expr {max([macro_width eb_upper], [macro_width s6_upper])}]
set spare [expr {$core_width - $west_width - $centre_width - $east_width}]
set banks_height [expr {2 * [pair_height bank0 bank1 $channel] + $back_to_back}]

# Arrangements. The three columns leave 164 um of width for both gaps together, and every
# north-south wire runs in a gap, since the SRAMs block Metal1 to Metal4.
#   columns    1.x's: ingress pair centred west, banks centred, E-band pair in the upper and sub-6
#              pair in the lower half of the east column; gaps of about 84 and 80 um
#   staggered  the ingress and E-band pairs flush with the north corners, the sub-6 pair flush
#              with the south-east corner, the bank column 50 um from the ingress column and above
#              a south band of 120 um: the ingress and bank columns overlap only over the bank
#              column's top, so the parser and its bank writes sit in the open west column, and
#              the east gap takes the rest of the width for the crossbar. The west gap beside the
#              overlap is kept free of cells as a routing corridor.
#   staggered_narrow, staggered_s6_south, staggered_wide_west, staggered_fenced
#              the tries that led to it: a 20 um west gap with the sub-6 pair centred below the
#              E-band pair or flush south, a 50 um gap, and a 50 um gap with capture fences
set arrangement [expr {[info exists ::env(FLOORPLAN_ARRANGEMENT)] ? $::env(FLOORPLAN_ARRANGEMENT) : "staggered"}]
puts "floorplan: arrangement $arrangement"
switch $arrangement {
  columns {
    set centre_left [expr {$core_left + $west_width + $spare * 16.0 / 31.0}]
    set ingress_bottom [expr {$core_middle - [pair_height ingress_upper ingress_lower $channel] / 2}]
    set banks_bottom [expr {$core_middle - $banks_height / 2}]
    set eb_bottom [expr {($core_middle + $core_top) / 2 - [pair_height eb_upper eb_lower $channel] / 2}]
    set s6_bottom [expr {($core_bottom + $core_middle) / 2 - [pair_height s6_upper s6_lower $channel] / 2}]
  }
  staggered - staggered_narrow - staggered_s6_south - staggered_wide_west - staggered_fenced {
    set south_band 120.0
    set west_gap [dict get {staggered 50.0 staggered_narrow 20.0 staggered_s6_south 20.0 staggered_wide_west 50.0
      staggered_fenced 50.0} $arrangement]
    set centre_left [expr {$core_left + $west_width + $west_gap}]
    set ingress_bottom [expr {$core_top - [pair_height ingress_upper ingress_lower $channel]}]
    set banks_bottom [expr {$core_bottom + $south_band}]
    set eb_bottom [expr {$core_top - [pair_height eb_upper eb_lower $channel]}]
    set s6_bottom [expr {($core_bottom + $eb_bottom - $back_to_back) / 2 - [pair_height s6_upper s6_lower $channel] / 2}]
    if {$arrangement ne "staggered_narrow"} {
      set s6_bottom $core_bottom
    }
  }
  default {
    error "unknown floorplan arrangement $arrangement"
  }
}
if {$spare < 4 * $macro_halo} {
  error [format "the core is %.1f um too narrow for the three macro columns" [expr {4 * $macro_halo - $spare}]]
}
set centre_right [expr {$centre_left + $centre_width}]
set east_left [expr {$core_right - $east_width}]
puts [format "floorplan: west gap %.1f um, east gap %.1f um" [expr {$centre_left - $core_left - $west_width}] \
    [expr {$east_left - $centre_right}]]

set channels(ingress) [place_pair ingress_upper ingress_lower $core_left $ingress_bottom $channel]
set channels(banks23) [place_pair bank2 bank3 $centre_left $banks_bottom $channel]
set channels(banks01) [place_pair bank0 bank1 $centre_left \
    [expr {$banks_bottom + [pair_height bank2 bank3 $channel] + $back_to_back}] $channel]
set channels(eb) [place_pair eb_upper eb_lower [expr {$core_right - [macro_width eb_upper]}] $eb_bottom $channel]
set channels(s6) [place_pair s6_upper s6_lower [expr {$core_right - [macro_width s6_upper]}] $s6_bottom $channel]

# Halos, with a blockage that the global placer sees
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach slot [dict keys $macro] {
  set box [[dict get $macro $slot] getBBox]
  set halo [dbu $macro_halo]
  odb::dbBlockage_create [block] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# In the staggered arrangements the west gap beside the top of the bank column is a corridor for
# the ingress read data and the parser's bank writes, so no cell is placed in it
if {$arrangement eq "staggered"} {
  set corridor_bottom [expr {$ingress_bottom - $macro_halo}]
  set corridor_top [expr {$banks_bottom + $banks_height + $macro_halo}]
  odb::dbBlockage_create [block] [dbu [expr {$core_left + $west_width}]] [dbu $corridor_bottom] \
      [dbu $centre_left] [dbu $corridor_top]
}

# Channel mouths kept open for the buses
set mouth 30.0
proc keep_mouth_open {x1 x2 span} {
  lassign $span y1 y2
  set blockage [odb::dbBlockage_create [block] [dbu $x1] [dbu [expr {$y1 + $::macro_halo}]] \
      [dbu $x2] [dbu [expr {$y2 - $::macro_halo}]]]
  $blockage setSoft
}
set west_right [expr {$core_left + $west_width}]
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
# Each side keeps release 1.3's pins in 1.3's order, read from its abstract. Each interface keeps
# its pins' spacing and moves as a block to its place on this floorplan: the MAC pins into the
# ingress channel mouth, the framers' into their pairs' mouths, and the south pins under the bank
# column, as in 1.x.
source flow/reference_pins.tcl

# The power-recovered level takes every pin exactly where release 1.4's abstract has it
if {[info exists ::env(PIN_REFERENCE)]} {
  set pin_reference $::env(PIN_REFERENCE)
}
set pins_kept [expr {[info exists ::env(PIN_PLACES)] && $::env(PIN_PLACES) eq "reference"}]
set reference [reference_pins $pin_reference]
lassign $reference_size reference_width reference_height
set groups {
  ingress west {mac_* clk_mac rst_mac_n}
  eb      east {eb_* clk_eb rst_eb_n}
  s6      east {s6_* clk_s6_out}
  south   south {ring_* clk_ring rst_ring_n clk_core rst_core_n clk_scan scan_* test_mode}
}
proc group_of {name} {
  foreach {group side patterns} $::groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  error "pin $name belongs to no interface"
}

# Where each interface's pins are centred: the channel mouths and the middle of the bank column
proc mouth_middle {span} {
  lassign $span y1 y2
  return [expr {($y1 + $y2) / 2}]
}
set anchor [dict create \
    ingress [mouth_middle $channels(ingress)] \
    eb [mouth_middle $channels(eb)] \
    s6 [mouth_middle $channels(s6)] \
    south [expr {($centre_left + $centre_right) / 2}]]

set members [dict create]
foreach pin $reference {
  lassign $pin name layer x1 y1 x2 y2
  dict lappend members [group_of $name] $pin
}
set track [dict create Metal2 0.48 Metal3 0.42]
set placed 0
foreach {group side patterns} $groups {
  set along [expr {$side eq "south" ? 0 : 1}]
  set low 1e9
  set high -1e9
  foreach pin [dict get $members $group] {
    lassign $pin name layer x1 y1 x2 y2
    set centre [expr {$along ? ($y1 + $y2) / 2 : ($x1 + $x2) / 2}]
    set low [expr {min($low, $centre)}]
    set high [expr {max($high, $centre)}]
  }
  set pitch [dict get $track [lindex [dict get $members $group] 0 1]]
  set shift [expr {$pins_kept ? 0.0 : round(([dict get $anchor $group] - ($low + $high) / 2) / $pitch) * $pitch}]
  foreach pin [dict get $members $group] {
    lassign $pin name layer x1 y1 x2 y2
    set size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    switch $side {
      west {set location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2 + $shift}]]}
      east {set location [list [expr {$die_width - $reference_width + ($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2 + $shift}]]}
      south {set location [list [expr {($x1 + $x2) / 2 + $shift}] [expr {($y1 + $y2) / 2}]]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr placed
  }
  puts [format "floorplan: %s pins moved %.2f um along the %s edge" $group $shift $side]
}
if {$placed != [llength [[block] getBTerms]]} {
  error "[llength [[block] getBTerms]] ports, $placed placed from the reference"
}

set_routing_layers -signal $signal_layers

swap_scan_flops

# SRAM read capture fences
# Clock to DOUT leaves about 0.84 ns at slow for the wire to the capture register and its setup.
# One try fenced each macro's capture registers into a strip of its channel along its pin row;
# that doubled the routing overflow, so the chosen arrangement leaves them to the placer and the
# floorplan check holds their distance instead. A level may fence single macros (CAPTURE_FENCES).
set capture_depth 30.0
set fenced [expr {$arrangement eq "staggered_fenced" ? [dict keys $macro] : {}}]
if {[info exists ::env(CAPTURE_FENCES)]} {
  set fenced $::env(CAPTURE_FENCES)
}
foreach slot $fenced {
  set inst [dict get $macro $slot]
  set box [$inst getBBox]
  set halo [dbu $macro_halo]
  if {[$inst getOrient] eq "MX"} {
    set y1 [expr {[$box yMax] + $halo}]
    set y2 [expr {$y1 + [dbu $capture_depth]}]
  } else {
    set y2 [expr {[$box yMin] - $halo}]
    set y1 [expr {$y2 - [dbu $capture_depth]}]
  }
  set captures {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [[$flop getMaster] isSequential]} {
        lappend captures $flop
      }
    }
  }
  set region [odb::dbRegion_create [block] capture_$slot]
  odb::dbBox_create $region [expr {[$box xMin] + [dbu $mouth]}] $y1 [expr {[$box xMax] - [dbu $mouth]}] $y2
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region capture_$slot]
  foreach flop [lsort -unique $captures] {
    $group addInst $flop
  }
  puts [format "floorplan: %s fences %d capture registers" $slot [llength [lsort -unique $captures]]]
}

save_stage 2_1_floorplan
