#!/bin/bash
# Sweep of review case busy_slice over the line cache's read and write
# latencies, the message size and the run length; writes one CSV row a run and
# the range of each position's rate to build/review/busy_slice_sweep/.
#   tests/review/busy_slice_sweep.sh "SIMULATOR COMMAND" [JOBS]
# Equal read and write latencies from 2 to 30 cycles in messages of 1, 2, 4,
# 8 and 16 elements, in runs of 640 lines, and of 1,280 lines for 16-element
# messages; every read latency against write latencies of 2 and 30 and every
# write latency against read latencies of 2 and 30, in 16-element messages.
set -uo pipefail
cd "$(dirname "$0")/../.."
simulate=$1
jobs=${2:-4}
out=build/review/busy_slice_sweep
mkdir -p "$out/runs"
tests/review/run.sh "$simulate" busy_slice > "$out/build.log" 2>&1
test -s build/review/busy_slice.f || { echo "FAIL no file list for busy_slice"; exit 1; }

{
  for l in $(seq 2 30); do
    for e in 1 2 4 8 16; do echo "$l $l $e 640"; done
    echo "$l $l 16 1280"
    for x in 2 30; do echo "$l $x 16 640"; echo "$x $l 16 640"; done
  done
} | sort -u -n -k1,1 -k2,2 -k3,3 -k4,4 > "$out/points.txt"

run_point() {
  local r=$1 w=$2 e=$3 n=$4 simulate=$5 out=$6
  local log=$out/runs/r${r}_w${w}_e${e}_n${n}.log
  # shellcheck disable=SC2086
  $simulate --top chain_tb -f build/review/busy_slice.f +case=busy_slice +read_latency="$r" \
    +write_latency="$w" +elements="$e" +lines="$n" < /dev/null > "$log" 2>&1
  local rates
  rates=$(grep '^FIGURE busy_slice position' "$log" | awk '{print $7}' | paste -sd,)
  if [ "$(grep -c '^FIGURE busy_slice position' "$log")" != 8 ]; then
    echo "$r,$w,$e,$n,ERROR"
  else
    echo "$r,$w,$e,$n,$rates"
  fi
}
export -f run_point
echo "read_latency,write_latency,elements,lines,p0,p1,p2,p3,p4,p5,p6,p7" > "$out/sweep.csv"
xargs -P "$jobs" -L 1 bash -c 'run_point "$1" "$2" "$3" "$4" "'"$simulate"'" "'"$out"'"' _ < "$out/points.txt" \
  | sort -t, -n -k1,1 -k2,2 -k3,3 -k4,4 >> "$out/sweep.csv"

python3 - "$out/sweep.csv" <<'PY' | tee "$out/ranges.txt"
import csv, sys
rows = list(csv.reader(open(sys.argv[1])))[1:]
bad = [r for r in rows if len(r) != 12]
if bad or not rows:
    print(f"FAIL {len(bad)} of {len(rows)} runs gave no figure for every position")
    sys.exit(1)
print(f"{len(rows)} runs")
for p in range(8):
    values = [(int(r[4 + p]), r[:4]) for r in rows]
    low = min(values); high = max(values)
    print(f"position {p}: {low[0]} to {high[0]} (lowest at read {low[1][0]}, write {low[1][1]}, "
          f"{low[1][2]} elements, {low[1][3]} lines)")
PY
