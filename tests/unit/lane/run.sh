#!/bin/sh
# builds the lane bench in build/lane_rtl and runs it at both ends of the
# rx_clk tolerance with a few seeds
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/lane_rtl
mkdir -p "$out"

verilator --binary --timing --timescale 1ns/10fs -j 4 -Wno-fatal \
  --top-module lane_tb --Mdir "$out/obj" -o lane_tb \
  "$root/rtl/meq_pkg.sv" "$root/rtl/meq_sync.sv" "$root/rtl/meq_reset_sync.sv" \
  "$root/rtl/meq_clock_gate.sv" "$root/tb/models/sky130_fd_sc_hd__sdlclkp_4.v" \
  "$root/rtl/meq_rx_fifo.sv" "$root/rtl/meq_deframer.sv" "$root/rtl/meq_rx_lane.sv" \
  "$root/tests/unit/lane/lane_tb.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

status=0
for ppm in 100 -100; do
  for seed in 1 2 3; do
    if "$out/obj/lane_tb" +verilator+seed+$seed +ppm=$ppm +seed=$seed > "$out/run_${ppm}_${seed}.log" 2>&1; then
      echo "ppm $ppm seed $seed: $(grep -E "^(PASS|checked|fifo_high)" "$out/run_${ppm}_${seed}.log" | tr "\n" " ")"
    else
      echo "ppm $ppm seed $seed: FAIL (see $out/run_${ppm}_${seed}.log)"
      status=1
    fi
  done
done
exit $status
