#!/bin/sh
# applies one fault at a time to a copy of the lane RTL and expects the bench
# to fail on each; a mutant that passes is printed as SURVIVED
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/lane_rtl/mutants
mkdir -p "$out"

run_mutant() {
  name=$1
  file=$2
  expression=$3
  dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$root"/rtl/meq_pkg.sv "$root"/rtl/meq_sync.sv "$root"/rtl/meq_reset_sync.sv \
     "$root"/rtl/meq_rx_fifo.sv "$root"/rtl/meq_deframer.sv "$root"/rtl/meq_rx_lane.sv "$dir"/
  sed -i "$expression" "$dir/$file"
  if cmp -s "$root/rtl/$file" "$dir/$file"; then
    echo "$name: NOT APPLIED"
    return
  fi
  if ! verilator --binary --timing --timescale 1ns/10fs -j 4 -Wno-fatal \
      --top-module lane_tb --Mdir "$dir/obj" -o lane_tb \
      "$dir/meq_pkg.sv" "$dir/meq_sync.sv" "$dir/meq_reset_sync.sv" "$dir/meq_rx_fifo.sv" \
      "$root/rtl/meq_clock_gate.sv" "$root/tb/models/sky130_fd_sc_hd__sdlclkp_4.v" \
      "$dir/meq_deframer.sv" "$dir/meq_rx_lane.sv" "$root/tests/unit/lane/lane_tb.sv" > "$dir/build.log" 2>&1; then
    echo "$name: BUILD FAILED"
    return
  fi
  if timeout 300 "$dir/obj/lane_tb" +ppm=100 +seed=1 > "$dir/run.log" 2>&1; then
    echo "$name: SURVIVED"
  else
    echo "$name: killed, $(grep -m 1 ERROR "$dir/run.log")"
  fi
}

run_mutant watchdog_short meq_deframer.sv 's/IDLE_W.(LANE_WATCHDOG - 1)/IDLE_W'"'"'(LANE_WATCHDOG - 2)/'
run_mutant no_tag_check meq_deframer.sv 's/assign tag_fault = .*/assign tag_fault = 1'"'"'b0;/'
run_mutant no_missing_mark meq_deframer.sv 's/assign mark_fault = .*/assign mark_fault = word_mark \&\& !frame_start;/'
run_mutant sum1_slice meq_deframer.sv 's/wr_psum <= {word_data\[11:0\], pending\[13:0\]};/wr_psum <= {word_data[12:1], pending[13:0]};/'
run_mutant first_sticky meq_deframer.sv 's/first_pending <= 1'"'"'b0;$/first_pending <= first_pending;/'
run_mutant frame_addr meq_deframer.sv '0,/wr_addr <= {frame_index\[5:0\], 2'"'"'d2};/s//wr_addr <= {frame_index[6:1], 2'"'"'d2};/'
run_mutant skip_stored meq_rx_fifo.sv 's/assign write = !pin_skip \&\& !full;/assign write = !full;/'
run_mutant rx_reset_from_pin meq_rx_lane.sv 's/test_mode ? (rx_rst_n \&\& core_rst_n) : core_run/rx_rst_n \&\& core_rst_n/'
run_mutant no_core_clear meq_rx_lane.sv 's/assign core_clear = .*/assign core_clear = 1'"'"'b0;/'
run_mutant fifo_high_stuck meq_rx_fifo.sv 's/fifo_high <= occupancy;/fifo_high <= fifo_high;/'
run_mutant lost_on_reset meq_deframer.sv '0,/lock_lost <= 1'"'"'b0;/!{0,/lock_lost <= 1'"'"'b0;/s//lock_lost <= lock;/}'
run_mutant read_not_cleared meq_rx_fifo.sv '0,/end else if (core_clear) begin/s//end else if (1'"'"'b0) begin/'
