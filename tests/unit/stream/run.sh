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
exit $status
