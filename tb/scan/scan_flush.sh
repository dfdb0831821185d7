#!/bin/bash
set -euo pipefail

if [ $# -lt 3 ] || [ -z "$2" ]; then
  echo "usage: scan_flush.sh LEVEL OUT_DIR NETLIST [NETLIST ...]" >&2
  exit 1
fi
cd "$(dirname "$0")/../.."
level=$1
out=$2
shift 2
netlists=("$@")
mkdir -p "$out"
rm -rf "$out"/chains.* "$out"/dut.svh "$out"/*.log "$out"/verilator "$out"/icarus_sim
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || { echo "FAIL $level: netlist $netlist not found"; exit 1; }
done

# CELL MODELS
# read_liberty models every cell of the three Vt flavours at the typical corner, flops included. It leaves
# out the clock gate, whose model is in tb/scan.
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
  echo "FAIL $level: found $count of the 15 Liberty files for the cell models"
  exit 1
fi
yosys -q -l "$out/cells.log" -p "$reads write_verilog -noattr $out/cells.v"
sources=("$out/cells.v" tb/scan/ICGx1_ASAP7_75t_R.v model/ram/*.sv "${netlists[@]}" tb/scan/scan_flush_tb.sv)

# TRACE
trace=0
python3 tb/scan/scan_chains.py --top "$level" --out "$out" "${netlists[@]}" > "$out/trace.log" 2>&1 || trace=1

# SIMULATION
# Verilator runs two-state from a random start, and Icarus four-state from X, so that an undriven or
# uninitialised bit on a chain shows as X. Both run at once, on three threads in all.
start=$(date +%s)
(
  verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --x-assign unique --x-initial unique -CFLAGS -O0 --top-module scan_flush_tb -Mdir "$out/verilator" -o sim \
    -I"$out" "${sources[@]}" > "$out/verilator_build.log" 2>&1 &&
  "$out/verilator/sim" +verilator+rand+reset+2 +verilator+seed+5 > "$out/verilator.log" 2>&1
) || echo "FAIL the Verilator build or run stopped with an error" >> "$out/verilator.log" &
(
  iverilog -g2012 -o "$out/icarus_sim" -s scan_flush_tb -I"$out" "${sources[@]}" > "$out/icarus_build.log" 2>&1 &&
  vvp -n "$out/icarus_sim" > "$out/icarus.log" 2>&1
) || echo "FAIL the Icarus build or run stopped with an error" >> "$out/icarus.log" &
wait
seconds=$(( $(date +%s) - start ))

# VERDICT
# A chain passes only when it was traced and both simulators return its pattern at the traced length.
chains=$(sed -n 's/^localparam int CHAINS = \([0-9]*\);$/\1/p' "$out/chains.svh" 2>/dev/null || true)
status=$trace
if [ -z "$chains" ]; then
  echo "FAIL $level: no chain table"
  cat "$out/trace.log"
  exit 1
fi
for simulator in verilator icarus; do
  if ! grep -qE '^SCAN FLUSH (PASS|FAIL)' "$out/$simulator.log"; then
    echo "FAIL $level: $simulator gave no result, see $out/$simulator.log"
    status=1
  fi
done
for ((index = 0; index < chains; index++)); do
  verilator=$(grep -m 1 "^[A-Z]* chain $index:" "$out/verilator.log" || echo "FAIL chain $index: no result")
  icarus=$(grep -m 1 "^[A-Z]* chain $index:" "$out/icarus.log" || echo "FAIL chain $index: no result")
  traced=$(grep -m 1 "^FAIL chain $index:" "$out/trace.log" || true)
  if [ -z "$traced" ] && [[ $verilator == PASS* ]] && [[ $icarus == PASS* ]]; then
    echo "PASS $level chain $index:${verilator#*:}"
  else
    status=1
    echo "FAIL $level chain $index"
    [ -z "$traced" ] || echo "  trace:${traced#*:}"
    [[ $verilator == PASS* ]] || echo "  verilator:${verilator#*:}"
    [[ $icarus == PASS* ]] || echo "  icarus:${icarus#*:}"
  fi
done
grep -E '^FAIL [0-9]+ scan flops|^FAIL (no module|scan_in)' "$out/trace.log" | sed "s/^FAIL /FAIL $level: /" || true
grep '^scan_chains:' "$out/trace.log" || true
echo "$level: builds and simulations took $seconds s"
exit $status
