#!/bin/sh
# lints the whole design, then builds and runs the regressor bench and the
# top-level smoke bench in build/top_rtl
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/top_rtl
bench=$root/tests/unit/top
mkdir -p "$out"
cd "$root"

models="$bench/sky130_sram_1kbyte_1rw1r_32x256_8.v $bench/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_fd_sc_hd__sdlclkp_4.v"

verilator --lint-only -Wall -Wno-UNUSEDPARAM -f rtl/files.f $models --top-module meq_top \
  > "$out/lint.log" 2>&1 || true
echo "lint: $(grep -c '^%Warning' "$out/lint.log") warnings, $(grep -c '^%Error' "$out/lint.log") errors (see $out/lint.log)"

status=0
build() {
  top=$1
  shift
  verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-MULTIDRIVEN --top-module "$top" \
    --Mdir "$out/$top" -o "$top" "$@" > "$out/$top.build.log" 2>&1 \
    || { cat "$out/$top.build.log"; exit 1; }
}

build regressor_tb rtl/meq_pkg.sv rtl/meq_sram_512x32.sv $bench/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  rtl/meq_clock_gate.sv tb/models/sky130_fd_sc_hd__sdlclkp_4.v rtl/meq_regressor.sv $bench/regressor_tb.sv
build top_tb -f rtl/files.f $models $bench/top_tb.sv

for top in regressor_tb top_tb; do
  for seed in 1 2; do
    if "$out/$top/$top" +verilator+seed+$seed > "$out/$top.$seed.log" 2>&1 \
        && grep -q '^PASS' "$out/$top.$seed.log"; then
      echo "$top seed $seed: $(grep -vE '^(-|PASS)' "$out/$top.$seed.log" | tail -1) PASS"
    else
      echo "$top seed $seed: FAIL (see $out/$top.$seed.log)"
      status=1
    fi
  done
done
# a waiting-burst gate held closed must be caught
if "$out/regressor_tb/regressor_tb" +verilator+seed+1 +waiting_closed > "$out/regressor_tb.waiting_closed.log" 2>&1 \
    && grep -q '^PASS' "$out/regressor_tb.waiting_closed.log"; then
  echo "regressor_tb waiting gate closed: PASS, the bench missed it"
  status=1
else
  echo "regressor_tb waiting gate closed: fails as expected"
fi
exit $status
