#!/bin/sh
# usage: tools/bench.sh OUT_DIR
set -eu

out=$1
mkdir -p "$out"

top=$(python3 scripts/design_json.py bench.top)
test -n "$top" || { echo "design.json has no bench"; exit 1; }
period=$(python3 scripts/design_json.py period_ns)
options=""
for dir in $(python3 scripts/design_json.py inc) $(python3 scripts/design_json.py bench.inc); do
  options="$options -I $dir"
done
for define in $(python3 scripts/design_json.py defines) $(python3 scripts/design_json.py bench.defines); do
  options="$options -D $define"
done
timescale=$(python3 scripts/design_json.py bench.timescale)
if [ -n "$timescale" ]; then
  options="$options --timescale $timescale"
fi
files="$(python3 scripts/design_json.py files) $(python3 scripts/design_json.py bench.files)"
python3 scripts/design_json.py bench.plusargs > "$out/runs.txt"

# one simulation a run, passed when the last line of the bench is BENCH PASS (the simulator's own notes may follow)
passed=0
failed=0
while IFS= read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$out/$name.log"
  if poppy sim $options $files --top "$top" $plusargs +period_ns=$period --seed 1 < /dev/null > "$log" 2>&1 \
     && [ "$(grep -v '^poppy: ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (see $log)"
    failed=$((failed + 1))
  fi
done < "$out/runs.txt"

echo "bench: $passed passed, $failed failed"
test $((passed + failed)) -gt 0 && test $failed -eq 0
