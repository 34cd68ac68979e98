#!/usr/bin/env bash
# Run the testbench
set -uo pipefail

cd "$(dirname "$0")/.."

seed=1
selected=()
while [ $# -gt 0 ]; do
  case "$1" in
    --seed) shift; seed="$1" ;;
    -h|--help)
      echo "usage: tb/run_bench.sh [--seed N] [TEST ...]"
      exit 0 ;;
    *) selected+=("$1") ;;
  esac
  shift
done

build="build/bench/verilator"
mkdir -p "$build"
sources=(rtl/*.sv tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/kit_cells.v tb/gpm_array_tb.sv)

# Take the runs from the design description, as sign-off does
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if [ ${#selected[@]} -gt 0 ]; then
  chosen=()
  for run in "${runs[@]}"; do
    for name in "${selected[@]}"; do
      [[ "$run" == "+test=$name" || "$run" == "+test=$name "* ]] && chosen+=("$run")
    done
  done
  runs=("${chosen[@]}")
fi

# Build once
echo "building the bench in $build"
start=$(date +%s.%N)
if ! verilator --binary --timing -Wno-fatal --threads 1 -O2 -j 4 --top-module gpm_array_tb \
     -Mdir "$build" -o gpm_bench "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "build failed"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
printf 'built in %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# Run each entry with the core period appended, as sign-off does
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/gpm_bench" $run +seed="$seed" +period_ns=0.709 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf '%-22s %-4s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$last"
done
printf 'runs took %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
