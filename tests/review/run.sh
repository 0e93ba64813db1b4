#!/bin/bash
# Runs the review cases of tests/review/cases.txt. Output goes to build/review.
#   tests/review/run.sh "SIMULATOR COMMAND" [CASE ...]
set -uo pipefail
cd "$(dirname "$0")/../.."

simulate=$1
shift
only=("$@")
out=build/review
mkdir -p "$out"

json_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}

models=(tb/models/*.sv tb/models/*.v)

# file list of one bench over the RTL found in folder $2
file_list() {
  local bench=$1 root=$2
  case $bench in
    chain_tb)
      json_files design.json
      printf '%s\n' "${models[@]}" tb/msg_driver.sv tb/axi_responder.sv tb/reg_host.sv tests/review/chain_tb.sv
      ;;
    slot_order_tb)
      json_files designs/amo_slice.json | grep '^rtl/'
      printf '%s\n' "${models[@]}" tests/review/slot_order_tb.sv
      ;;
    amo_tb)
      json_files design.json
      printf '%s\n' "${models[@]}" tb/msg_driver.sv tb/axi_responder.sv tb/reg_host.sv tb/tap_driver.sv tb/amo_tb.sv
      ;;
    chain_slices_tb)
      json_files designs/amo_slice.json | grep '^rtl/'
      printf '%s\n' "${models[@]}" tests/model_cases/line_cache.sv tests/review/chain_slices_tb.sv
      ;;
  esac | sed "s#^rtl/#$root/#"
}

passed=0
misses=0
failed=0

while read -r name bench expected plusargs; do
  case $name in ''|'#'*) continue ;; esac
  if [ ${#only[@]} -gt 0 ] && [[ ! " ${only[*]} " == *" $name "* ]]; then
    continue
  fi

  root=rtl
  if [[ $expected == mutant:* ]]; then
    patch_file=tests/cases/${expected#mutant:}
    root=$out/mutants/$name/rtl
    rm -rf "$out/mutants/$name"
    mkdir -p "$out/mutants/$name"
    cp -r rtl "$root"
    if ! patch -s -p1 -d "$out/mutants/$name" < "$patch_file"; then
      echo "FAIL $name: $patch_file does not apply"
      failed=$((failed + 1))
      continue
    fi
  fi

  file_list "$bench" "$root" > "$out/$name.f"
  # shellcheck disable=SC2086
  $simulate --top "$bench" -f "$out/$name.f" $plusargs < /dev/null > "$out/$name.log" 2>&1
  verdict=$(grep -m1 -E '^(CASE|BENCH) (PASS|FAIL)' "$out/$name.log" | awk '{print $2}' | tr -d :)
  first_fail=$(grep -m1 -E '^(FAIL|ERROR)' "$out/$name.log")
  grep '^FIGURE' "$out/$name.log" | sed "s/^/  $name: /"

  case $expected:$verdict in
    pass:PASS)
      echo "pass $name"
      passed=$((passed + 1)) ;;
    miss:FAIL)
      echo "KNOWN MISS $name: $first_fail"
      misses=$((misses + 1)) ;;
    miss:PASS)
      echo "FAIL $name: listed as a miss but passes, so take it off the list"
      failed=$((failed + 1)) ;;
    mutant:*:FAIL)
      echo "pass $name: the mutant fails as it must: $first_fail"
      passed=$((passed + 1)) ;;
    mutant:*:PASS)
      echo "FAIL $name: the mutant passes"
      failed=$((failed + 1)) ;;
    *)
      echo "FAIL $name: ${first_fail:-no verdict}, see $out/$name.log"
      failed=$((failed + 1)) ;;
  esac
done < tests/review/cases.txt

echo "review cases: $passed passed, $misses known misses, $failed failed"
test $failed -eq 0
