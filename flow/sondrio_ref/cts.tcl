source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl

load_stage 3_2_place
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
estimate_parasitics -placement

# clock tree
# lane clock pins carry the lanes' insertion delay from their Liberty views, which the tree balances
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 150 -macro_clustering_size 1
set_propagated_clock [all_clocks]
repair_clock_nets

# trunks to the lanes
# the trunk nets carry the lanes' clock current, so they take double width and spacing
create_ndr -name trunk -spacing {Metal5 0.42 TopMetal1 3.28} -width {Metal5 0.42 TopMetal1 3.28}
foreach lane [insts_of $lane_cell] {
  set net [[$lane findITerm clk] getNet]
  while {$net ne "NULL"} {
    assign_ndr -ndr trunk -net [$net getName]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair
repair_timing -setup -hold -hold_margin 0.03 -repair_tns 100
detailed_placement
check_placement -verbose
save_stage 4_cts

estimate_parasitics -placement
report_stage 4_cts
report_clock_skew > $report_dir/4_cts.skew.rpt
report_clock_latency > $report_dir/4_cts.latency.rpt
