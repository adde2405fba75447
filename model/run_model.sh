#!/bin/sh
# A broken variant passes only when it fails the check named beside it in the model.

model=$1
build=$2
variant=${3:-NONE}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
name=$(basename "$model" .m)
stem=$build/$name-$variant

mkdir -p "$build"
sed "s/^  FAULT : NONE;/  FAULT : $variant;/" "$model" > "$stem.m"
if ! grep -q "^  FAULT : $variant;" "$stem.m"; then
  echo "$name $variant: FAIL (model has no FAULT line)"
  exit 1
fi

rumur --quiet --threads "$threads" --deadlock-detection off --pack-state off --colour off \
  --output "$stem.c" "$stem.m" || { echo "$name $variant: FAIL (rumur)"; exit 1; }
cc -O2 -mcx16 -std=c11 -o "$stem" "$stem.c" -lpthread || { echo "$name $variant: FAIL (cc)"; exit 1; }

start=$(date +%s)
timeout "$limit" "$stem" > "$stem.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$stem.log" | tail -n 1)

if [ "$status" -eq 124 ]; then
  echo "$name $variant: FAIL (over $limit s)"
  exit 1
fi

if [ "$variant" = NONE ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$stem.log"; then
    echo "$name $variant: PASS, no error in $states states, $seconds s"
    exit 0
  fi
  echo "$name $variant: FAIL, see $stem.log"
  exit 1
fi

expected=$(sed -n "s/^  $variant : [0-9]*; *-- \"\(.*\)\"\$/\1/p" "$model")
if [ -z "$expected" ]; then
  echo "$name $variant: FAIL (no expected check beside the variant)"
  exit 1
fi
if [ "$status" -ne 0 ] && grep -qF "$expected" "$stem.log"; then
  echo "$name $variant: PASS, fails \"$expected\" after $states states, $seconds s"
  exit 0
fi
echo "$name $variant: FAIL, expected \"$expected\", see $stem.log"
exit 1
