#!/bin/sh
# usage: run.sh good|bad WORK_DIR RTL_FILES...
# the bad run removes the frame timer's reset of synced in a copy of the RTL
set -u
kind=$1
mkdir -p "$2"
work=$(realpath "$2")
shift 2
root=$(pwd)
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
rm -rf "$work/rtl" "$work/files.f" "$work/sim.log"

# sources; a copy of the RTL for the bad run
rtl_files=""
for file in "$@"; do
  rtl_files="$rtl_files $root/$file"
done
if [ "$kind" = bad ]; then
  mkdir -p "$work/rtl"
  cp "$@" "$work/rtl/"
  timer=$work/rtl/meq_frame_timer.sv
  # the first 'synced <= 1'b0;' is the reset branch
  sed -i '0,/^ *synced <= 1.b0;$/{/^ *synced <= 1.b0;$/d}' "$timer"
  if cmp -s "$timer" "$root/rtl/meq_frame_timer.sv"; then
    echo "fourstate bad: FAIL (reset of synced not found in the copy)"
    exit 1
  fi
  diff "$root/rtl/meq_frame_timer.sv" "$timer" > "$work/mutation.diff"
  rtl_files=""
  for file in "$@"; do
    rtl_files="$rtl_files $work/rtl/$(basename "$file")"
  done
fi
for file in $rtl_files "$sram/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$sram/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
    "$root/tb/models/sky130_fd_sc_hd__sdlclkp_4.v" "$root/tests/fourstate/meq_fourstate_tb.sv"; do
  [ -f "$file" ] || { echo "fourstate $kind: FAIL (missing $file)"; exit 1; }
  echo "$file"
done > "$work/files.f"

# run from the four-state start: registers and memories begin at x
start=$(date +%s)
timeout 900 poppy sim -f "$work/files.f" --timescale 1ns/1ps --top meq_fourstate_tb --seed 1 --threads 4 \
  --cache "$work/cache" > "$work/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
line=$(grep '^fourstate: ' "$work/sim.log" | tail -1)

if [ "$kind" = bad ]; then
  if [ $status -ne 0 ] && echo "$line" | grep -q 'FAIL'; then
    echo "fourstate bad: PASS (the copy without the reset of synced fails, ${seconds} s: $line)"
    exit 0
  fi
  echo "fourstate bad: FAIL (the copy without the reset of synced was not caught, exit $status: $line)"
  exit 1
fi

if [ $status -eq 0 ] && echo "$line" | grep -q 'PASS'; then
  echo "$line, ${seconds} s"
  exit 0
fi
grep 'fourstate' "$work/sim.log" | head -20
echo "fourstate: FAIL (exit $status, ${seconds} s, see $work/sim.log)"
exit 1
