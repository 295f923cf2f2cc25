#!/usr/bin/env bash
# ============================================================================
# signoff.sh : every level to GDS, then sign-off and own checks
# ============================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

failed=()

run() {
  echo "---- $*"
  "$@" || failed+=("$*")
}

# Layout of both levels
run make slice-final slice-routed-views top-final

# Sign-off, slice first
run signoff run signoff/spc_slice.toml -j 8
run signoff run signoff/spc_top.toml -j 8

# Own checks and netlist simulations
run make own-checks SLICE_RUN=build/signoff/spc_slice-base TOP_RUN=build/signoff/spc_top-base
run make scan-sim-slice scan-sim-top scan-sim-broken
run make reset-sim-slice reset-sim-top reset-sim-broken

# Hand-off views of the signed-off layouts
run make handoff

if [ ${#failed[@]} -ne 0 ]; then
  printf 'failed: %s\n' "${failed[@]}"
  exit 1
fi
echo "every step passed"
