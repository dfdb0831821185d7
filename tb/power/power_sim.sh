#!/bin/bash
set -euo pipefail

if [ $# -ne 5 ] || [ -z "$2" ]; then
  echo "usage: power_sim.sh workload|idle OUT_DIR TOP BANK EXPANDER, each level an .odb, a .v netlist or rtl" >&2
  exit 1
fi
cd "$(dirname "$0")/../.."
run=$1
out=$2
declare -A input=([cpa_top]=$3 [cpa_bank]=$4 [cpa_expander]=$5)
levels="cpa_top cpa_bank cpa_expander"
design=${POWER_DESIGN:-designs/cpa_top.json}
icg_model=${POWER_ICG_MODEL:-tb/scan/ICGx1_ASAP7_75t_R.v}
sim_seconds=${POWER_SIM_SECONDS:-3600}
case $run in
  workload|idle) ;;
  *) echo "FAIL power-sim: unknown run $run, expected workload or idle"; exit 1 ;;
esac
if [ ! -f "$design" ]; then
  echo "FAIL power-sim: design description $design not found"
  exit 1
fi
mkdir -p "$out"
rm -rf "$out"/netlist "$out"/verilator "$out"/*.log "$out"/*.saif "$out"/cells.v "$out"/toggling.txt

# NETLISTS
# A database is written out as in the scan flush, without taps, fill and decaps.
netlists=()
netlist_options=()
for level in $levels; do
  source=${input[$level]}
  case $source in
    rtl) continue ;;
    *.odb|*.v) ;;
    *) echo "FAIL power-sim: $level input $source is neither an .odb, a .v netlist nor rtl"; exit 1 ;;
  esac
  if [ ! -f "$source" ]; then
    echo "FAIL power-sim: $level input $source not found"
    exit 1
  fi
  netlist=$source
  if [[ $source == *.odb ]]; then
    mkdir -p "$out/netlist"
    netlist=$out/netlist/$level.v
    if ! ODB=$source NETLIST=$netlist openroad -threads 1 -exit -no_init -no_splash tb/scan/write_netlist.tcl \
      > "$out/netlist/$level.log" 2>&1; then
      echo "FAIL power-sim: no netlist written from $source, see $out/netlist/$level.log"
      exit 1
    fi
  fi
  if ! grep -qE "^module $level[ (]" "$netlist"; then
    echo "FAIL power-sim: $netlist holds no module $level"
    exit 1
  fi
  netlists+=("$netlist")
  netlist_options+=(--netlist "$level=$netlist")
  echo "power-sim: $level from $netlist"
done

# RTL
# Every RTL file of the unit except the module files of the levels given as netlists, with the defines of the
# revision's design description. Modules that nothing instantiates are dropped by Verilator.
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
defines=$(python3 -c 'import json, sys
print(" ".join("+define+" + name for name in json.load(open(sys.argv[1])).get("defines", [])))' "$design")
rtl=()
for file in $files; do
  keep=1
  for level in $levels; do
    if [ "${input[$level]}" != rtl ] && [ "$file" = "rtl/$level.sv" ]; then
      keep=0
    fi
  done
  [ $keep -eq 0 ] || rtl+=("$file")
done

# CELL MODELS
# read_liberty models every cell of the three Vt flavours at the typical corner, flops included. The clock
# gate has no function there and comes from its own model.
cells=()
if [ ${#netlists[@]} -gt 0 ]; then
  libs=$FLOW_HOME/platforms/asap7/lib/NLDM
  reads=""
  count=0
  for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
      for lib in "$libs"/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*; do
        [ -f "$lib" ] || continue
        reads+="read_liberty -ignore_miss_func $lib; "
        count=$((count + 1))
      done
    done
  done
  if [ "$count" -ne 15 ]; then
    echo "FAIL power-sim: found $count of the 15 Liberty files for the cell models"
    exit 1
  fi
  yosys -q -l "$out/cells.log" -p "$reads write_verilog -noattr $out/cells.v"
  cells=("$out/cells.v")
fi
if [ ! -f "$icg_model" ]; then
  echo "FAIL power-sim: clock gate model $icg_model not found"
  exit 1
fi

# BENCH
# The workload is the locked testbench's own run, with the clock period that sign-off appends. Plusargs in
# POWER_PLUSARGS come first, so that they win over these.
if [ "$run" = workload ]; then
  bench=cpa_tb
  bench_sources=($(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
    "$design"))
  plusargs="$(python3 -c 'import json, sys
print(next(p for p in json.load(open(sys.argv[1]))["bench"]["plusargs"] if p.startswith("+test=workload ")))' \
    "$design") +period_ns=1.25"
else
  bench=cpa_power_idle_tb
  bench_sources=(model/cpa_ref_pkg.sv tb/power/cpa_power_idle_tb.sv)
  plusargs=""
fi
plusargs="${POWER_PLUSARGS:-} $plusargs +verilator+seed+1 +verilator+rand+reset+2"

# BUILD
# Two-state from a random start, four threads for Verilator and the C++ compiler, one for the model. Gate
# optimisation is off for two reasons. With it the trace code recomputes every net that it folded away, which
# triples the C++ of a netlist, and Verilator 5.046 stops with an internal error in V3Localize on a traced
# model whose bench toggles its clock in a forked loop. Netlist nets such as _0012_ start with an underscore,
# so they are traced on request.
start=$(date +%s)
if ! verilator --binary --timing -j 4 --threads 1 --trace-saif --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN --x-assign unique --x-initial unique -fno-gate --trace-underscore --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" +define+POWER_BENCH=$bench $defines \
  --top-module cpa_power_root -Mdir "$out/verilator" -o sim tb/power/power_scope.vlt \
  "${cells[@]}" "$icg_model" model/ram/*.sv "${rtl[@]}" "${netlists[@]}" "${bench_sources[@]}" \
  tb/power/cpa_power_root.sv > "$out/build.log" 2>&1; then
  grep -m 10 '%Error' "$out/build.log" || tail -n 10 "$out/build.log"
  echo "FAIL power-sim: the Verilator build stopped with an error, see $out/build.log"
  exit 1
fi
build_seconds=$(( $(date +%s) - start ))

# SIMULATION
# The full run and a run stopped at the window start. The idle bench names its window, the workload's starts
# at 1 ps, after every initial value is set and before the first clock edge.
simulate() {
  local name=$1
  shift
  local status=0
  timeout "$sim_seconds" "$out/verilator/sim" $plusargs "$@" +power_saif="$out/$name.saif" > "$out/$name.log" 2>&1 \
    || status=$?
  if [ $status -eq 124 ]; then
    echo "FAIL the $name run timed out after $sim_seconds s" >> "$out/$name.log"
  elif [ $status -ne 0 ]; then
    echo "FAIL the $name run stopped with exit status $status" >> "$out/$name.log"
  fi
}

start=$(date +%s)
if [ "$run" = workload ]; then
  window_start=1
  simulate end &
  simulate start +power_stop_ps=$window_start &
  wait
else
  simulate end
  window_start=$(sed -n 's/^IDLE WINDOW \([0-9]*\) [0-9]* ps.*/\1/p' "$out/end.log")
  if [ -n "$window_start" ]; then
    simulate start +power_stop_ps="$window_start"
  fi
fi
sim_seconds_taken=$(( $(date +%s) - start ))

# VERDICT
grep -E '^(FAIL|ERROR|BENCH|IDLE|CHECKS|FIGURE)' "$out/end.log" | head -n 30 || true
if [ "$run" = workload ] && ! grep -qx 'BENCH PASS' "$out/end.log"; then
  echo "FAIL workload: the bench did not reach BENCH PASS, see $out/end.log"
  exit 1
fi
if [ "$run" = idle ] && ! grep -qx 'IDLE PASS' "$out/end.log"; then
  echo "FAIL idle: the bench did not reach IDLE PASS, see $out/end.log"
  exit 1
fi
if [ -z "$window_start" ]; then
  echo "FAIL $run: the bench named no window"
  exit 1
fi
if ! grep -qx "POWER STOP $window_start ps" "$out/start.log"; then
  grep '^FAIL' "$out/start.log" || true
  echo "FAIL $run: the run to the window start did not stop at $window_start ps, see $out/start.log"
  exit 1
fi
window_end=()
if [ "$run" = idle ]; then
  window_end=(--end-ps "$(sed -n 's/^IDLE WINDOW [0-9]* \([0-9]*\) ps.*/\1/p' "$out/end.log")")
fi

# SAIF
# The two counts are removed once the window is written and checked.
status=0
python3 tb/power/saif_activity.py window "$out/start.saif" "$out/end.saif" --start-ps "$window_start" \
  "${window_end[@]}" "${netlist_options[@]}" -o "$out/activity.saif" || status=1
if [ $status -eq 0 ]; then
  python3 tb/power/saif_activity.py check "$out/activity.saif" "${netlist_options[@]}" --list "$out/toggling.txt" \
    || status=1
fi
echo "power-sim $run: build $build_seconds s, simulation $sim_seconds_taken s"
if [ $status -ne 0 ]; then
  echo "FAIL power-sim $run"
  exit 1
fi
rm -f "$out/start.saif" "$out/end.saif"
echo "PASS power-sim $run: $out/activity.saif"
