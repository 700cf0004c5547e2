#!/bin/sh
# usage: run.sh good|stage|limit WORK_DIR
# good runs the RTL at the limit of 7 cycles. stage adds one register stage on the transmit
# pins in a copy of the RTL, and limit runs the RTL against a limit of 6; both must fail.
set -u
kind=$1
mkdir -p "$2"
work=$(realpath "$2")
root=$(cd "$(dirname "$0")/../.." && pwd)
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
cd "$root"

rtl=$(grep -v '^\s*#' rtl/files.f | grep -v '^\s*$')
limit=7
case "$kind" in
  good) ;;
  limit) limit=6 ;;
  stage)
    rm -rf "$work/rtl"
    mkdir -p "$work/rtl"
    cp $rtl "$work/rtl/"
    top=$work/rtl/meq_top.sv
    python3 - "$top" <<'EOF'
import sys
path = sys.argv[1]
text = open(path).read()
old = "  assign {tx_data2, tx_data1, tx_data0} = tx_data;\n"
new = "  always_ff @(posedge core_clk) begin\n    {tx_data2, tx_data1, tx_data0} <= tx_data;\n  end\n"
if text.count(old) != 1:
    sys.exit("transmit data assignment not found")
text = text.replace(old, new)
for name in ("mark", "skip"):
    old = f"  assign {{tx_{name}2, tx_{name}1, tx_{name}0}} = tx_{name};\n"
    new = f"  always_ff @(posedge core_clk) begin\n    {{tx_{name}2, tx_{name}1, tx_{name}0}} <= tx_{name};\n  end\n"
    if text.count(old) != 1:
        sys.exit(f"transmit {name} assignment not found")
    text = text.replace(old, new)
open(path, "w").write(text)
EOF
    [ $? -eq 0 ] || { echo "latency stage: FAIL (no transmit assignment to register in the copy)"; exit 1; }
    diff "$root/rtl/meq_top.sv" "$top" > "$work/mutation.diff"
    rtl=$(for file in $rtl; do echo "$work/rtl/$(basename "$file")"; done)
    ;;
  *) echo "usage: run.sh good|stage|limit WORK_DIR"; exit 2 ;;
esac

for file in $rtl "$sram/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$sram/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
    tb/models/sky130_fd_sc_hd__sdlclkp_4.v tb/meq_tb_peer.sv tb/meq_tb_axi.sv tests/latency/latency_tb.sv; do
  [ -f "$file" ] || { echo "latency $kind: FAIL (missing $file)"; echo "0 passed, 1 failed"; exit 1; }
done

start=$(date +%s)
timeout 1200 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module latency_tb --Mdir "$work/obj" -o latency_tb \
  $rtl "$sram/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$sram/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  tb/models/sky130_fd_sc_hd__sdlclkp_4.v tb/meq_tb_peer.sv tb/meq_tb_axi.sv tests/latency/latency_tb.sv \
  > "$work/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -30 "$work/build.log"
  echo "latency $kind: FAIL (build)"
  echo "0 passed, 1 failed"
  exit 1
fi
build_seconds=$(( $(date +%s) - start ))

start=$(date +%s)
timeout 900 "$work/obj/latency_tb" +limit=$limit > "$work/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -E '^LATENCY (PASS|FAIL)' "$work/sim.log" | tail -1)
grep -E '^(latency|read delay|error-symbol)' "$work/sim.log"
echo "build $build_seconds s, run $seconds s, exit $status"

if [ "$kind" != good ]; then
  grep '^FAIL' "$work/sim.log" | head -5
  if echo "$verdict" | grep -q '^LATENCY FAIL' && grep -q 'cycles after its read, limit' "$work/sim.log"; then
    echo "latency $kind: PASS (the check fails on the bad input as it must)"
    exit 0
  fi
  echo "latency $kind: FAIL (the bad input was not caught: ${verdict:-no verdict})"
  exit 1
fi

if [ $status -eq 0 ] && [ "$verdict" = "LATENCY PASS" ]; then
  echo "1 passed, 0 failed"
  exit 0
fi
grep '^FAIL' "$work/sim.log" | head -20
echo "latency: ${verdict:-no verdict} (see $work/sim.log)"
echo "0 passed, 1 failed"
exit 1
