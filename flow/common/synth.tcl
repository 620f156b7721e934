yosys -import

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*} {
  lappend dont_use -dont_use $cell
}

# design
read_liberty -lib $cell_lib
read_liberty -lib $sram_lib
set blackboxes {}
foreach module [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : {}}] {
  lappend blackboxes --blackboxed-module $module
}
set includes {}
foreach folder [expr {[info exists ::env(RTL_INC)] ? $::env(RTL_INC) : {}}] {
  lappend includes -I $folder
}
read_slang --top $level --keep-hierarchy --ignore-assertions {*}$includes {*}$blackboxes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# generic synthesis
# the lane's own units stay modules, so that placement can find their cells by name
if {[info exists ::env(KEEP_UNITS)] && $::env(KEEP_UNITS) eq "1"} {
  setattr -set keep_hierarchy 1 $level/u_*
}
synth -top $level -flatten -booth -noabc
yosys rename -wire
opt -purge

# flops
dfflibmap -liberty $cell_lib {*}$dont_use
opt

# logic mapping
# map and sizing steps aim at the clock period, which gives faster logic here than the default script
set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
setundef -zero
abc -liberty $cell_lib {*}$dont_use -constr $constraints -D $::env(PERIOD_PS) \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# the front end leaks a black box's generate variables onto its instances as parameters, so they are dropped
if {[llength $blackboxes]} {
  set file [open $build_dir/1_synth.v]
  set netlist [read $file]
  close $file
  foreach module $::env(BLACKBOXES) {
    regsub -all "(\n  $module) #\\(\n.*?\n  \\)" $netlist {\1} netlist
  }
  set file [open $build_dir/1_synth.v w]
  puts -nonewline $file $netlist
  close $file
}

# cell counts, on a flat copy
setattr -unset keep_hierarchy $level/u_*
flatten
hierarchy -top $level
tee -q -o $report_dir/synth_stat.rpt stat -liberty $cell_lib -liberty $sram_lib
set file [open $report_dir/synth_stat.rpt]
set stat [read $file]
close $file
set cells 0
set buffers 0
set flops 0
set macros 0
set gates 0
set buffer_area 0.0
set macro_area 0.0
foreach line [split $stat \n] {
  if {![regexp {^\s+(\d+)\s+(\S+)\s+(sg13g2_\w+|RM_\w+|sondrio_\w+)\s*$} $line -> count area type]} {
    continue
  }
  incr cells $count
  switch -glob $type {
    sg13g2_buf_* {
      incr buffers $count
      set buffer_area [expr {$buffer_area + $area}]
    }
    sg13g2_*df* { incr flops $count }
    sg13g2_slgcp_* { incr gates $count }
    RM_* - sondrio_* {
      incr macros $count
      if {[string is double $area]} {
        set macro_area [expr {$macro_area + $area}]
      }
    }
  }
}
set file [open $report_dir/synth_cells.rpt w]
puts $file [format "%-32s %8d" "cells with ABC buffers" [expr {$cells - $macros}]]
puts $file [format "%-32s %8d" "buffers" $buffers]
puts $file [format "%-32s %8d" "cells without ABC buffers" [expr {$cells - $macros - $buffers}]]
regexp {Chip area for module '\\\S+': ([\d.]+)} $stat -> chip_area
set cell_area [expr {$chip_area - $macro_area}]
puts $file [format "%-32s %10.0f" "cell area with ABC buffers (um2)" $cell_area]
puts $file [format "%-32s %10.0f" "cell area without ABC buffers (um2)" [expr {$cell_area - $buffer_area}]]
puts $file [format "%-32s %8d" "flip-flops" $flops]
puts $file [format "%-32s %8d" "clock gates" $gates]
puts $file [format "%-32s %8d" "macros and partitions" $macros]
close $file
log [exec cat $report_dir/synth_cells.rpt]
