#!/usr/bin/env bash
# Build and run the top-level testbench
set -uo pipefail

cd "$(dirname "$0")/.."
build=build/bench
mkdir -p "$build"

# read the source lists, runs and clock period from the design description
read_design() {
  python3 -c "import json; design = json.load(open('design.json')); $1"
}
mapfile -t rtl_files < <(read_design 'print("\n".join(design["files"]))')
mapfile -t bench_files < <(read_design 'print("\n".join(design["bench"]["files"]))')
mapfile -t all_tests < <(read_design 'print("\n".join(run.split("=", 1)[1].split()[0] for run in design["bench"]["plusargs"]))')
top=$(read_design 'print(design["bench"]["top"])')
period_ns=$(read_design 'print(design["clocks"][0]["period_ns"])')

if [ $# -gt 0 ]; then
  tests=("$@")
else
  tests=("${all_tests[@]}")
fi

for file in "${rtl_files[@]}" "${bench_files[@]}" tb/models/asap7_icg.sv tb/clock_gate_watch.sv; do
  if [ ! -f "$file" ]; then
    echo "missing source $file"
    echo "0 passed, ${#tests[@]} failed"
    exit 1
  fi
done

# Build with the kit's clock-gate cells, which the sign-off command otherwise
# supplies, and with the clock-gate watch of the white-box runs.
echo "building $top from ${#rtl_files[@]} design files"
build_start=$(date +%s%N)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
     --x-assign unique --x-initial unique -j 2 --top-module "$top" --Mdir "$build/obj" -o bench \
     "${rtl_files[@]}" tb/models/asap7_icg.sv "${bench_files[@]}" tb/clock_gate_watch.sv > "$build/build.log" 2>&1; then
  grep -m 5 "%Error" "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#tests[@]} failed"
  exit 1
fi
echo "built in $(( ($(date +%s%N) - build_start) / 1000000000 )) s"

# Start every flop and memory at random values, as the gate-level runs do, so
# that no output may depend on state that reset does not set.
passed=0
failed=0
for test in "${tests[@]}"; do
  log="$build/run.$test.log"
  start=$(date +%s%N)
  "$build/obj/bench" +verilator+rand+reset+2 +verilator+seed+1 "+test=$test" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  seconds=$(printf "%d.%02d" $((milliseconds / 1000)) $((milliseconds % 1000 / 10)))
  last=$(grep -v -E '^(FIGURE |SIGNOFF |- )' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
    passed=$((passed + 1))
    printf "PASS %-14s %6s s\n" "$test" "$seconds"
  else
    failed=$((failed + 1))
    printf "FAIL %-14s %6s s  see %s\n" "$test" "$seconds" "$log"
    grep -m 5 -E '^cycle |^error: ' "$log" | sed 's/^/     /'
    grep -E 'BENCH FAIL|%Error|%Fatal' "$log" | head -n 1 | sed 's/^/     /'
  fi
  grep '^FIGURE ' "$log" | sed 's/^/     /'
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
