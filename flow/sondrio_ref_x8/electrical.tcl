# last electrical repair on the repaired top (common_x8/repair.tcl), with the trunk arms held and guided
source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/trunk_guides.tcl
source [file dirname [info script]]/clock_balance.tcl
source [file dirname [info script]]/../common_x8/repair.tcl
source [file dirname [info script]]/antenna.tcl

source [file dirname [info script]]/reroute.tcl

electrical_stage {scan_en test_mode}
