#!/usr/bin/env bash
# Four-state reset simulation of a gate-level netlist
# Usage: run_xprop.sh NETLIST RUN_FOLDER
set -uo pipefail

verdict() {
  echo "$1"
  exit "$2"
}

[ $# -eq 2 ] || verdict "XPROP FAIL usage: run_xprop.sh NETLIST RUN_FOLDER" 2
netlist=$1
run=$2
here=$(cd "$(dirname "$0")" && pwd)
[ -n "${FLOW_HOME:-}" ] || verdict "XPROP FAIL FLOW_HOME is not set" 1
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
time_limit=${XPROP_TIME_LIMIT:-600}

[ -s "$netlist" ] || verdict "XPROP FAIL missing netlist $netlist" 1
command -v iverilog > /dev/null && command -v vvp > /dev/null || verdict "XPROP FAIL iverilog or vvp not on PATH" 1
cells=("$stdcell"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v "$stdcell/empty.v")
for file in "${cells[@]}" "$here/xprop_tb.v" "$here/cells_tb.v" "$here/fakeregfile_models.v"; do
  [ -s "$file" ] || verdict "XPROP FAIL missing $file" 1
done
mkdir -p "$run" || verdict "XPROP FAIL cannot make $run" 1
start=$(date +%s)

# Cell models
# The kit ships Verilog for the RVT flavour only, and the L and SL cells have the same functions.
# empty.v gives the tap, filler and decap cells, which have no ports.
timeout 120 iverilog -g2012 -o "$run/cells.vvp" -s xprop_cells_tb \
  "$here/cells_tb.v" "$here/fakeregfile_models.v" "${cells[@]}" > "$run/cells_compile.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$run/cells_compile.log" | tail -20; verdict "XPROP FAIL cell model compile" 1; }
timeout 60 vvp -n "$run/cells.vvp" > "$run/cells.log" 2>&1
status=$?
grep "^CELLS" "$run/cells.log"
if [ "$status" -ne 0 ] || [ "$(grep "^CELLS" "$run/cells.log" | tail -1 | cut -d' ' -f2)" != PASS ]; then
  verdict "XPROP FAIL cell models do not propagate X as expected (status $status)" 1
fi

# Netlist
sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$netlist" > "$run/netlist_rvt.v" \
  || verdict "XPROP FAIL cannot rewrite $netlist" 1
grep -q "^module adige_lmon\b" "$run/netlist_rvt.v" || verdict "XPROP FAIL no module adige_lmon in $netlist" 1
timeout 600 iverilog -g2012 -o "$run/xprop.vvp" -s xprop_tb \
  "$here/xprop_tb.v" "$run/netlist_rvt.v" "$here/fakeregfile_models.v" "${cells[@]}" \
  > "$run/compile.log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
  grep -v "sorry: ifnone" "$run/compile.log" | tail -20
  verdict "XPROP FAIL compile (status $status)" 1
fi
compiled=$(date +%s)

# Simulation
timeout "$time_limit" vvp -n "$run/xprop.vvp" > "$run/xprop.log" 2>&1
status=$?
finished=$(date +%s)
grep -v "^XPROP" "$run/xprop.log" | tail -20
echo "compile $((compiled - start)) s, simulation $((finished - compiled)) s"
last=$(grep "^XPROP" "$run/xprop.log" | tail -1)
if [ "$status" -eq 124 ]; then
  verdict "XPROP FAIL time-out after $time_limit s" 1
fi
if [ "$status" -ne 0 ] || [ "$last" != "XPROP PASS" ]; then
  verdict "${last:-XPROP FAIL no verdict} (simulator status $status)" 1
fi
verdict "XPROP PASS" 0
