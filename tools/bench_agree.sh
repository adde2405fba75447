#!/bin/sh
# usage: tools/bench_agree.sh OUT_DIR [PLUSARGS] (from the folder of a design.json)
# Runs every bench run of the design description (or only PLUSARGS) in the project's simulator as
# tools/bench.sh runs it and in Verilator with the sign-off bench's options, and compares their outcomes.
set -u

out=$1
only=${2:-}
jobs=${BENCH_AGREE_JOBS:-4}
mkdir -p "$out"

top=$(python3 scripts/design_json.py bench.top)
period=$(python3 scripts/design_json.py period_ns)
timescale=$(python3 scripts/design_json.py bench.timescale)
test -n "$top" || { echo "bench-agree: design.json has no bench"; exit 1; }
includes=""
for dir in $(python3 scripts/design_json.py inc) $(python3 scripts/design_json.py bench.inc); do
  includes="$includes -I$dir"
done
defines=""
for define in $(python3 scripts/design_json.py defines) $(python3 scripts/design_json.py bench.defines); do
  defines="$defines -D$define"
done
files="$(python3 scripts/design_json.py files) $(python3 scripts/design_json.py bench.files)"
if [ -n "$only" ]; then
  echo "$only" > "$out/runs.txt"
else
  python3 scripts/design_json.py bench.plusargs > "$out/runs.txt"
fi
test -s "$out/runs.txt" || { echo "bench-agree: FAIL, no bench run to compare"; exit 1; }

# Verilator with the bench's options, as the sign-off bench builds it. The C++ is compiled without
# optimization to keep the build near a minute; Verilator's own passes keep their default level.
rm -rf "$out/verilator"
timeout 900 verilator --binary --timing --timescale "${timescale:-1ns/1ps}" -Wno-fatal -Wno-lint -Wno-style \
  $includes $defines -j "$jobs" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --Mdir "$out/verilator" --top-module "$top" -o bench $files > "$out/verilator_build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$out/verilator/bench" ]; then
  tail -n 20 "$out/verilator_build.log"
  echo "bench-agree: FAIL, the Verilator build ended with exit $status"
  exit 1
fi

# one run in both simulators; arguments: run name, plusargs
run_both() {
  name=$1
  plusargs=$2
  poppy_options="$includes $defines"
  if [ -n "$timescale" ]; then
    poppy_options="$poppy_options --timescale $timescale"
  fi
  timeout 600 poppy sim $poppy_options $files --top "$top" $plusargs +period_ns=$period --seed 1 \
    < /dev/null > "$out/$name.poppy.log" 2>&1
  echo "poppy sim exit $?" >> "$out/$name.poppy.log"
  timeout 600 "$out/verilator/bench" $plusargs +period_ns=$period < /dev/null > "$out/$name.verilator.log" 2>&1
  echo "verilator exit $?" >> "$out/$name.verilator.log"
}

# outcome: the bench's verdict and its summary lines; argument: log
outcome() {
  grep -E '^(BENCH (PASS|FAIL)|lane [0-9]+: [0-9]+ responses \([0-9]+ granted\)|[0-9]+ cycles, |lane [0-9]+: [0-9]+ timer events)' "$1"
  grep -E '^(poppy sim|verilator) exit ' "$1" | sed -E 's/^(poppy sim|verilator) exit/simulator exit/'
}

# the runs, at most $jobs at a time
running=0
while IFS= read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s/ /,/g')
  run_both "$name" "$plusargs" &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait
    running=0
  fi
done < "$out/runs.txt"
wait

agreed=0
failed=0
while IFS= read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s/ /,/g')
  run_failed=0
  for simulator in poppy verilator; do
    log="$out/$name.$simulator.log"
    if [ ! -f "$log" ]; then
      echo "bench-agree: FAIL, the $simulator run of $name left no log"
      run_failed=1
      continue
    fi
    outcome "$log" > "$out/$name.$simulator.outcome"
    if ! grep -q '^BENCH PASS' "$out/$name.$simulator.outcome" || grep -q '^BENCH FAIL' "$out/$name.$simulator.outcome" \
       || ! grep -q '^simulator exit 0$' "$out/$name.$simulator.outcome" || ! grep -q ' responses (' "$out/$name.$simulator.outcome"; then
      tail -n 5 "$log"
      echo "bench-agree: FAIL, the $simulator run of $name gives no passing summary (see $log)"
      run_failed=1
    fi
  done
  if [ $run_failed -eq 0 ] && ! cmp -s "$out/$name.poppy.outcome" "$out/$name.verilator.outcome"; then
    diff "$out/$name.poppy.outcome" "$out/$name.verilator.outcome" | sed 's/^< /simulator: /; s/^> /sign-off:  /' \
      | grep -E '^(simulator|sign-off):'
    echo "bench-agree: FAIL, the simulators reach different outcomes in $name"
    run_failed=1
  fi
  if [ $run_failed -eq 0 ]; then
    grep -E ' responses \(' "$out/$name.poppy.outcome" | sed "s/^/both: $name: /"
    agreed=$((agreed + 1))
  else
    failed=$((failed + 1))
  fi
done < "$out/runs.txt"

echo "bench-agree: $agreed runs agree, $failed differ or failed"
test $failed -eq 0 && test $agreed -gt 0
