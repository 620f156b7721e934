# sign-off judges clock slew at the typical corner, so this stage loads it beside the slow and fast corners
set ::env(CORNERS) {slow typ fast}
source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl

load_stage 3_2_place
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
estimate_parasitics -placement

# clock tree
# the Liberty fanout limit of 8 binds the tree too, so leaves are clustered by eight
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 300
set_propagated_clock [all_clocks]
repair_clock_nets

# the tree builder leaves a few registers on a branch net beside the next level's buffers, at the far end
# of its wire: in run 85, u_tag_store/tag[64][1] hung on 900 um of branch wire with three leaf buffers and
# read 167.6 ps of clock slew at the typical corner, against 150; each such register gets a leaf buffer
# of its own beside it
set block [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set leaf_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
      incr buffers
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    }
  }
  if {$buffers == 0} {
    continue
  }
  foreach iterm $registers {
    set inst [$iterm getInst]
    set name clkbuf_register_[incr leaf_buffers]
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set leaf [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    $iterm disconnect
    $iterm connect $leaf
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    puts "cts: leaf buffer $name for [$inst getName] on branch net [$net getName]"
  }
}
puts "cts: $leaf_buffers registers on branch nets given a leaf buffer"
global_connect
detailed_placement

# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# shift and BIST paths get their hold repair with the test inputs free; the functional clock is the
# fastest of the three modes, so its budgets cover the other two
unset_case_analysis [get_ports {scan_en bist_mode}]

# timing repair to the planned margins (settings.tcl)
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
detailed_placement
check_placement -verbose
save_stage 4_cts

foreach mode [lreverse $modes] {
  unset_case_analysis [get_ports {scan_en bist_mode}]
  read_sdc [regsub {\.func\.sdc$} $::env(SDC_FILE) .$mode.sdc]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  report_stage [expr {$mode eq "func" ? "4_cts" : "4_cts.$mode"}]
}
report_clock_skew > $report_dir/4_cts.skew.rpt
report_clock_latency > $report_dir/4_cts.latency.rpt
