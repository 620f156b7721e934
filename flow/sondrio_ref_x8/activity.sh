#!/bin/bash
# usage: activity.sh BUILD_DIR STAGE CASE LANE_LEF
# toggle counts of the top testbench's workload run of CASE on the top's netlist of STAGE, with the lanes
# from their RTL, written to BUILD_DIR/activity/top.saif
set -euo pipefail

build=$1
stage=$2
case_file=$3
lane_lef=$4
work=$build/activity
mkdir -p $work
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram

# netlist of the placed database, the lanes as instances of their module
cat > $work/netlist.tcl <<SCRIPT
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $lane_lef
read_db $build/$stage.odb
write_verilog $work/$stage.v
SCRIPT
openroad -exit -no_init $work/netlist.tcl > $work/netlist.log 2>&1

# cell models from the typical Liberty; the clock gate, which read_liberty leaves out, is the project's own
yosys -q -p "read_liberty -ignore_miss_func $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v"

# the dump covers the top's own nets only; the lanes run as RTL and their insides are not wanted
cat > $work/activity_dump.sv <<DUMP
module activity_dump;
  initial begin
    \$dumpfile("$(realpath $work)/top.saif");
    \$dumpvars(1, sondrio_tb.dut);
  end
endmodule

bind sondrio_tb activity_dump activity_dump ();
DUMP

rm -rf $work/obj
verilator --binary --timing --trace-saif --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MULTIDRIVEN --x-initial unique --x-assign unique \
  --output-split 20000 --output-split-cfuncs 1000 -j ${NUM_THREADS:-4} \
  -Irtl/x8 --top-module sondrio_tb --Mdir $work/obj -o bench \
  $(jq -r '.files[]' designs/sondrio_lane_x8.json) tb/macro_fault_pkg.sv tb/sram_macro_model.sv \
  $sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $work/cells.v scripts/cells/sg13g2_slgcp_1.v $work/$stage.v tb/sondrio_tb.sv $work/activity_dump.sv \
  > $work/build.log 2>&1

# the run must pass, or its activity is not the workload's
$work/obj/bench +test=workload +case=$case_file +period_ns=8.474 | tee $work/run.log
grep -q "^BENCH PASS" $work/run.log
