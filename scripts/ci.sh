#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

python=${PYTHON_EXE:-python3}
slice_def=build/spc_slice/place/spc_slice.def
slice_netlist=build/spc_slice/place/spc_slice.v
top_netlist=build/spc_top/synth/synth.v
passed=0
failed=0
listed=0

# Each step stops the run at its first failure.
step() {
  local name=$1
  local start=$SECONDS
  shift
  echo "---- $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "---- $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "---- $name: FAILED after $((SECONDS - start)) s"
    echo "$passed passed, $failed failed"
    exit 1
  fi
}

# A step whose key stands in signoff/pending is a listed miss: it still runs
# and is reported, and CI goes on if it fails. If it passes, its row must go.
listed_step() {
  local key=$1
  local name=$2
  local reason
  shift 2
  reason=$(awk -v key="$key" '$1 == key { $1 = ""; sub(/^ +/, ""); print }' signoff/pending)
  if [ -z "$reason" ]; then
    step "$name" "$@"
    return
  fi
  echo "---- $name (listed miss $key: $reason)"
  if "$@"; then
    failed=$((failed + 1))
    echo "---- $name: passed, so the row $key must be removed from signoff/pending"
    echo "$passed passed, $failed failed"
    exit 1
  fi
  listed=$((listed + 1))
  echo "---- $name: failed as listed in signoff/pending"
}

# The floorplan check must reject a port off the south edge, and say why.
rejects_bad_port() {
  local output
  if output=$("$python" scripts/check_floorplan.py tests/cases/bad_port_edge.def --checks pin_edges); then
    echo "$output"
    echo "the floorplan check passed a port on the north edge"
    return 1
  fi
  echo "$output"
  grep -q '^FAIL  pin_edges' <<< "$output"
}

# A run that stands as a listed miss must fail with its own message, and
# no other; once it passes, its row in signoff/pending must go.
#   $1 key in signoff/pending   $2 message   then the make arguments
listed_run() {
  local key=$1
  local message=$2
  local output
  local status
  shift 2
  if ! grep -q "^$key " signoff/pending; then
    echo "$key is not listed in signoff/pending"
    return 1
  fi
  output=$(make --no-print-directory "$@" 2>&1)
  status=$?
  tail -n 4 <<< "$output"
  if [ $status -eq 0 ]; then
    echo "the run passed, so the row $key must be removed from signoff/pending"
    return 1
  fi
  if ! grep -q "$message" <<< "$output"; then
    echo "the run failed for another reason than '$message'"
    return 1
  fi
  listed=$((listed + 1))
}

# Release 1.4: the RTL of every revision from the base RTL and its patches,
# the sign-off's source checks of both 1.4 revisions, the bench of both 1.3
# revisions, whose configurations stay runnable by name, and the own runs
# whose checks read inside the design: the id wrap and livelock runs, and
# the reset runs with the ring nodes' crossing checks
step "final RTL"                    make rtl-final
step "base11 RTL"                   make rtl-rev REVISION=base11
step "final11 RTL"                  make rtl-rev REVISION=final11
step "base12 RTL"                   make rtl-rev REVISION=base12
step "final12 RTL"                  make rtl-rev REVISION=final12
step "base13 RTL"                   make rtl-rev REVISION=base13
step "final13 RTL"                  make rtl-rev REVISION=final13
step "base14 RTL"                   make rtl-rev REVISION=base14
step "final14 RTL"                  make rtl-rev REVISION=final14
step "base14 slice sign-off: lock, design, bench, coverage, mutants" signoff run signoff/spc_slice_base14.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-slice-base14
step "base14 top sign-off: lock, design, bench, coverage, mutants"   signoff run signoff/spc_top_base14.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-top-base14
step "final14 slice sign-off: design, bench, coverage, mutants" signoff run signoff/spc_slice_final14.toml --only design,bench,coverage,mutants -j 8 --out build/signoff/ci-slice-final14
step "final14 top sign-off: design, bench, coverage, mutants"   signoff run signoff/spc_top_final14.toml --only design,bench,coverage,mutants -j 8 --out build/signoff/ci-top-final14
step "base13 top sign-off: design, bench"   signoff run signoff/spc_top_base13.toml --only design,bench -j 8 --out build/signoff/ci-top-base13
step "final13 top sign-off: design, bench"  signoff run signoff/spc_top_final13.toml --only design,bench -j 8 --out build/signoff/ci-top-final13
step "id wrap run, base14"          make --no-print-directory sim-bench TEST=id_wrap REVISION=base14
step "id wrap run, final14"         make --no-print-directory sim-bench TEST=id_wrap REVISION=final14
step "livelock run, base14"         make --no-print-directory sim-bench TEST=livelock REVISION=base14
step "livelock run, final14"        make --no-print-directory sim-bench TEST=livelock REVISION=final14
step "core reset run, base14"       make --no-print-directory sim-bench TEST=core_reset REVISION=base14
step "core reset run, final14"      make --no-print-directory sim-bench TEST=core_reset REVISION=final14
step "ring reset run, base14"       make --no-print-directory sim-bench TEST=ring_reset REVISION=base14
step "ring reset run, final14"      make --no-print-directory sim-bench TEST=ring_reset REVISION=final14

# Listed misses: release 1.0 carries the livelock of design review T13,
# releases 1.0 and 1.1 the id wrap of V1, releases 1.0 to 1.2 the ring
# node's crossings that a reset of one domain can break, and release 1.3 the
# snapshot handshake that a short core reset puts out of phase
step "livelock run, base (listed miss)"    listed_run bench_livelock_1_0 'ERROR cycle [0-9]*: livelock of two W records: livelock,' sim-bench TEST=livelock REVISION=base
step "livelock run, final (listed miss)"   listed_run bench_livelock_1_0 'ERROR cycle [0-9]*: livelock of two W records: livelock,' sim-bench TEST=livelock REVISION=final
step "livelock run, base, progress check alone (listed miss)" listed_run bench_livelock_1_0 'no progress for 2048 cycles' sim-bench TEST=livelock REVISION=base PLUSARGS=+no_livelock_bound
step "id wrap run, base11 (listed miss)"   listed_run bench_id_wrap_1_1 'left before older primitive 48' sim-bench TEST=id_wrap REVISION=base11
step "id wrap run, final11 (listed miss)"  listed_run bench_id_wrap_1_1 'left before older primitive 48' sim-bench TEST=id_wrap REVISION=final11
step "core reset run, base12 (listed miss)"  listed_run bench_ring_node_1_2 'u_ring_node: status_held changed from' sim-bench TEST=core_reset REVISION=base12
step "core reset run, final12 (listed miss)" listed_run bench_ring_node_1_2 'u_ring_node: status_held changed from' sim-bench TEST=core_reset REVISION=final12
step "ring reset run, base12 (listed miss)"  listed_run bench_ring_node_1_2 'u_ring_node: cfg_held changed from' sim-bench TEST=ring_reset REVISION=base12
step "ring reset run, final12 (listed miss)" listed_run bench_ring_node_1_2 'u_ring_node: cfg_held changed from' sim-bench TEST=ring_reset REVISION=final12
step "core reset run, base13 (listed miss)"  listed_run bench_ring_node_1_3 'u_ring_node: status_ring copied status_held at [0-9.]* ns on a withdrawn acknowledge' sim-bench TEST=core_reset REVISION=base13
step "core reset run, final13 (listed miss)" listed_run bench_ring_node_1_3 'u_ring_node: status_ring copied status_held at [0-9.]* ns on a withdrawn acknowledge' sim-bench TEST=core_reset REVISION=final13

# Slice through global placement
step "slice flow to placement"      make ci-flow
listed_step placed_slice_equivalence "placed slice equivalence" make equiv-slice NETLIST=$slice_netlist EQUIV_BUDGET=900
step "slice early sign-off"         signoff run signoff/spc_slice.toml --early $slice_def

# Top netlist
step "top synthesis"                make synth-top
step "top early sign-off"           signoff run signoff/spc_top.toml --early $top_netlist

# Floorplan and scan
step "floorplan check"              "$python" scripts/check_floorplan.py $slice_def --start-def build/spc_slice/floorplan/spc_slice.def
step "floorplan check on a bad DEF" rejects_bad_port

echo "$listed listed misses run (signoff/pending)"
echo "$passed passed, $failed failed"
