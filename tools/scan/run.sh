#!/bin/sh
# usage: run.sh good|bad TOP_NETLIST PARTITION_NETLIST WORK_DIR
# the scan shift of tests/scan in four states with the kit's own cell models, so that an unknown
# on a scan output is seen; the bad run ties one partition flop's scan enable low in a copy
set -u
kind=$1
top=$(realpath "$2")
partition=$(realpath "$3")
mkdir -p "$4"
work=$(realpath "$4")
root=$(cd "$(dirname "$0")/../.." && pwd)
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog

if [ "$kind" = bad ]; then
  python3 "$root/tests/scan/break_chain.py" --mode sce "$partition" "$work/meq_stream_bad.v" > "$work/break.log" || {
    cat "$work/break.log"; echo "scan fourstate bad: FAIL (no flop to damage)"; exit 1; }
  partition=$work/meq_stream_bad.v
fi

python3 "$root/tests/scan/chains.py" --top "$top" --partition "$partition" --out "$work/chains.txt" \
  > "$work/chains.log" 2>&1
trace_status=$?
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
    "$sram/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$partition" "$top" "$root/tests/scan/scan_tb.sv"; do
  [ -f "$file" ] || { echo "scan fourstate $kind: FAIL (missing $file)"; exit 1; }
  echo "$file"
done > "$work/files.f"

# every flop starts at x
start=$(date +%s)
timeout 1800 poppy sim -f "$work/files.f" -DFUNCTIONAL -DUNIT_DELAY= -nospecify --top scan_tb --seed 1 \
  --threads 4 --cache "$work/cache" +chains="$work/chains.txt" +seed=3 > "$work/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -E '^SCAN (PASS|FAIL)' "$work/sim.log" | tail -1)

if [ "$kind" = bad ]; then
  cat "$work/break.log"
  if echo "$verdict" | grep -q '^SCAN FAIL'; then
    echo "scan fourstate bad: PASS (the damaged netlist fails, ${seconds} s: $verdict)"
    exit 0
  fi
  echo "scan fourstate bad: FAIL (the damaged netlist was not caught, exit $status: ${verdict:-no verdict})"
  exit 1
fi

grep -E '^(chain|FAIL)' "$work/sim.log"
if [ $status -eq 0 ] && [ $trace_status -eq 0 ] && [ "$verdict" != "${verdict#SCAN PASS}" ]; then
  echo "scan fourstate: $verdict, ${seconds} s"
  exit 0
fi
cat "$work/chains.log"
echo "scan fourstate: FAIL (exit $status, trace exit $trace_status, ${seconds} s: ${verdict:-no verdict}, see $work/sim.log)"
exit 1
