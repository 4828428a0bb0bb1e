# Scan insertion by database edits: swap_scan_flops after the floorplan, stitch_scan_chains after a
# first global placement

# Each domain by the clock mux at its root, in the order in which a chain visits them. Chains begin
# and end in the core domain and pass through the others on the way.
set domain_of_mux {
  u_clocking.u_core_clock_mux.u_cell core
  u_clocking.u_mac_clock_mux.u_cell mac
  u_clocking.u_ring_clock_mux.u_cell ring
  u_clocking.u_eb_clock_mux.u_cell eb
  u_clocking.u_s6_clock_mux.u_cell s6
}
set outer_domains {mac ring eb s6}

# Width of the strips in which flops are visited up and down
set strip_width 40.0

proc cell_master {name} {
  return [[[ord::get_db] findLib sg13g2_stdcell] findMaster $name]
}

proc scan_enable_net {} {
  return [[[block] findBTerm scan_en] getNet]
}

proc swap_scan_flops {} {
  set count 0
  foreach inst [scan_candidates] {
    set twin [cell_master [dict get $::scan_twin [[$inst getMaster] getName]]]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create [block] $twin $name]
    foreach {pin net} $pins {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect [scan_enable_net]
    incr count
  }
  puts "scan: $count flops swapped for their scan twins"
  connect_gate_test_enables
}

# Clock gates from synthesis come with the test enable tied low. It goes to scan_en, as on the
# wrappers' own gates, so that every gated register shifts.
proc connect_gate_test_enables {} {
  set gates {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend gates $inst
    }
  }
  set count 0
  foreach inst $gates {
    set enable [$inst findITerm SCE]
    set net [$enable getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    $enable disconnect
    $enable connect [scan_enable_net]
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
    incr count
  }
  puts "scan: $count clock gates get scan_en on their test enable"
}

# Clock domain of a clock pin: back through clock gates and buffers to a clock mux
proc clock_domain {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[dict exists $::domain_of_mux [$inst getName]]} {
      return [dict get $::domain_of_mux [$inst getName]]
    }
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set iterm [$inst findITerm A]
    } else {
      break
    }
  }
  error "no clock domain found for [[$iterm getInst] getName]"
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}]
}

# Loads of a net other than scan inputs, with a port as PORT
# Timing-driven placement has already buffered some nets, so buffers and inverters are looked
# through here as the floorplan check does, or a synchronizer's stages would fall apart.
proc data_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {$current eq "NULL"} continue
    if {[$current getBTermCount] > 0} {
      lappend loads PORT
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend nets [[single_output $inst] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc is_flop {inst} {
  return [dict exists $::domain $inst]
}

proc single_output {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return [expr {[llength $outputs] == 1 ? [lindex $outputs 0] : ""}]
}

proc follower {flop} {
  set net [[$flop findITerm Q] getNet]
  for {set depth 0} {$depth < 2 && $net ne "NULL"} {incr depth} {
    set loads [data_loads $net]
    if {[llength $loads] != 1 || $loads eq "PORT"} {
      return ""
    }
    set inst [[lindex $loads 0] getInst]
    if {[is_flop $inst]} {
      if {[[[lindex $loads 0] getMTerm] getName] eq "D" && [dict get $::domain $inst] eq [dict get $::domain $flop]} {
        return $inst
      }
      return ""
    }
    set output [single_output $inst]
    if {$output eq "" || [[$inst getMaster] isBlock]} {
      return ""
    }
    set net [$output getNet]
  }
  return ""
}

# Clocks of a fixed phase count as one domain for crossings
proc related {first second} {
  return [expr {$first eq $second || ($first in {core s6} && $second in {core s6})}]
}

# Back through buffers and inverters to the net that feeds them
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# D comes from an unrelated domain's flop or a reset port, straight or through one gate
proc foreign_fed {flop} {
  set nets [list [[$flop findITerm D] getNet]]
  for {set depth 0} {$depth < 2} {incr depth} {
    set inputs {}
    foreach net $nets {
      set net [source_net $net]
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[string match rst_*_n [$bterm getName]]} {
          return 1
        }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[is_flop $inst]} {
        if {![related [dict get $::domain $inst] [dict get $::domain $flop]]} {
          return 1
        }
        continue
      }
      if {[[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
    }
    set nets $inputs
  }
  return 0
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [microns $x] [microns $y]]
}

# Up one strip and down the next: neighbours in the list are neighbours on the die
proc serpentine {units} {
  set keyed {}
  foreach unit $units {
    lassign [dict get $::unit_location $unit] x y
    set strip [expr {int(floor($x / $::strip_width))}]
    set height [expr {$strip % 2 ? -$y : $y}]
    lappend keyed [list $strip $height $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc unit_size {units} {
  set size 0
  foreach unit $units {
    incr size [llength [dict get $::unit_flops $unit]]
  }
  return $size
}

# Cuts an ordered list of units into pieces of about the given sizes: each unit goes to the piece
# in which its middle falls
proc cut {units sizes} {
  set bounds {}
  set sum 0
  foreach size $sizes {
    incr sum $size
    lappend bounds $sum
  }
  set pieces [lrepeat [llength $sizes] {}]
  set start 0
  set index 0
  foreach unit $units {
    set length [llength [dict get $::unit_flops $unit]]
    set middle [expr {$start + $length / 2.0}]
    while {$index < [llength $sizes] - 1 && $middle >= [lindex $bounds $index]} {
      incr index
    }
    lset pieces $index [concat [lindex $pieces $index] [list $unit]]
    incr start $length
  }
  return $pieces
}

proc new_net {name} {
  set net [odb::dbNet_create [block] $name]
  if {$net eq "NULL"} {
    error "net $name already exists"
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [new_net "[$inst getName]_scan_$pin"]
  }
  return [$iterm getNet]
}

# A latch open while the sending domain's clock is low holds the bit for half a cycle past its edge
proc lockup_latch {name sender receiver} {
  set latch [odb::dbInst_create [block] [cell_master sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create [block] [cell_master sg13g2_tiehi] ${name}_tie]
  [$latch findITerm D] connect [output_net $sender Q]
  [$latch findITerm GATE_N] connect [[$sender findITerm CLK] getNet]
  [$latch findITerm RESET_B] connect [output_net $tie L_HI]
  lassign [$receiver getLocation] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return [output_net $latch Q]
}

# Buffers and tie cells left with nothing to drive once a port has moved
proc prune {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  if {[$net getBTermCount] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_tie* $master]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      prune $input
    }
  }
}

proc stitch_scan_chains {} {
  set twins [dict values $::scan_twin]
  set flops {}
  # Spare flops are scan twins with every pin tied, so they are left out by name
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] in $twins && ![string match spare_g* [$inst getName]]} {
      lappend flops $inst
    }
  }

  # Domains, and each flop's follower: the flop of its domain that its Q alone feeds, straight or
  # through one gate (a synchronizer's next stage, or the next bit of a shift register)
  set ::domain [dict create]
  foreach flop $flops {
    dict set ::domain $flop [clock_domain [$flop findITerm CLK]]
  }

  # Flops fed from another domain claim their followers first, so that no first stage loses its own
  set fed [dict create]
  set others {}
  foreach flop $flops {
    if {[foreign_fed $flop]} {
      dict set fed $flop 1
    } else {
      lappend others $flop
    }
  }
  set first_stage [dict create]
  set next [dict create]
  set previous [dict create]
  foreach flop [concat [dict keys $fed] $others] {
    set follower [follower $flop]
    if {$follower eq ""} continue
    if {[dict exists $previous $follower]} {
      if {[dict exists $fed $flop]} {
        error "[$flop getName] and [[dict get $previous $follower] getName] both feed only [$follower getName]"
      }
      continue
    }
    dict set next $flop $follower
    dict set previous $follower $flop
    if {[dict exists $fed $flop]} {
      dict set first_stage $flop 1
    }
  }

  # Strings: a flop is followed in its chain by its follower, so a synchronizer's stages stay in
  # order and a first stage feeds nothing but its second stage
  set ::unit_flops [dict create]
  set ::unit_location [dict create]
  set unit_domain [dict create]
  set placed [dict create]
  set heads {}
  foreach flop $flops {
    if {![dict exists $previous $flop]} {
      lappend heads $flop
    }
  }
  foreach flop $flops {
    lappend heads $flop
  }
  foreach head $heads {
    if {[dict exists $placed $head]} continue
    set string {}
    for {set flop $head} {![dict exists $placed $flop]} {set flop [dict get $next $flop]} {
      lappend string $flop
      dict set placed $flop 1
      if {![dict exists $next $flop]} break
    }
    # A ring of flops is cut where the string entered it
    dict unset next [lindex $string end]
    dict set ::unit_flops $head $string
    dict set ::unit_location $head [location $head]
    dict set unit_domain $head [dict get $::domain $head]
  }

  # Chains of equal length: the outer domains in order, cut into eight pieces, each set into a
  # stretch of core flops near it
  set core_units {}
  set outer_units {}
  foreach outer $::outer_domains {
    set units {}
    dict for {unit owner} $unit_domain {
      if {$owner eq $outer} {
        lappend units $unit
      }
    }
    lappend outer_units {*}[serpentine $units]
  }
  dict for {unit owner} $unit_domain {
    if {$owner eq "core"} {
      lappend core_units $unit
    } elseif {$owner ni $::outer_domains} {
      error "unknown clock domain $owner"
    }
  }
  set total [llength $flops]
  set outer_total [unit_size $outer_units]
  set outer_sizes {}
  set core_sizes {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set length [expr {($total * ($chain + 1)) / $::scan_chains - ($total * $chain) / $::scan_chains}]
    set share [expr {($outer_total * ($chain + 1)) / $::scan_chains - ($outer_total * $chain) / $::scan_chains}]
    lappend outer_sizes $share
    lappend core_sizes [expr {$length - $share}]
  }
  set outer_pieces [cut $outer_units $outer_sizes]
  set core_pieces [cut [serpentine $core_units] $core_sizes]

  set chains {}
  foreach core $core_pieces outer $outer_pieces {
    if {[llength $core] < 2} {
      error "a chain got under two core units, too few to begin and end in the core domain"
    }
    set split 1
    if {[llength $outer]} {
      lassign [dict get $::unit_location [lindex $outer 0]] x0 y0
      set best 1e30
      for {set index 1} {$index < [llength $core]} {incr index} {
        lassign [dict get $::unit_location [lindex $core $index]] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$distance < $best} {
          set best $distance
          set split $index
        }
      }
    }
    lappend chains [concat [lrange $core 0 $split-1] $outer [lrange $core $split end]]
  }

  # No first stage right behind scan_in or a lockup latch: it would take two foreign signals. Such a
  # unit changes place with a later unit of its stretch that is no first stage, or, where the whole
  # stretch is first stages, with one from inside a stretch of its domain in another chain.
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set units [lindex $chains $chain]
    set last ""
    for {set index 0} {$index < [llength $units]} {incr index} {
      set unit [lindex $units $index]
      set owner [dict get $unit_domain $unit]
      if {$owner ne $last && [dict exists $first_stage $unit]} {
        set swapped 0
        for {set other [expr {$index + 1}]} {$other < [llength $units]} {incr other} {
          set candidate [lindex $units $other]
          if {[dict get $unit_domain $candidate] ne $owner} break
          if {![dict exists $first_stage $candidate]} {
            set units [lreplace $units $other $other $unit]
            set units [lreplace $units $index $index $candidate]
            set swapped 1
            break
          }
        }
        for {set donor 0} {!$swapped && $donor < [llength $chains]} {incr donor} {
          if {$donor == $chain} continue
          set others [lindex $chains $donor]
          for {set other 1} {$other < [llength $others]} {incr other} {
            set candidate [lindex $others $other]
            if {[dict get $unit_domain $candidate] ne $owner || [dict exists $first_stage $candidate]} continue
            if {[dict get $unit_domain [lindex $others $other-1]] ne $owner} continue
            lset chains $donor $other $unit
            set units [lreplace $units $index $index $candidate]
            set swapped 1
            break
          }
        }
      }
      set last $owner
    }
    lset chains $chain $units
  }
  set ordered {}
  foreach units $chains {
    set flat {}
    foreach unit $units {
      lappend flat {*}[dict get $::unit_flops $unit]
    }
    lappend ordered $flat
  }

  # Strings come out whole, and no first stage follows scan_in or a lockup latch
  foreach flops $ordered {
    set last ""
    foreach flop $flops following [lrange $flops 1 end] {
      if {[dict exists $next $flop] && [dict get $next $flop] ne $following} {
        error "[$flop getName] is not followed by [[dict get $next $flop] getName], which it feeds"
      }
      set owner [dict get $::domain $flop]
      if {$owner ne $last && [dict exists $first_stage $flop]} {
        error "the first stage [$flop getName] comes right after scan_in or a lockup latch"
      }
      set last $owner
    }
  }

  # Wiring: scan_in, flop to flop with a lockup latch at each change of domain, scan_out
  file mkdir $::reports
  set record [open $::reports/scan_chains.txt w]
  set lockups 0
  set chain 0
  foreach flops $ordered {
    set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
    set sender ""
    set link 0
    foreach flop $flops {
      if {$sender ne "" && [dict get $::domain $sender] ne [dict get $::domain $flop]} {
        set net [lockup_latch scan_lockup_${chain}_$link $sender $flop]
        puts $record "$chain latch scan_lockup_${chain}_$link [dict get $::domain $sender]"
        incr lockups
        incr link
      }
      [$flop findITerm SCD] connect $net
      puts $record "$chain flop [$flop getName] [dict get $::domain $flop]"
      set net [output_net $flop Q]
      set sender $flop
    }
    set port [[block] findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    if {$old ne "NULL"} {
      prune $old
    }
    puts "scan: chain $chain has [llength $flops] flops"
    incr chain
  }
  close $record
  puts "scan: $lockups lockup latches"
}
