#!/bin/sh
# usage: run.sh good|bad TOP_NETLIST PARTITION_NETLIST WORK_DIR
# The bad run damages one flop of a copy of the partition netlist (SCAN_BAD_MODE): sce ties its
# scan enable low, which only the shift can see, and cut ties its scan input low.
set -u
kind=$1
top=$(realpath "$2")
partition=$(realpath "$3")
mkdir -p "$4"
work=$(realpath "$4")
root=$(cd "$(dirname "$0")/../.." && pwd)
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog

for file in "$top" "$partition" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    "$sram/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$sram/sky130_sram_2kbyte_1rw1r_32x512_8.v"; do
  [ -f "$file" ] || { echo "scan $kind: FAIL (missing $file)"; echo "0 passed, 1 failed"; exit 1; }
done

if [ "$kind" = bad ]; then
  python3 "$root/tests/scan/break_chain.py" --mode "${SCAN_BAD_MODE:-sce}" "$partition" "$work/meq_stream_bad.v" > "$work/break.log" || {
    cat "$work/break.log"; echo "scan bad: FAIL (no flop to damage)"; exit 1; }
  partition=$work/meq_stream_bad.v
fi

# chains traced in the netlists
python3 "$root/tests/scan/chains.py" --top "$top" --partition "$partition" --out "$work/chains.txt" \
  > "$work/chains.log" 2>&1
trace_status=$?
cat "$work/chains.log"

# cell models: the kit's table models update flops in the order the simulator picks, so a bit
# can pass two flops in one edge; its sequential cells are replaced by tests/scan/cells.v
python3 "$root/tests/scan/kit_cells.py" "$cells/sky130_fd_sc_hd.v" "$root/tests/scan/cells.v" "$work/kit_cells.v" \
  "$top" "$partition" || { echo "scan $kind: FAIL (cell models)"; echo "0 passed, 1 failed"; exit 1; }

# gate-level build
start=$(date +%s)
timeout 3600 verilator --binary --timing -j 4 -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_tb --Mdir "$work/obj" -o scan_tb \
  "$cells/primitives.v" "$work/kit_cells.v" "$root/tests/scan/cells.v" \
  "$sram/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$sram/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  "$partition" "$top" "$root/tests/scan/scan_tb.sv" > "$work/build.log" 2>&1
build_status=$?
build_seconds=$(( $(date +%s) - start ))
echo "build: exit $build_status, $build_seconds s"
if [ $build_status -ne 0 ]; then
  tail -30 "$work/build.log"
  echo "scan $kind: FAIL (build)"
  echo "0 passed, 1 failed"
  exit 1
fi

# two shifts from different random start states and patterns
passed=0
failed=0
for seed in 1 2; do
  start=$(date +%s)
  timeout 1800 "$work/obj/scan_tb" +chains="$work/chains.txt" +seed=$seed \
    +verilator+rand+reset+2 +verilator+seed+$seed > "$work/shift_$seed.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  verdict=$(grep -E '^SCAN (PASS|FAIL)' "$work/shift_$seed.log" | tail -1)
  echo "shift seed $seed: exit $status, $seconds s: ${verdict:-no verdict}"
  if [ $status -eq 0 ] && [ $trace_status -eq 0 ] && echo "$verdict" | grep -q '^SCAN PASS'; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep -E '^(FAIL|chain)' "$work/shift_$seed.log" | head -40
  fi
done

if [ "$kind" = bad ]; then
  cat "$work/break.log"
  if [ $failed -eq 2 ]; then
    echo "scan bad: PASS (the damaged netlist fails)"
    exit 0
  fi
  echo "scan bad: FAIL (the damaged netlist was not caught)"
  exit 1
fi

grep '^chain' "$work/shift_1.log"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -eq 2 ]
