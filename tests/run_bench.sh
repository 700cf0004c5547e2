#!/bin/sh
# Build the top-level testbench once with Verilator and run every bench run.
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
build=${BUILD_DIR:-$root/build/tb}
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
mkdir -p "$build"

if [ -f rtl/files.f ]; then
  rtl=$(grep -v '^\s*#' rtl/files.f | grep -v '^\s*$')
else
  rtl="rtl/meq_pkg.sv $(ls rtl/*.sv | grep -v meq_pkg.sv)"
fi

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module meq_tb --Mdir "$build/obj" -o meq_tb \
  $rtl \
  "$sram/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  "$sram/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  tb/models/sky130_fd_sc_hd__sdlclkp_4.v \
  tb/meq_tb_pkg.sv tb/meq_tb_peer.sv tb/meq_tb_axi.sv tb/meq_tb.sv \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -40 "$build/build.log"
  echo "build failed"
  echo "0 passed, 1 failed"
  exit 1
fi

runs="
+test=regs +verilator+quiet
+test=traffic +seed=1 +verilator+quiet
+test=traffic +seed=8 +verilator+rand+reset+2 +verilator+seed+5 +verilator+quiet
+test=delays +seed=3 +verilator+quiet
+test=workload +verilator+quiet
+test=lanes +seed=4 +verilator+quiet
+test=late +seed=5 +then=latelock +verilator+quiet
+test=fresh +seed=9 +verilator+quiet
+test=ages +seed=10 +then=resyncerror +verilator+quiet
+test=resets +seed=6 +then=resyncread +verilator+rand+reset+2 +verilator+seed+11 +verilator+quiet
+test=sweep +seed=7 +verilator+rand+reset+2 +verilator+seed+23 +verilator+quiet
+test=overlap +seed=12 +verilator+quiet
"

passed=0
failed=0
total_start=$(date +%s.%N)
echo "$runs" | while read -r args; do
  [ -z "$args" ] && continue
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$build/$(echo "$name" | tr '=,+' '_._').log"
  start=$(date +%s.%N)
  timeout 300 "$build/obj/meq_tb" $args +period_ns=9.412 > "$log" 2>&1
  end=$(date +%s.%N)
  last=$(tail -n 1 "$log")
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    result=PASS
  else
    result=FAIL
  fi
  printf '%-70s %s %6.1f s\n' "$args" "$result" "$(echo "$end - $start" | bc)"
  echo "$result" >> "$build/results.$$"
done
passed=$(grep -c PASS "$build/results.$$" 2>/dev/null)
failed=$(grep -c FAIL "$build/results.$$" 2>/dev/null)
rm -f "$build/results.$$"
total_end=$(date +%s.%N)
printf 'total run time %.1f s\n' "$(echo "$total_end - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
