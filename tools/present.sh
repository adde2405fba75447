#!/bin/sh
# fails unless every tool that the flow and its checks call is on the path
missing=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator yosys klayout python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    missing=1
  fi
done
exit $missing
