#!/bin/bash
set -euo pipefail

if [ $# -lt 1 ] || [ -z "$1" ]; then
  echo "usage: xreset.sh OUT_DIR [rtl/FILE.sv=REPLACEMENT ...]" >&2
  exit 1
fi
cd "$(dirname "$0")/../.."
out=$1
shift
mkdir -p "$out"
rm -f "$out"/*.log "$out/sim" "$out/cpa_top_elaborated.v"

# SOURCES
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/cpa_top.json)
for swap in "$@"; do
  original=${swap%%=*}
  case " $files " in
    *" $original "*) files=$(echo " $files " | sed "s| $original | ${swap#*=} |") ;;
    *) echo "xreset: $original is not a file of cpa_top" >&2; exit 1 ;;
  esac
done

# ELABORATION
# XRESET_DEFINES adds macro definitions (the C0 stepping's -DCPA_FINE_CLOCK_GATES). XRESET_SOURCES, when set, names netlists and cell models to simulate in place of the RTL. Otherwise Yosys
# elaborates the RTL and writes it out as plain Verilog, because Icarus cannot index a multi-dimensional
# packed array by a variable (the expander's lane buffer does). Only proc runs, with no optimisation, and the
# SRAM models and the clock gate model stay as they are.
if [ -n "${XRESET_SOURCES:-}" ]; then
  design=($XRESET_SOURCES)
else
  macros="fakeram7_256x32 fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64 ICGx1_ASAP7_75t_R"
  blackboxes=$(for m in $macros; do printf -- '--blackboxed-module %s ' "$m"; done)
  yosys -m slang -q -l "$out/elaborate.log" -p "read_slang ${XRESET_DEFINES:-} --keep-hierarchy --ignore-assertions --top cpa_top \
    $blackboxes $files model/ram/*.sv tb/scan/ICGx1_ASAP7_75t_R.v; setattr -unset init; hierarchy -top cpa_top; \
    proc; write_verilog -noattr $out/cpa_top_elaborated.v"
  design=("$out/cpa_top_elaborated.v")
fi

# Cells that write_verilog leaves as instances ($bwmux) take their models from the Yosys library.
iverilog -g2012 -o "$out/sim" -s cpa_xreset_tb "${design[@]}" "$(yosys-config --datdir)/simlib.v" model/ram/*.sv \
  tb/scan/ICGx1_ASAP7_75t_R.v tb/xreset/cpa_xreset_tb.sv

# CASES
status=0
for test_case in both core ahb; do
  start=$(date +%s)
  if ! vvp -n "$out/sim" +case=$test_case > "$out/$test_case.log" 2>&1; then
    echo "FAIL $test_case: the simulator stopped with an error" >> "$out/$test_case.log"
  fi
  grep -E '^(FAIL|xreset )|ERROR|error' "$out/$test_case.log" | head -n 20 || true
  if grep -qx "XRESET PASS $test_case" "$out/$test_case.log" && ! grep -qE 'ERROR|error' "$out/$test_case.log"; then
    echo "PASS xreset $test_case ($(( $(date +%s) - start )) s)"
  else
    echo "FAIL xreset $test_case, see $out/$test_case.log"
    status=1
  fi
done
exit $status
