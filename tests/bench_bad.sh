#!/bin/sh
# usage: bench_bad.sh WORK_DIR
# Runs the top-level testbench with each +break= expectation that is wrong on purpose; every run must
# end in BENCH FAIL with the message of the check that it breaks.
set -u
mkdir -p "$1"
work=$(realpath "$1")
cd "$(dirname "$0")/.."
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
rtl=$(grep -v '^\s*#' rtl/files.f | grep -v '^\s*$')

timeout 1200 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module meq_tb --Mdir "$work/obj" -o meq_tb \
  $rtl \
  "$sram/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  "$sram/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  tb/models/sky130_fd_sc_hd__sdlclkp_4.v \
  tb/meq_tb_pkg.sv tb/meq_tb_peer.sv tb/meq_tb_axi.sv tb/meq_tb.sv \
  > "$work/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -30 "$work/build.log"
  echo "bench-bad: FAIL (build)"
  echo "0 passed, 1 failed"
  exit 1
fi

# run, broken expectation, message that the broken check must print
cases="
overlap +test=overlap +seed=12|order|that met a pass (held
overlap +test=overlap +seed=12|register|tx lane
overlap +test=overlap +seed=12|overlap|tap writes to stream 0 met a pass
sweep +test=sweep +seed=7 +verilator+rand+reset+2 +verilator+seed+23|release|release edge was taken
sweep +test=sweep +seed=7 +verilator+rand+reset+2 +verilator+seed+23|release|mark sampled after the rx side's release edge
sweep +test=sweep +seed=7 +verilator+rand+reset+2 +verilator+seed+23|bins|phase bins against core_clk and rx_clk2 covered
sweep +test=sweep +seed=7 +verilator+rand+reset+2 +verilator+seed+23|bins|core reset release sweep
sweep +test=sweep +seed=7 +verilator+rand+reset+2 +verilator+seed+23|relock|which must not be summed
resets +test=resets +seed=6 +then=resyncread +verilator+rand+reset+2 +verilator+seed+11|offset|ppm from its offset of
resets +test=resets +seed=6 +then=resyncread +verilator+rand+reset+2 +verilator+seed+11|short|too short to judge
late +test=late +seed=5 +then=latelock|unmade|made no late correction within
"

rm -f "$work"/overlap.*.log "$work"/sweep.*.log "$work"/resets.*.log "$work"/late.*.log
passed=0
failed=0
echo "$cases" | {
  while IFS='|' read -r run broken message; do
    [ -z "$run" ] && continue
    name=${run%% *}
    args=${run#* }
    log=$work/$name.$broken.log
    [ -f "$log" ] || timeout 300 "$work/obj/meq_tb" $args +break=$broken +verilator+quiet +period_ns=9.412 > "$log" 2>&1
    if grep -q "^BENCH FAIL" "$log" && ! grep -q "^BENCH PASS" "$log" && grep -F -q "$message" "$log"; then
      result=PASS
      passed=$((passed + 1))
    else
      result=FAIL
      failed=$((failed + 1))
    fi
    printf '%-8s +break=%-9s %-4s  %s\n' "$name" "$broken" "$result" "$message"
  done
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
}
