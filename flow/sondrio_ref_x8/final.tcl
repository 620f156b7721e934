# the released final.tcl of flow/common with this level's own settings; the released one is stamped into the
# released stages and stays as it is
source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/settings.tcl

set ::clock_tree_built 1
# the last repair stage ahead of fill, as the Makefile names it
load_stage $::env(REPAIRED_STAGE)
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
