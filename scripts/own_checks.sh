#!/bin/sh
# the project's own checks on the final databases and signoff's runs of both levels
# usage: scripts/own_checks.sh [LANE_RUN TOP_RUN]
#        scripts/own_checks.sh x8 [LANE_RUN TOP_RUN]    the eight-channel build, into build/own_checks_x8
build=x4
if [ "${1:-}" = x8 ]; then
  build=x8
  shift
fi
if [ "$build" = x8 ]; then
  lane_run=${1:-build/signoff/sondrio_lane_x8}
  top_run=${2:-build/signoff/sondrio_ref_x8}
  out=build/own_checks_x8
else
  lane_run=${1:-build/signoff/sondrio_lane}
  top_run=${2:-build/signoff/sondrio_ref}
  out=build/own_checks
fi
mkdir -p "$out"
threads=${NUM_THREADS:-4}
verdicts=$out/verdicts.txt
: > "$verdicts"

check() {
  name=$1
  shift
  echo "=== $name: $*"
  if "$@" > "$out/$name.log" 2>&1; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  tail -5 "$out/$name.log"
  echo "$verdict $name" | tee -a "$verdicts"
}

if [ "$build" = x4 ]; then
  # scan shift through every chain of each final netlist
  check scan_lane python3 scripts/scan_shift.py "$lane_run/layout/final.v" --top sondrio_lane --jobs "$threads"
  check scan_top python3 scripts/scan_shift.py "$top_run/layout/final.v" "$lane_run/layout/final.v" --top sondrio_ref --jobs "$threads"

  # no control output unknown after reset, on the RTL and on the final netlists
  check four_state_rtl python3 scripts/sim_four_state.py
  check four_state_netlist python3 scripts/sim_four_state.py --netlist "$top_run/layout/final.v" "$lane_run/layout/final.v"

  # latency for the detector
  check latency python3 scripts/latency_count.py

  # outline, utilization, channels and routing layers
  check targets python3 scripts/check_targets.py build/sondrio_ref/7_eco.odb build/sondrio_lane/6_final.odb

  # flat timing across the lane boundary, and the flat clock arrivals
  check flat_timing python3 scripts/flat_timing.py --top-run "$top_run" --lane-run "$lane_run" \
    --jobs 2 --threads "$threads" --out "$out/flat_timing"

  # supply current density at 1.25 times peak power, and the clock trunk
  check em_lane python3 scripts/check_em.py "$lane_run" --no-taps --report "$out/em_lane.rpt"
  check em_top python3 scripts/check_em.py "$top_run" --taps-from-pins --report "$out/em_top.rpt"
  check trunk python3 scripts/check_trunk.py --run "$top_run" --report "$out/trunk.rpt"
else
  design=designs/sondrio_ref_x8.json
  lane_settings=flow/sondrio_lane_x8/settings.tcl
  top_settings=flow/sondrio_ref_x8/settings.tcl

  # scan shift through every chain of each final netlist
  check scan_lane python3 scripts/scan_shift.py "$lane_run/layout/final.v" --top sondrio_lane --jobs "$threads"
  check scan_top python3 scripts/scan_shift.py "$top_run/layout/final.v" "$lane_run/layout/final.v" --top sondrio_ref --jobs "$threads"

  # no control output unknown after reset, on the RTL and on the final netlists
  check four_state_rtl python3 scripts/sim_four_state.py --design "$design"
  check four_state_netlist python3 scripts/sim_four_state.py --design "$design" --netlist "$top_run/layout/final.v" "$lane_run/layout/final.v"

  # latency for the detector, on the RTL and on the final netlists
  check latency python3 scripts/latency_count.py --design "$design"
  check latency_netlist python3 scripts/latency_count.py --design "$design" --netlist "$top_run/layout/final.v" "$lane_run/layout/final.v"

  # outline, utilization, channels and routing layers, on the layouts that signoff judged
  check targets python3 scripts/check_targets.py "$top_run/layout/final.odb" "$lane_run/layout/final.odb" \
    --settings "$top_settings" "$lane_settings"

  # placed floorplans and the flow settings; the final layouts' rows are full of fill cells
  check floorplan_lane python3 scripts/check_floorplan.py --level sondrio_lane --settings "$lane_settings" \
    build/sondrio_lane_x8/3_2_place.odb
  check floorplan_top python3 scripts/check_floorplan.py --level sondrio_ref --settings "$top_settings" \
    --lane-database build/sondrio_lane_x8/3_2_place.odb build/sondrio_ref_x8/3_2_place.odb

  # flat timing across the lane boundary, and the flat clock arrivals
  check flat_timing python3 scripts/flat_timing.py --top-run "$top_run" --lane-run "$lane_run" \
    --jobs 2 --threads "$threads" --out "$out/flat_timing"

  # supply current density at 1.25 times peak power, and the clock trunk with the lane's own clock pin
  check em_lane python3 scripts/check_em.py "$lane_run" --no-taps --report "$out/em_lane.rpt"
  check em_top python3 scripts/check_em.py "$top_run" --taps-from-pins --report "$out/em_top.rpt"
  # the lane's clock pin is taken at its slow view's capacitance, the largest of the three
  check trunk python3 scripts/check_trunk.py --run "$top_run" --lane-liberty build/sondrio_lane_x8/views/sondrio_lane_slow.lib \
    --report "$out/trunk.rpt"
  # clock arrivals at the lane's port registers against the lane boundary budget
  check lane_budget python3 scripts/check_lane_budget.py build/sondrio_lane_x8/views \
    --budget flow/sondrio_lane_x8/budget.tcl --report "$out/lane_budget.rpt"
fi

echo "=== verdicts"
cat "$verdicts"
! grep -q '^FAIL' "$verdicts"
