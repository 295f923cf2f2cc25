#!/usr/bin/env bash
# ============================================================================
# signoff.sh : both revisions to GDS, sign-off and own checks
# ============================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

failed=()

run() {
  echo "---- $*"
  "$@" || failed+=("$*")
}

# Base revision: layout of both levels, sign-off, slice first
run make slice-final slice-routed-views top-final
run signoff run signoff/spc_slice.toml -j 8
run signoff run signoff/spc_top.toml -j 8

# Own checks, netlist simulations and hand-off views of the base
run make own-checks SLICE_RUN=build/signoff/spc_slice-base TOP_RUN=build/signoff/spc_top-base
run make scan-sim-slice scan-sim-top scan-sim-broken
run make reset-sim-slice reset-sim-top reset-sim-broken
run make handoff

# Final revision, as an ECO on the base's layouts
run make REVISION=final final-slice final-top
run signoff run signoff/spc_slice_final.toml -j 8
run signoff run signoff/spc_top_final.toml -j 8
run make REVISION=final own-checks SLICE_RUN=build/signoff/spc_slice-final TOP_RUN=build/signoff/spc_top-final
run make REVISION=final scan-sim-slice scan-sim-top
run make REVISION=final reset-sim-slice reset-sim-top
run make REVISION=final handoff

# Hand-off views of both revisions read back, and the check's bad views
run make read-views
run make read-views-test

if [ ${#failed[@]} -ne 0 ]; then
  printf 'failed: %s\n' "${failed[@]}"
  exit 1
fi
echo "every step passed"
