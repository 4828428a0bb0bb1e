# The clock tree procedures of 1.0
source [file dirname [info script]]/../clocks.tcl
