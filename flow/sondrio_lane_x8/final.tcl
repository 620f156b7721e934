# the released final.tcl of flow/common with this level's own settings; the released one is stamped into the
# released stages and stays as it is
source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl

set ::clock_tree_built 1
load_stage 5_4_eco
set_propagated_clock [all_clocks]

# metal fill to the density rules, on the level's own layers
# a lane's fill stays below TopMetal2, which belongs to the top's grid
set fill_layers [dict get {sondrio_lane {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
                           sondrio_ref {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}} $level]
set fill_rules $build_dir/fill.json
exec python3 -c {
import json, sys
rules = json.load(open(sys.argv[1]))
rules["layers"] = {name: layer for name, layer in rules["layers"].items() if name in sys.argv[3:]}
json.dump(rules, open(sys.argv[2], "w"), indent=2)
} $platform_dir/fill.json $fill_rules {*}$fill_layers
density_fill -rules $fill_rules

# the top lands on this level's TopMetal1 straps from the north and south edges, with bridges of the straps'
# own width up to 5 um into the outline (the TopMetal1 boundary rule in the integration notes); TopMetal1
# fill keeps the rule's 3 um (TM1Fil.c) from them, so none lies within 8 um of either edge; in run 86 the
# lane's fill stood 0.9 um from the top's shapes on lane 0's north edge
set block [ord::get_db_block]
set die [$block getDieArea]
set top_landing_depth 5.0
set tm1_fill_space 3.0
set band [expr {round(($top_landing_depth + $tm1_fill_space) * [$block getDbUnitsPerMicron])}]
set removed 0
foreach fill [$block getFills] {
  set rect [$fill getRect]
  if {[[$fill getTechLayer] getName] eq "TopMetal1"
      && ([$rect yMin] < [$die yMin] + $band || [$rect yMax] > [$die yMax] - $band)} {
    odb::dbFill_destroy $fill
    incr removed
  }
}
puts "final: $removed TopMetal1 fill shapes removed within [expr {$band / double([$block getDbUnitsPerMicron])}] um of the north and south edges"
global_connect
check_placement -verbose
save_stage 6_final

# hand-off views
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_sdc $build_dir/6_final.sdc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# the stage report reads the extraction, not placement estimates
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
set_propagated_clock [all_clocks]
report_stage 6_final
report_clock_skew > $report_dir/6_final.skew.rpt
save_picture 6_final
