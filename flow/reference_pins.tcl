# Signal pins of an abstract, each as {name layer x1 y1 x2 y2}; the abstract's size goes to
# reference_size
proc reference_pins {lef} {
  set pins {}
  set in [open $lef]
  set name ""
  while {[gets $in line] >= 0} {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
      set name $pin
      set layer ""
    } elseif {$name ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> found]} {
      set layer $found
    } elseif {$name ne "" && $layer ne "" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
      if {![string match VDD* $name] && ![string match VSS* $name]} {
        lappend pins [list $name $layer $x1 $y1 $x2 $y2]
      }
      set name ""
    } elseif {[regexp {^\s+SIZE (\S+) BY (\S+) ;} $line -> width height]} {
      set ::reference_size [list $width $height]
    }
  }
  close $in
  return $pins
}
