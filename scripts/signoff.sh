#!/usr/bin/env bash
# ============================================================================
# signoff.sh : layouts, sign-off and own checks of one release
# ============================================================================
# RELEASE_REVISIONS names the two revisions to sign off: "base14 final14"
# (release 1.4, the default), "base13 final13" (release 1.3), "base12
# final12" (release 1.2), "base11 final11" (release 1.1) or "base final"
# (release 1.0). The layouts that a revision's ECO starts from are always
# built: 1.0 for every release, 1.1 for releases 1.2 to 1.4, 1.2 for
# releases 1.3 and 1.4, and 1.3 for release 1.4. Every step runs in
# the order that its inputs allow; independent steps run side by side, and
# no two top-level sign-off runs overlap (each takes most of the machine's
# memory). RELEASE=1 runs the sign-off command with its release bars, and
# RECORD=1 has it record each run's figures into runs/signoff.csv. Each
# step's output goes to build/make_signoff/STEP.log, its exit status to
# STEP.status; the script fails if any step failed.

set -u -o pipefail
cd "$(dirname "$0")/.."

read -r -a REVISIONS <<< "${RELEASE_REVISIONS:-base14 final14}"
for revision in "${REVISIONS[@]}"; do
  case $revision in
    base|final|base11|final11|base12|final12|base13|final13|base14|final14) ;;
    *) echo "signoff.sh: unknown revision $revision" >&2; exit 2 ;;
  esac
done
if [ ${#REVISIONS[@]} -ne 2 ]; then
  echo "signoff.sh: RELEASE_REVISIONS must name two revisions" >&2
  exit 2
fi

LOG_DIR=build/make_signoff
rm -rf "$LOG_DIR"
mkdir -p "$LOG_DIR"

SIGNOFF_FLAGS=(-j 8)
if [ "${RELEASE:-0}" = 1 ]; then
  SIGNOFF_FLAGS+=(--release)
fi
if [ "${RECORD:-0}" = 1 ]; then
  SIGNOFF_FLAGS+=(--record)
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

# config LEVEL REVISION : the sign-off configuration of a level
config() {
  case $2 in
    base) echo "signoff/$1.toml" ;;
    *)    echo "signoff/$1_$2.toml" ;;
  esac
}

# want REVISION... : whether the release signs off one of them
want() {
  local revision
  for revision in "$@"; do
    [[ " ${REVISIONS[*]} " == *" $revision "* ]] && return 0
  done
  return 1
}

# parent REVISION : the revision whose routed layout its ECO starts from
parent() {
  case $1 in
    final|base11) echo base ;;
    final11)      echo final ;;
    base12)       echo base11 ;;
    final12)      echo final11 ;;
    base13)       echo base12 ;;
    final13)      echo final12 ;;
    base14)       echo base13 ;;
    final14)      echo final13 ;;
  esac
}

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
# The base slice first, since every later step reads it. The final revision
# is an ECO on the base, base11 on the base, final11 on the final, base12 on
# base11, final12 on final11, base13 on base12, final13 on final12, base14
# on base13 and final14 on final13.
step base_slice_layout make slice-final slice-routed-views

step base_top_layout make top-final &
step final_slice_layout make REVISION=final final-slice &
( after base_top_layout final_slice_layout
  step final_top_layout make REVISION=final final-top ) &
if want base11 base12 base13 base14; then
  step base11_slice_layout make REVISION=base11 rev-slice &
  ( after base_top_layout base11_slice_layout
    step base11_top_layout make REVISION=base11 rev-top ) &
fi
if want final11 final12 final13 final14; then
  ( after final_slice_layout
    step final11_slice_layout make REVISION=final11 rev-slice ) &
  ( after final_top_layout final11_slice_layout
    step final11_top_layout make REVISION=final11 rev-top ) &
fi
if want base12 base13 base14; then
  ( after base11_slice_layout
    step base12_slice_layout make REVISION=base12 rev-slice ) &
  ( after base11_top_layout base12_slice_layout
    step base12_top_layout make REVISION=base12 rev-top ) &
fi
if want final12 final13 final14; then
  ( after final11_slice_layout
    step final12_slice_layout make REVISION=final12 rev-slice ) &
  ( after final11_top_layout final12_slice_layout
    step final12_top_layout make REVISION=final12 rev-top ) &
fi
if want base13 base14; then
  ( after base12_slice_layout
    step base13_slice_layout make REVISION=base13 rev-slice ) &
  ( after base12_top_layout base13_slice_layout
    step base13_top_layout make REVISION=base13 rev-top ) &
fi
if want final13 final14; then
  ( after final12_slice_layout
    step final13_slice_layout make REVISION=final13 rev-slice ) &
  ( after final12_top_layout final13_slice_layout
    step final13_top_layout make REVISION=final13 rev-top ) &
fi
if want base14; then
  ( after base13_slice_layout
    step base14_slice_layout make REVISION=base14 rev-slice ) &
  ( after base13_top_layout base14_slice_layout
    step base14_top_layout make REVISION=base14 rev-top ) &
fi
if want final14; then
  ( after final13_slice_layout
    step final14_slice_layout make REVISION=final14 rev-slice ) &
  ( after final13_top_layout final14_slice_layout
    step final14_top_layout make REVISION=final14 rev-top ) &
fi

# The parasitics of each ECO's parent slice, for the tile-match path report
for revision in "${REVISIONS[@]}"; do
  case $revision in
    base|final) continue ;;
  esac
  ancestor=$(parent "$revision")
  ( after "${ancestor}_slice_layout"
    step "${ancestor}_slice_parasitics" signoff run "$(config spc_slice "$ancestor")" --only parasitics -j 2 \
      --out "build/signoff/spc_slice-$ancestor-parasitics" ) &
done

# The netlists of releases 1.2 to 1.4 against their patched RTL: the slice
# by the chain of block proofs, the top flat, with the slices as boxes
for revision in "${REVISIONS[@]}"; do
  case $revision in
    base12|final12|base13|final13|base14|final14) ;;
    *) continue ;;
  esac
  ( after "${revision}_top_layout"
    step "${revision}_slice_equivalence" make REVISION=$revision TOOL_THREADS=2 \
      equiv-slice-modules NETLIST=build/$revision/spc_slice/final/spc_slice.v
    step "${revision}_top_equivalence" make REVISION=$revision TOOL_THREADS=2 \
      equiv-top NETLIST=build/$revision/spc_top/final/spc_top.v ) &
done

# ----------------------------------------------------------------------------
# Sign-off of the release's two revisions
# ----------------------------------------------------------------------------
# The two slices side by side, then each top alone.
first=${REVISIONS[0]}
second=${REVISIONS[1]}

( after "${first}_slice_layout"
  step "${first}_slice_signoff" signoff run "$(config spc_slice "$first")" "${SIGNOFF_FLAGS[@]}" ) &
( after "${second}_slice_layout"
  step "${second}_slice_signoff" signoff run "$(config spc_slice "$second")" "${SIGNOFF_FLAGS[@]}" ) &
( after "${first}_top_layout" "${first}_slice_signoff" "${second}_slice_signoff"
  step "${first}_top_signoff" signoff run "$(config spc_top "$first")" "${SIGNOFF_FLAGS[@]}"
  after "${second}_top_layout"
  step "${second}_top_signoff" signoff run "$(config spc_top "$second")" "${SIGNOFF_FLAGS[@]}" ) &

# ----------------------------------------------------------------------------
# Own checks, netlist simulations and hand-off views of each revision
# ----------------------------------------------------------------------------
for revision in "$first" "$second"; do
  ( after "${revision}_top_signoff"
    runs=(SLICE_RUN=build/signoff/spc_slice-$revision TOP_RUN=build/signoff/spc_top-$revision)
    # The first revision's flat timing shares the machine with the second
    # top's sign-off and runs one session at a time; the second runs alone.
    flat_jobs=1
    if [ "$revision" = "$second" ]; then
      flat_jobs=4
    fi
    step "${revision}_own_checks" make REVISION=$revision own-checks "${runs[@]}" FLAT_JOBS=$flat_jobs
    if [ "$revision" != base ] && [ "$revision" != final ]; then
      after "$(parent "$revision")_slice_parasitics"
      step "${revision}_tile_match_paths" make REVISION=$revision tile-match-paths "${runs[@]}"
    fi
    step "${revision}_scan_sim" make REVISION=$revision scan-sim-slice scan-sim-top
    step "${revision}_reset_sim" make REVISION=$revision reset-sim-slice reset-sim-top
    if [ "$revision" = "$first" ]; then
      step "${revision}_broken_sims" make REVISION=$revision scan-sim-broken reset-sim-broken
    fi
    step "${revision}_handoff" make REVISION=$revision handoff ) &
done

# Hand-off views of both revisions read back, and the check's bad views
handoff_dir() {
  case $1 in
    base) echo build/handoff ;;
    *)    echo "build/$1/handoff" ;;
  esac
}
( after "${first}_handoff" "${second}_handoff"
  dirs="$(handoff_dir "$first") $(handoff_dir "$second")"
  step read_views make read-views "HANDOFF_DIRS=$dirs"
  step read_views_test make read-views-test "HANDOFF_DIRS=$dirs" ) &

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
