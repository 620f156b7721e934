# last electrical repair on the repaired lane (common_x8/repair.tcl)
set ::env(CORNERS) {slow typ fast}
source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common_x8/repair.tcl

electrical_stage {scan_en bist_mode}
