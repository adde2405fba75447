#!/bin/sh
# usage: tools/bench_agree.sh OUT_DIR PLUSARGS (from the folder of a design.json)
set -u

out=$1
plusargs=$2
mkdir -p "$out"
name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')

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

# the simulator as tools/bench.sh runs it
poppy_options="$includes $defines"
if [ -n "$timescale" ]; then
  poppy_options="$poppy_options --timescale $timescale"
fi
timeout 300 poppy sim $poppy_options $files --top "$top" $plusargs +period_ns=$period --seed 1 \
  < /dev/null > "$out/poppy.log" 2>&1
echo "poppy sim exit $?" >> "$out/poppy.log"

# Verilator with the bench's options, as the sign-off bench builds it. The C++ is compiled without
# optimization to keep the build near a minute; Verilator's own passes keep their default level.
rm -rf "$out/verilator"
timeout 600 verilator --binary --timing --timescale "${timescale:-1ns/1ps}" -Wno-fatal -Wno-lint -Wno-style \
  $includes $defines -j 3 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --Mdir "$out/verilator" --top-module "$top" -o bench $files > "$out/verilator_build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$out/verilator/bench" ]; then
  tail -n 20 "$out/verilator_build.log"
  echo "bench-agree: FAIL, the Verilator build ended with exit $status"
  exit 1
fi
timeout 300 "$out/verilator/bench" $plusargs +period_ns=$period < /dev/null > "$out/verilator.log" 2>&1
echo "verilator exit $?" >> "$out/verilator.log"

# outcome: the bench's verdict and its summary lines
outcome() {
  grep -E '^(BENCH (PASS|FAIL)|lane [0-9]+: [0-9]+ responses \([0-9]+ granted\)|[0-9]+ cycles, |lane [0-9]+: [0-9]+ timer events)' "$1"
  grep -E '^(poppy sim|verilator) exit ' "$1"
}
outcome "$out/poppy.log" | sed 's/^poppy sim exit/simulator exit/' > "$out/poppy.outcome"
outcome "$out/verilator.log" | sed 's/^verilator exit/simulator exit/' > "$out/verilator.outcome"

for simulator in poppy verilator; do
  if ! grep -q '^BENCH PASS' "$out/$simulator.outcome" || grep -q '^BENCH FAIL' "$out/$simulator.outcome" \
     || ! grep -q '^simulator exit 0$' "$out/$simulator.outcome" || ! grep -q ' responses (' "$out/$simulator.outcome"; then
    tail -n 20 "$out/$simulator.log"
    echo "bench-agree: FAIL, the $simulator run of $name gives no passing summary (see $out/$simulator.log)"
    exit 1
  fi
done

if ! cmp -s "$out/poppy.outcome" "$out/verilator.outcome"; then
  diff "$out/poppy.outcome" "$out/verilator.outcome" | sed 's/^< /simulator: /; s/^> /sign-off:  /' | grep -E '^(simulator|sign-off):'
  echo "bench-agree: FAIL, the simulators reach different outcomes in $name"
  exit 1
fi
sed 's/^/both: /' "$out/poppy.outcome"
echo "bench-agree: PASS, both simulators reach the same outcome in $name"
