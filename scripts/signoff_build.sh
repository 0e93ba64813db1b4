#!/usr/bin/env bash
# Full rebuild and sign-off of both levels from an empty build/, called by
# 'make signoff'. Steps that don't need each other run side by side:
#   1. the slice to GDS and its views, with the top's synthesis beside it;
#   2. the slice's sign-off, beside the top's flow to GDS, the pictures and
#      the own checks that judge only the final netlists and layouts;
#   3. the top's sign-off alone (its DRC needs the memory), timed;
#   4. the clock tree and flat timing checks (they read the sign-off's
#      parasitics) and the hand-off views.
# A failing step is reported and the later steps still run where their inputs
# exist; the script exits 1 if any step failed. Each step's log, exit status
# and time go to build/signoff_build/.
set -u
MAKE=make
SLICE_JOBS=${SLICE_SIGNOFF_JOBS:-10}
TOP_JOBS=${TOP_SIGNOFF_JOBS:-12}
LOG=build/signoff_build

rm -rf build/amo_slice build/amo_top build/signoff/amo_slice build/signoff/amo_top \
  build/checks build/handoff "$LOG"
mkdir -p "$LOG"
start=$(date +%s)

# step NAME COMMAND...: runs COMMAND with its output in NAME.log, and writes
# its exit status and time to NAME.result
step() {
  local name=$1; shift
  local t0; t0=$(date +%s)
  echo "$(date -u +%H:%M:%S) start $name"
  "$@" > "$LOG/$name.log" 2>&1
  local rc=$?
  echo "$rc $(( $(date +%s) - t0 ))" > "$LOG/$name.result"
  echo "$(date -u +%H:%M:%S) end $name: exit $rc in $(( $(date +%s) - t0 )) s"
  return $rc
}

# 1
step slice_flow $MAKE build/amo_slice/final.def build/amo_slice/final.gds build/amo_slice/views.done \
  build/amo_slice/routed.png &
step top_synth $MAKE build/amo_top/synth.v &
wait

# 2
step slice_signoff /usr/bin/time -v signoff run signoff/amo_slice.toml -j "$SLICE_JOBS" --record &
{
  step top_flow $MAKE build/amo_top/final.def build/amo_top/final.gds build/amo_top/routed.png bumps &&
  step checks_layout $MAKE checks-layout
} &
wait

# 3
step top_signoff /usr/bin/time -v signoff run signoff/amo_top.toml -j "$TOP_JOBS" --record

# 4
step check_clock_tree $MAKE check-clock-tree
step check_flat_timing $MAKE check-flat-timing
step hold_buffers $MAKE hold-buffers
step handoff $MAKE handoff

failed=0
for result in "$LOG"/*.result; do
  read -r rc seconds < "$result"
  name=$(basename "$result" .result)
  echo "$name: exit $rc, $seconds s"
  [ "$rc" = 0 ] || failed=$((failed + 1))
done
for level in amo_slice amo_top; do
  echo "== $level"; grep -E "^SIGNOFF " "$LOG/${level#amo_}_signoff.log" 2>/dev/null \
    || { echo "no verdict in $LOG/${level#amo_}_signoff.log"; failed=$((failed + 1)); }
  grep -E "Maximum resident set size|Elapsed \(wall" "$LOG/${level#amo_}_signoff.log" || true
done
echo "$failed steps failed in $(( $(date +%s) - start )) s"
test "$failed" -eq 0
