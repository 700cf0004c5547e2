#!/bin/sh
# Build the top-level testbench at other values of TAPS and run the workload, register and tap-write runs.
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)
build=${BUILD_DIR:-$root/build/taps}
cases=${CASES_DIR:-$root/tests/cases}
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
taps_values=${*:-8 16 18 20}
runs="workload regs overlap"
status=0
mkdir -p "$build"
summary=$build/summary.txt
: > "$summary"

note() {
  echo "$1"
  echo "$1" >> "$summary"
}

if [ -f rtl/files.f ]; then
  rtl=$(grep -v '^\s*#' rtl/files.f | grep -v '^\s*$')
else
  rtl="rtl/meq_pkg.sv $(ls rtl/*.sv | grep -v meq_pkg.sv)"
fi

for taps in $taps_values; do
  work=$build/taps$taps

  # rtl copy with the package's TAPS replaced
  rm -rf "$work/rtl"
  mkdir -p "$work/rtl"
  copied=""
  for file in $rtl; do
    cp "$file" "$work/rtl/"
    copied="$copied $work/rtl/$(basename "$file")"
  done
  sed -i "s/localparam int TAPS = [0-9]*;/localparam int TAPS = $taps;/" "$work/rtl/meq_pkg.sv"
  if [ "$(grep -c "localparam int TAPS = $taps;" "$work/rtl/meq_pkg.sv")" -ne 1 ]; then
    note "TAPS $taps: FAIL, TAPS not replaced in the copy of meq_pkg.sv"
    status=1
    continue
  fi
  if [ ! -d "$cases/taps$taps" ]; then
    note "TAPS $taps: FAIL, no cases in $cases/taps$taps"
    status=1
    continue
  fi

  start=$(date +%s.%N)
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module meq_tb --Mdir "$work/obj" -o meq_tb \
    $copied \
    "$sram/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
    "$sram/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
    tb/models/sky130_fd_sc_hd__sdlclkp_4.v \
    tb/meq_tb_pkg.sv tb/meq_tb_peer.sv tb/meq_tb_axi.sv tb/meq_tb.sv \
    > "$work/build.log" 2>&1
  built=$?
  end=$(date +%s.%N)
  if [ $built -ne 0 ]; then
    tail -20 "$work/build.log"
    note "TAPS $taps: FAIL, build failed (see $work/build.log)"
    status=1
    continue
  fi
  note "$(printf 'TAPS %-3s build %38s %6.1f s' "$taps" "" "$(echo "$end - $start" | bc)")"

  for test in $runs; do
    log=$work/$test.log
    start=$(date +%s.%N)
    timeout 300 "$work/obj/meq_tb" +test=$test +verilator+quiet +period_ns=9.412 +cases=$cases/taps$taps/ \
      > "$log" 2>&1
    end=$(date +%s.%N)
    result=PASS
    reason=""
    if [ "$(tail -n 1 "$log")" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
      result=FAIL
      reason="no BENCH PASS"
    elif ! grep -q "^test $test, seed [0-9]*, TAPS $taps," "$log"; then
      result=FAIL
      reason="bench not built at TAPS $taps"
    elif [ "$test" = workload ]; then
      if ! grep -q "^workload: DROP 0 0 0 0 since frame 70" "$log"; then
        result=FAIL
        reason="dropped errors or no DROP line"
      elif ! grep -q "^workload: $((3 * taps)) of $((3 * taps)) adapted taps" "$log"; then
        result=FAIL
        reason="adapted taps differ from the reference"
      elif ! grep -q "^workload: stream 3 model took" "$log"; then
        result=FAIL
        reason="no stream 3 model line"
      fi
    fi
    [ "$result" = PASS ] || status=1
    note "$(printf 'TAPS %-3s +test=%-10s %-6s %-20s %6.1f s' "$taps" "$test" "$result" "$reason" \
      "$(echo "$end - $start" | bc)")"
    if [ "$result" = FAIL ]; then
      grep -m 8 "ERROR" "$log"
    fi
  done
done

if [ $status -eq 0 ]; then
  note "taps: every run passed"
else
  note "taps: FAILED"
fi
exit $status
