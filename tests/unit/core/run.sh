#!/bin/sh
# Unit bench of the frame timer, alignment buffers, combiner and transmit framers.
# Usage: run.sh [build folder]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/core_rtl}
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
mkdir -p "$build"

verilator --binary --timing -j 4 --timescale 1ns/1ps \
  --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module tb_core --Mdir "$build/obj" -o tb_core \
  "$root/rtl/meq_pkg.sv" "$root/rtl/meq_sram_256x32.sv" "$sram" \
  "$root/rtl/meq_frame_timer.sv" "$root/rtl/meq_align.sv" \
  "$root/rtl/meq_combiner.sv" "$root/rtl/meq_tx_framer.sv" \
  "$root/rtl/meq_clock_gate.sv" "$root/tb/models/sky130_fd_sc_hd__sdlclkp_4.v" \
  "$root/tests/unit/core/tb_core.sv" > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "FAIL: build"
  exit 1
}

failed=0
count=0

# run NAME EXPECT ARGS: EXPECT is pass, or fail for a broken unit that the bench must catch
run() {
  name=$1
  expect=$2
  shift 2
  count=$((count + 1))
  log=$build/$name.log
  "$build/obj/tb_core" +verilator+rand+reset+2 +verilator+seed+$count "$@" > "$log.raw" 2>&1
  collisions=$(grep -c 'WARNING: Writing and reading' "$log.raw")
  grep -v -e ' Reading ' -e ' Writing ' "$log.raw" > "$log"
  rm -f "$log.raw"
  # a mutant must be caught by a mismatch, not by a crash
  if grep -q '^PASS' "$log"; then
    result=pass
  elif grep -q '^cycle [0-9]*: .*expected' "$log"; then
    result=fail
  else
    result=broken
  fi
  if [ "$result" = "$expect" ]; then
    echo "ok   $name ($result as expected, macro read-write collisions $collisions)"
  else
    echo "FAIL $name ($result, expected $expect; see $log)"
    failed=$((failed + 1))
  fi
}

# every sample pattern; lane 0 writes one cycle before the read or in its cycle
for gap in 1 2 3 4 5 6 7 8; do
  run pattern$gap pass +gap=$gap +delay=8 +cycles=14000 +lat0=127 +lat1=$((gap == 8 ? 128 : 99)) +lat2=109
done

# a live lane whose entries are always a superframe quarter old
run late_lane pass +gap=5 +delay=8 +cycles=14000 +lat0=127 +lat1=128 +lat2=139

# a lane that falls behind the read point in its first superframe after locking, after reset
# and after a relock that leaves entries of the same index bits from the superframe before
run fresh pass +gap=3 +delay=1 +cycles=6000 +lat0=1 +lat1=8 +lat2=4 +step_lane=0 +step_start=300 +step_period=40 +step_max=12
run fresh_relock pass +gap=3 +delay=1 +cycles=6500 +lat0=1 +lat1=8 +lat2=4 +drop0=800 +relock0=1000 +step_lane=0 +step_start=4700 +step_period=40 +step_max=12

# a lane late for its first reads after locking, in time after the read delay rises
run late_first pass +gap=5 +delay=10 +delay2=14 +delay_change_at=3001 +cycles=6000 +lat0=20 +lat1=167 +lat2=20

# read delay limits, with lane 0 stepping across the read point
run delay1 pass +gap=3 +delay=1 +cycles=14000 +lat0=1 +lat1=8 +lat2=4 +step_lane=0 +step_start=6000 +step_period=50 +step_max=12
run delay64 pass +gap=6 +delay=64 +cycles=16000 +lat0=1079 +lat1=1078 +lat2=599 +step_lane=1 +step_start=9000 +step_period=200 +step_max=6
run delay_up pass +gap=2 +delay=1 +delay2=64 +delay_change_at=7001 +cycles=16000 +lat0=2 +lat1=8 +lat2=5
run delay_down pass +gap=7 +delay=64 +delay2=1 +delay_change_at=9000 +cycles=16000 +lat0=299 +lat1=899 +lat2=999
run delay_step pass +gap=4 +delay=8 +delay2=9 +delay_change_at=6008 +cycles=12000 +lat0=127 +lat1=99 +lat2=59

# lanes that lock late, drop and relock
run lock pass +gap=5 +delay=8 +cycles=20000 +lat0=99 +lat1=127 +lat2=119 +lock1=5000 +drop2=7000 +relock2=8000 +drop0=15000 +relock0=15001

# resynchronization in mid superframe
run resync pass +gap=5 +delay=8 +cycles=16000 +lat0=127 +lat1=99 +lat2=109 +resync_at=6103
run resync_d1 pass +gap=1 +delay=1 +cycles=12000 +lat0=8 +lat1=7 +lat2=2 +resync_at=5000

# resynchronization at old phases 4, 8 and 12, so that the old timing's last read is in cycle s+2
run resync_p4 pass +gap=5 +delay=8 +cycles=8000 +lat0=100 +lat1=99 +lat2=109 +resync_at=6119
run resync_p8 pass +gap=4 +delay=8 +cycles=8000 +lat0=100 +lat1=99 +lat2=109 +resync_at=6123
run resync_p12 pass +gap=6 +delay=8 +cycles=8000 +lat0=100 +lat1=99 +lat2=109 +resync_at=6127

# resynchronization just after a superframe boundary at read delay 64, where old sums still
# arrive after the restart and the old superframe's last local entries keep their index bits
run resync_d64 pass +gap=5 +delay=64 +cycles=6500 +lat0=600 +lat1=500 +lat2=700 +resync_at=4453

# broken units that the bench must reject
run mutant_forward fail +gap=5 +delay=8 +cycles=8000 +lat0=127 +lat1=128 +lat2=109 +mutation=forward
run mutant_gate fail +gap=5 +delay=8 +cycles=8000 +lat0=127 +lat1=128 +lat2=109 +lock1=3000 +mutation=gate
run mutant_index fail +gap=5 +delay=8 +cycles=8000 +lat0=127 +lat1=128 +lat2=139 +mutation=index
run mutant_written fail +gap=3 +delay=1 +cycles=6500 +lat0=1 +lat1=8 +lat2=4 +drop0=800 +relock0=1000 +step_lane=0 +step_start=4700 +step_period=40 +step_max=12 +mutation=written
run mutant_local_clear fail +gap=5 +delay=8 +cycles=8000 +lat0=100 +lat1=99 +lat2=109 +resync_at=6119 +mutation=local_clear
run mutant_local_start fail +gap=5 +delay=64 +cycles=6500 +lat0=600 +lat1=500 +lat2=700 +resync_at=4453 +mutation=local_start

run mutant_forward_open fail +gap=5 +delay=8 +cycles=8000 +lat0=127 +lat1=128 +lat2=109 +mutation=forward_open
run mutant_forward_closed fail +gap=5 +delay=8 +cycles=8000 +lat0=127 +lat1=128 +lat2=109 +mutation=forward_closed

echo "$count runs, $failed failed"
[ "$failed" -eq 0 ]
