#!/usr/bin/env bash
# ============================================================================
# signoff.sh : both revisions to GDS, sign-off and own checks
# ============================================================================
# Every step runs in the order that its inputs allow; independent steps run
# side by side, and no two top-level sign-off runs overlap (each takes most
# of the machine's memory). RELEASE=1 runs the sign-off command with its
# release bars. Each step's output goes to build/make_signoff/STEP.log, its
# exit status to STEP.status; the script fails if any step failed.

set -u -o pipefail
cd "$(dirname "$0")/.."

LOG_DIR=build/make_signoff
rm -rf "$LOG_DIR"
mkdir -p "$LOG_DIR"

SIGNOFF_FLAGS=(-j 8)
if [ "${RELEASE:-0}" = 1 ]; then
  SIGNOFF_FLAGS+=(--release)
fi

# step NAME COMMAND... : run one command, log it, record its status
step() {
  local name=$1; shift
  echo "$(date +%T) start $name: $*"
  "$@" > "$LOG_DIR/$name.log" 2>&1
  local status=$?
  echo "$status" > "$LOG_DIR/$name.status"
  echo "$(date +%T) end   $name: exit $status"
  return $status
}

# after NAME... : wait until each named step has a status
after() {
  local name
  for name in "$@"; do
    while [ ! -f "$LOG_DIR/$name.status" ]; do sleep 20; done
  done
}

# Base slice first: every later step reads it
step base_slice_layout make slice-final slice-routed-views

# Layouts: the base top, and the final slice as an ECO on the base slice
step base_top_layout make top-final &
step final_slice_layout make REVISION=final final-slice &
( after base_top_layout final_slice_layout
  step final_top_layout make REVISION=final final-top ) &

# Sign-off: the two slices side by side, then each top alone
step base_slice_signoff signoff run signoff/spc_slice.toml "${SIGNOFF_FLAGS[@]}" &
( after final_slice_layout
  step final_slice_signoff signoff run signoff/spc_slice_final.toml "${SIGNOFF_FLAGS[@]}" ) &
( after base_top_layout base_slice_signoff final_slice_signoff
  step base_top_signoff signoff run signoff/spc_top.toml "${SIGNOFF_FLAGS[@]}"
  after final_top_layout
  step final_top_signoff signoff run signoff/spc_top_final.toml "${SIGNOFF_FLAGS[@]}" ) &

# Own checks, netlist simulations and hand-off views of each revision
( after base_top_signoff
  step base_own_checks make own-checks SLICE_RUN=build/signoff/spc_slice-base TOP_RUN=build/signoff/spc_top-base
  step base_scan_sim make scan-sim-slice scan-sim-top scan-sim-broken
  step base_reset_sim make reset-sim-slice reset-sim-top reset-sim-broken
  step base_handoff make handoff ) &
( after final_top_signoff
  step final_own_checks make REVISION=final own-checks SLICE_RUN=build/signoff/spc_slice-final TOP_RUN=build/signoff/spc_top-final
  step final_scan_sim make REVISION=final scan-sim-slice scan-sim-top
  step final_reset_sim make REVISION=final reset-sim-slice reset-sim-top
  step final_handoff make REVISION=final handoff ) &

# Hand-off views of both revisions read back, and the check's bad views
( after base_handoff final_handoff
  step read_views make read-views
  step read_views_test make read-views-test ) &

wait

failed=0
for status in "$LOG_DIR"/*.status; do
  name=$(basename "$status" .status)
  if [ "$(cat "$status")" != 0 ]; then
    echo "failed: $name (see $LOG_DIR/$name.log)"
    failed=1
  fi
done
grep '^SIGNOFF ' "$LOG_DIR"/*_signoff.log 2>/dev/null
if [ $failed = 0 ]; then
  echo "every step passed"
fi
exit $failed
