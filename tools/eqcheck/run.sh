#!/bin/sh
# usage: run.sh LEVEL synth|place|route|bad|route-bad|route-sink WORK_DIR
# environment from tools/checks.mk: EQ_STD_LIB, EQ_SRAM_LIBS, EQ_RTL_FILES, EQ_BLACKBOXES, EQ_NETLIST,
# EQ_STAGES, EQ_ODB, EQ_ROUTED_ODB, EQ_TECH_LEF, EQ_PNR, and EQ_PLACED_NETLIST to check a given netlist in
# place of EQ_ODB
set -u
level=$1
kind=$2
root=$(pwd)
tools=$root/tools/eqcheck

# eqcheck refuses paths through a link, so work in the resolved folder
mkdir -p "$3"
work=$(realpath "$3")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/run.log"
mkdir -p "$work/in"

fail() {
  echo "eqcheck $level $kind: FAIL ($1)"
  exit 1
}

# reference from the RTL
libs=""
liberty="'$EQ_STD_LIB'"
for lib in $EQ_SRAM_LIBS; do
  libs="$libs --lib $(realpath "$lib")"
  liberty="$liberty, '$(realpath "$lib")'"
done
boxes=""
for box in $EQ_BLACKBOXES; do
  boxes="$boxes --blackbox $box"
done
# the layout's netlists hold the scan chains
scan=no
case $kind in
  place|route|route-bad|route-sink) scan=yes ;;
esac
remove=""
if [ $scan = yes ]; then
  remove="--remove-port scan_out"
fi
gatesyn ref --top "$level" $boxes $remove --lib "$EQ_STD_LIB" $libs -I rtl --ignore-assertions \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $EQ_RTL_FILES > "$work/ref.log" 2>&1 \
  || fail "reference not written, see $work/ref.log"
grep -q '^stop' "$work/in/findings.txt" && fail "reference stopped, see $work/in/findings.txt"

# netlist
case $kind in
  synth)
    [ -f "$EQ_NETLIST" ] || fail "no netlist $EQ_NETLIST"
    cp "$EQ_NETLIST" "$work/in/net.v"
    ;;
  bad)
    # one gate of the netlist changed: the check has to find it
    [ -f "$EQ_NETLIST" ] || fail "no netlist $EQ_NETLIST"
    sed '0,/sky130_fd_sc_hd__nand2_1 /s//sky130_fd_sc_hd__nor2_1 /' "$EQ_NETLIST" > "$work/in/net.v"
    cmp -s "$EQ_NETLIST" "$work/in/net.v" && fail "no nand2_1 to change"
    diff "$EQ_NETLIST" "$work/in/net.v" > "$work/mutation.diff"
    ;;
  place)
    # a netlist written by the flow, or one written here from the placed database
    if [ -n "${EQ_PLACED_NETLIST:-}" ]; then
      [ -f "$EQ_PLACED_NETLIST" ] || fail "no netlist $EQ_PLACED_NETLIST"
      cp "$EQ_PLACED_NETLIST" "$work/in/placed.v"
    else
      [ -f "$EQ_ODB" ] || fail "no placed database $EQ_ODB"
      printf 'read_db %s\nwrite_verilog %s\n' "$(realpath "$EQ_ODB")" "$work/in/placed.v" > "$work/write_netlist.tcl"
      timeout 600 "$EQ_PNR" -exit -no_init -threads 4 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
        || fail "placed netlist not written, see $work/write_netlist.log"
    fi
    python3 "$tools/drop_port.py" "$work/in/placed.v" "$work/in/net.v" "$level" scan_out \
      || fail "scan outputs not removed"
    ;;
  route|route-bad|route-sink)
    # written from the final database without fill, tap and decap cells; the antenna diodes stay in,
    # and the check must let off exactly those as cells that only load a net
    [ -f "$EQ_ROUTED_ODB" ] || fail "no routed database $EQ_ROUTED_ODB"
    export_start=$(date +%s)
    EXPORT_TECH_LEF=$EQ_TECH_LEF EXPORT_LIBS="$EQ_STD_LIB $EQ_SRAM_LIBS" EXPORT_DB=$(realpath "$EQ_ROUTED_ODB") \
      EXPORT_NETLIST=$work/in/routed.v EXPORT_SPEF= \
      timeout 600 "$EQ_PNR" -exit -no_init -threads 4 "$root/scripts/export_level.tcl" > "$work/write_netlist.log" 2>&1 \
      || fail "routed netlist not written, see $work/write_netlist.log"
    export_seconds=$(( $(date +%s) - export_start ))
    antenna=$(sed -n 's/^antenna cells: \([0-9][0-9]*\)$/\1/p' "$work/write_netlist.log")
    [ -n "$antenna" ] || fail "no count of antenna cells in $work/write_netlist.log"
    left_out=$(sed -n 's/^left out: //p' "$work/write_netlist.log" | tr '\n' ',' | sed 's/,$//; s/sky130_fd_sc_hd__//g; s/,/, /g')
    if [ "$kind" = route-bad ]; then
      # one hold buffer, which the flow adds after placement, made an inverter: the check has to find it
      python3 "$tools/invert_hold.py" "$work/in/routed.v" "$work/in/mutated.v" > "$work/mutation.txt" \
        || fail "no hold buffer to change"
      mv "$work/in/mutated.v" "$work/in/routed.v"
    fi
    if [ "$kind" = route-sink ]; then
      # one more diode, which the database does not hold: the count of cells let off has to catch it
      sed -i '0,/^endmodule/s//  sky130_fd_sc_hd__diode_2 unlisted_load (.DIODE(core_clk));\nendmodule/' "$work/in/routed.v"
      grep -q unlisted_load "$work/in/routed.v" || fail "no extra load added"
    fi
    python3 "$tools/drop_port.py" "$work/in/routed.v" "$work/in/net.v" "$level" scan_out \
      || fail "scan outputs not removed"
    ;;
  *)
    fail "unknown kind $kind"
    ;;
esac

# job
sed "s|@LIBERTY@|$liberty|" "$tools/$level.yaml" > "$work/job.yaml"
if [ $scan = yes ]; then
  printf '# scan flops are in: functional mode only, scan outputs left out\nconstants: {scan_en: 0}\n' >> "$work/job.yaml"
fi
if [ $scan = no ] && [ -d "$EQ_STAGES" ]; then
  cp -r "$EQ_STAGES" "$work/in/stages"
  echo "hints: ['in/stages']" >> "$work/job.yaml"
fi

# run; only exit 0 is a pass, and 2 (no answer) is a failure
start=$(date +%s)
(cd "$work" && timeout 2000 eqcheck --config job.yaml > run.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -o 'Verdict: .*' "$work/run.log" | tail -1)

if [ "$kind" = bad ]; then
  if [ $status -eq 1 ]; then
    echo "eqcheck $level bad: PASS (changed gate found, exit 1, ${seconds} s: $(cat "$work/mutation.diff" | sed -n 2p | tr -s ' '))"
    exit 0
  fi
  fail "changed gate not found, exit $status, ${seconds} s: $verdict"
fi
if [ "$kind" = route-bad ]; then
  if [ $status -eq 1 ]; then
    echo "eqcheck $level route-bad: PASS (changed hold buffer found, exit 1, ${seconds} s: $(cat "$work/mutation.txt"))"
    exit 0
  fi
  fail "changed hold buffer not found, exit $status, ${seconds} s: $verdict"
fi

# the routed netlist: nothing dropped by the checker, and only the antenna diodes let off
if { [ "$kind" = route ] || [ "$kind" = route-sink ]; } && [ $status -eq 0 ]; then
  counts=$(python3 -c 'import json, sys; counted = json.load(open(sys.argv[1]))["counted"]; print(counted["instances_dropped"][1], counted["sinks_let_off"])' \
    "$work/report.json") || fail "no counts in $work/report.json"
  set -- $counts
  problem=""
  [ "$1" = 0 ] || problem="the checker dropped $1 cells of the routed netlist"
  [ "$2" = "$antenna" ] || problem="the checker let off $2 cells that only load a net, against $antenna antenna diodes"
  if [ "$kind" = route-sink ]; then
    [ -n "$problem" ] || fail "extra load not found, ${seconds} s"
    echo "eqcheck $level route-sink: PASS (extra load found, ${seconds} s: $problem)"
    exit 0
  fi
  [ -z "$problem" ] || fail "$problem"
  echo "eqcheck $level route: PASS (exit 0, ${seconds} s, netlist written in ${export_seconds} s)"
  echo "  left out before the check: $left_out; $antenna antenna diodes kept and let off"
  echo "  $verdict"
  exit 0
fi

if [ $status -eq 0 ]; then
  echo "eqcheck $level $kind: PASS (exit 0, ${seconds} s)"
  echo "  $verdict"
  exit 0
fi
fail "exit $status, ${seconds} s, see $work/run.log: $verdict"
