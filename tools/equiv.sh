#!/bin/sh
# usage: tools/equiv.sh WORK_DIR NETLIST STAGES_DIR
set -eu

work=$1
netlist=$2
stages=$3
root=$(pwd)

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cp "$netlist" "$work/in/netlist.v"
cp -r "$stages" "$work/in/stages"

# reference from the RTL
parameters=""
if [ -n "${MQ_DEPTH:-}" ]; then
  parameters="-G MQ_DEPTH=$MQ_DEPTH"
fi
libs=""
for lib in $EQUIV_LIBS; do
  libs="$libs --lib $lib"
done
removed=""
for port in ${EQUIV_REMOVE_PORTS:-}; do
  removed="$removed --remove-port $port"
done
sources=""
for source in $EQUIV_SOURCES; do
  sources="$sources $root/$source"
done
gatesyn ref --top "$EQUIV_TOP" $parameters $libs $removed -o "$work/in/ref.v" --findings "$work/in/findings.txt" \
  $sources > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; exit 1; }
test -s "$work/in/ref.v"

# ports that the reference lost come off the netlist copy too
if [ -n "${EQUIV_REMOVE_PORTS:-}" ]; then
  python3 "$root/tools/remove_ports.py" "$work/in/netlist.v" $EQUIV_REMOVE_PORTS
fi

# job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  printf "liberty_files: ["
  separator=""
  for lib in $EQUIV_LIBS; do
    printf "%s'%s'" "$separator" "$lib"
    separator=", "
  done
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'tb_clk']"
  echo "control_rule: off"
  echo "constants: {'scan_en': 0}"
  echo "hints: ['in/stages']"
  echo "threads: ${EQUIV_THREADS:-4}"
  echo "budget_wall_s: 3600"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log || tail -n 20 run.log
exit $status
