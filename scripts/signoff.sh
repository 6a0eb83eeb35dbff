#!/usr/bin/env bash
# Every level from its sources to GDS, its sign-off and the project's own checks

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/release
log=build/release
failed_steps=()

# Run one step and keep going after a failure, so that one run lists every miss
step() {
  local name=$1
  shift
  echo "signoff: $name started $(date +%T)"
  if "$@" >"$log/$name.log" 2>&1; then
    echo "signoff: $name passed $(date +%T)"
  else
    echo "signoff: $name FAILED $(date +%T), see $log/$name.log"
    tail -n 5 "$log/$name.log"
    failed_steps+=("$name")
  fi
}

# Slice to GDS with its views, then its sign-off
step slice_layout make slice-final slice-abstract slice-gds
step slice_signoff signoff run signoff/cqe_slice.toml --record

# Top to GDS on the slice's views, its own LEF and Liberty, then its sign-off
# The views are written from the top's final database as the step before left it, so that a top that
# failed there is not laid out again here.
step top_layout make top-final top-gds
step top_views make -o build/moire_cqe/6_final.odb top-abstract
step top_signoff signoff run signoff/moire_cqe.toml --record

# Rev B by its ECO on the rev A database, with its views, then its sign-off
step top_revb_layout make top-revb top-revb-abstract top-revb-gds
step top_revb_signoff signoff run signoff/moire_cqe_revb.toml --record

# Own checks on the final databases, each beside the bad input that it must refuse
for check in slvt-share slice-utilization channel-widths scan-shift scan-false-path flat-timing core-skew insertion-delay; do
  step "check_$check" make "check-$check"
  step "check_${check}_bad_input" make "check-$check-bad"
done
step floorplan_targets make check-floorplan
step top_floorplan_targets make check-floorplan-top
step top_floorplan_targets_bad_input make check-floorplan-top-bad

# The same checks on rev B, whose constraints, netlist, parasitics and database are its own; the slice
# utilization, the scan false path proof and the four-state run do not depend on the revision
revb_flat=(FLAT_TOP_NETLIST=build/moire_cqe_revb/6_final.v FLAT_TOP_SPEF=build/moire_cqe_revb/6_final.spef
  FLAT_SDC_func=constraints/moire_cqe_revb.func.sdc FLAT_OUT=build/checks/flat_revb FLAT_REPORTS=build/checks/revb)
for check in flat-timing core-skew insertion-delay; do
  step "revb_check_$check" make "check-$check" "${revb_flat[@]}"
done
step revb_check_scan-shift make check-scan-shift TOP_FINAL_NETLIST=build/moire_cqe_revb/6_final.v SCAN_SHIFT_OUT=build/checks/revb
step revb_check_slvt-share make check-slvt-share TOP_FINAL_ODB=build/moire_cqe_revb/6_final.odb CHECKS_OUT=build/checks/revb
step revb_check_channel-widths make check-channel-widths TOP_FINAL_ODB=build/moire_cqe_revb/6_final.odb CHECKS_OUT=build/checks/revb
step revb_floorplan_targets make check-floorplan-revb
step revb_floorplan_targets_bad_input make check-floorplan-revb-bad
step fourstate make fourstate

echo "signoff: ${#failed_steps[@]} steps failed${failed_steps[*]:+: ${failed_steps[*]}}"
[ "${#failed_steps[@]}" -eq 0 ]
