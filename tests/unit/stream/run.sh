#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/stream_rtl}
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
status=0

for taps in ${*:-16}; do
  work=$build/tb_taps$taps
  mkdir -p "$work"
  sed "s/localparam int TAPS = [0-9]*;/localparam int TAPS = $taps;/" "$root/rtl/meq_pkg.sv" > "$work/meq_pkg.sv"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_stream -Mdir "$work/obj" -o tb_stream \
    "$work/meq_pkg.sv" \
    "$root/rtl/meq_clock_gate.sv" "$root/rtl/meq_sram_256x32.sv" \
    "$root/rtl/meq_filter.sv" "$root/rtl/meq_update.sv" "$root/rtl/meq_stream.sv" \
    "$root/tb/models/sky130_fd_sc_hd__sdlclkp_4.v" "$sram" \
    "$root/tests/unit/stream/tb_stream.sv" > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }
  for seed in 1 2 3; do
    log=$work/run_seed$seed.log
    "$work/obj/tb_stream" +verilator+seed+$seed +gap=$((seed * 3 % 8)) > "$log" 2>&1 || true
    collisions=$(grep -c "Writing and reading" "$log" || true)
    result=$(grep -E "^(TAPS|PASS|FAIL)" "$log" | tr '\n' ' ')
    echo "TAPS $taps seed $seed: $result same-cycle write and read of one entry: $collisions"
    if ! grep -q "^PASS" "$log" || [ "$collisions" -ne 0 ]; then
      grep "FAIL" "$log" | head -20
      status=1
    fi
  done
done
# random start: the window must take its reset, so a copy of the filter without it must fail
work=$build/window_reset
mkdir -p "$work"
sed -e '/always_ff @(posedge window_gclk or negedge rst_n)/,/window <= window_shift;/c\
  always_ff @(posedge window_gclk)\
    window <= window_shift;' "$root/rtl/meq_filter.sv" > "$work/meq_filter.sv"
if cmp -s "$work/meq_filter.sv" "$root/rtl/meq_filter.sv"; then
  echo "window reset: FAIL, the copy without the reset is unchanged"
  exit 1
fi
for variant in design copy; do
  filter=$root/rtl/meq_filter.sv
  [ $variant = copy ] && filter=$work/meq_filter.sv
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    --top-module tb_stream -Mdir "$work/$variant" -o tb_stream \
    "$root/rtl/meq_pkg.sv" "$root/rtl/meq_clock_gate.sv" "$root/rtl/meq_sram_256x32.sv" \
    "$filter" "$root/rtl/meq_update.sv" "$root/rtl/meq_stream.sv" \
    "$root/tb/models/sky130_fd_sc_hd__sdlclkp_4.v" "$sram" \
    "$root/tests/unit/stream/tb_stream.sv" > "$work/$variant.build.log" 2>&1 || { cat "$work/$variant.build.log"; exit 1; }
  "$work/$variant/tb_stream" +verilator+seed+1 +verilator+rand+reset+2 +gap=3 > "$work/$variant.log" 2>&1 || true
  result=$(grep -E "^(PASS|FAIL)" "$work/$variant.log" | head -1)
  echo "window reset, random start, $variant: $result"
  case "$variant:$result" in
    design:PASS*|copy:FAIL*) ;;
    *) status=1 ;;
  esac
done
exit $status
