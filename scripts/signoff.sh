#!/usr/bin/env bash
# Every level from its sources to GDS, its sign-off and the project's own checks
#
# The layouts run one after another, since each level is built on the one below. A level's sign-off
# run needs only that level's files, so it runs beside the next layout, and the own checks run beside
# the last sign-off runs. Thread counts are fixed, so that a run repeats exactly: the layouts use the
# counts of the flow's settings (up to 10 threads), and each sign-off run and check is given the cores
# left over beside them, on a machine of 15 cores.

set -uo pipefail
cd "$(dirname "$0")/.."
log=build/release
rm -rf "$log"
mkdir -p "$log"

# Run one step, log it, and leave its result beside the log, so that one run lists every miss
step() {
  local name=$1
  shift
  echo "signoff: $name started $(date +%T)"
  if "$@" >"$log/$name.log" 2>&1; then
    echo pass >"$log/$name.result"
    echo "signoff: $name passed $(date +%T)"
  else
    echo fail >"$log/$name.result"
    echo "signoff: $name FAILED $(date +%T), see $log/$name.log"
    tail -n 5 "$log/$name.log"
  fi
}
steps=()
run() {
  steps+=("$1")
  step "$@"
}
run_beside() {
  steps+=("$1")
  step "$@" &
}

# Slice to GDS with its views; its sign-off runs beside the top's layout
run slice_layout make slice-final slice-abstract slice-gds
run_beside slice_signoff signoff run signoff/cqe_slice.toml -j 4 --record

# Top to GDS on the slice's views, its own LEF and Liberty; its sign-off runs beside rev B
# The views are written from the top's final database as the step before left it, so that a top that
# failed there is not laid out again here.
run top_layout make top-final top-gds
run top_views make -o build/moire_cqe/6_final.odb top-abstract
run_beside top_signoff signoff run signoff/moire_cqe.toml -j 5 --record

# Rev B by its ECO on the rev A database, with its views; its sign-off runs beside the own checks
run top_revb_layout make top-revb top-revb-abstract top-revb-gds
run_beside top_revb_signoff signoff run signoff/moire_cqe_revb.toml -j 5 --record

# Own checks on the final databases, each beside the bad input that it must refuse, one at a time
for check in slvt-share slice-utilization channel-widths scan-shift scan-false-path flat-timing core-skew insertion-delay; do
  run "check_$check" make "check-$check"
  run "check_${check}_bad_input" make "check-$check-bad"
done
run floorplan_targets make check-floorplan
run top_floorplan_targets make check-floorplan-top
run top_floorplan_targets_bad_input make check-floorplan-top-bad

# The same checks on rev B, whose constraints, netlist, parasitics and database are its own; the slice
# utilization, the scan false path proof and the four-state run do not depend on the revision
revb_flat=(FLAT_TOP_NETLIST=build/moire_cqe_revb/6_final.v FLAT_TOP_SPEF=build/moire_cqe_revb/6_final.spef
  FLAT_SDC_func=constraints/moire_cqe_revb.func.sdc FLAT_OUT=build/checks/flat_revb FLAT_REPORTS=build/checks/revb)
for check in flat-timing core-skew insertion-delay; do
  run "revb_check_$check" make "check-$check" "${revb_flat[@]}"
done
run revb_check_scan-shift make check-scan-shift TOP_FINAL_NETLIST=build/moire_cqe_revb/6_final.v SCAN_SHIFT_OUT=build/checks/revb
run revb_check_slvt-share make check-slvt-share TOP_FINAL_ODB=build/moire_cqe_revb/6_final.odb CHECKS_OUT=build/checks/revb
run revb_check_channel-widths make check-channel-widths TOP_FINAL_ODB=build/moire_cqe_revb/6_final.odb CHECKS_OUT=build/checks/revb
run revb_floorplan_targets make check-floorplan-revb
run revb_floorplan_targets_bad_input make check-floorplan-revb-bad
run fourstate make fourstate
wait

# Count the results; a step without a result has failed
failed_steps=()
for name in "${steps[@]}"; do
  [ "$(cat "$log/$name.result" 2>/dev/null)" = pass ] || failed_steps+=("$name")
done
echo "signoff: $((${#steps[@]} - ${#failed_steps[@]})) steps passed, ${#failed_steps[@]} failed${failed_steps[*]:+: ${failed_steps[*]}}"
[ "${#failed_steps[@]}" -eq 0 ]
