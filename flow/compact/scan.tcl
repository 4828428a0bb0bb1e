# The scan stitcher of 1.0, with the settings of this folder
source [file dirname [info script]]/../scan.tcl
