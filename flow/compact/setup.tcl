# Settings of the compact derivative over those of 1.0
source [file dirname [info script]]/../setup.tcl

# Outline fixed by the chip: 85% of the 1.x die, 384 rows of 4,868 sites
set target_utilization 0.625
set aspect_ratio 1.610
set frozen_core_width 2336.64
set frozen_core_height 1451.52

# Release 1.3's abstract gives each side's pin order
set pin_reference eco/eco3/views/mbd.lef
