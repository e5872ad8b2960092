#!/usr/bin/env bash
# Scan shift simulation of a stitched or finished netlist
# Usage: run_shift.sh NETLIST CHAIN_TABLE RUN_FOLDER [verilator|icarus]
set -euo pipefail

netlist=$1
table=$2
run=$3
simulator=${4:-verilator}
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7

for file in "$netlist" "$table"; do
  if [ ! -s "$file" ]; then
    echo "SCAN SHIFT FAIL missing $file"
    exit 1
  fi
done
mkdir -p "$run"

# Lengths and polarities
# The stitching table has no inversions column because the stitched netlist has no inverter on a scan
# path, so there the flop count gives the polarity. The check's table of a finished database has one.
: > "$run/lengths.hex"
: > "$run/inversions.hex"
awk -F '\t' -v lengths="$run/lengths.hex" -v inversions="$run/inversions.hex" '
  NR == 1 { for (i = 1; i <= NF; i++) column[$i] = i; next }
  column["length"] && $column["length"] ~ /^[0-9]+$/ {
    polarity = column["inversions"] ? $column["inversions"] : $column["length"]
    printf "%x\n", $column["length"] > lengths
    printf "%x\n", polarity > inversions
  }' "$table"
if [ "$(wc -l < "$run/lengths.hex")" != 16 ] || [ "$(wc -l < "$run/inversions.hex")" != 16 ]; then
  echo "SCAN SHIFT FAIL $table does not list 16 chains"
  exit 1
fi

start=$(date +%s)

case $simulator in
  verilator)
    # Cell models from the kit's Liberty
    # The kit's Verilog models are UDP tables, on which Verilator lets a flop see its neighbour's new
    # value in the same edge, so the functions come from the slow-corner Liberty of every flavour instead.
    # That conversion drops the ICG, which gets a model of our own.
    libraries=""
    for flavour in LVT RVT SLVT; do
      for group in AO INVBUF OA SIMPLE; do
        libraries+=" $(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz)"
      done
      libraries+=" $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib"
    done
    script=""
    for library in $libraries; do
      script+="read_liberty -ignore_miss_func $library; "
    done
    TMPDIR=/tmp yosys -q -p "${script} write_verilog -noattr $run/cells.v" > "$run/cells.log" 2>&1 \
      || { tail -20 "$run/cells.log"; echo "SCAN SHIFT FAIL cell models"; exit 1; }

    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
      --top-module scan_shift_tb --Mdir "$run/obj_dir" -o shift_sim \
      "$here/scan_shift_tb.sv" "$netlist" "$run/cells.v" "$here/icg_model.v" \
      "$project"/rtl/models/fakeregfile_*.sv \
      > "$run/compile.log" 2>&1 || { tail -20 "$run/compile.log"; echo "SCAN SHIFT FAIL compile"; exit 1; }
    command=("$run/obj_dir/shift_sim")
    ;;
  icarus)
    # Netlist on the kit's Verilog models
    # The kit ships them for the RVT flavour only, and the L and SL cells have the same function.
    sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$netlist" > "$run/netlist_rvt.v"
    iverilog -g2012 -o "$run/shift.vvp" -s scan_shift_tb \
      "$here/scan_shift_tb.sv" "$run/netlist_rvt.v" \
      "$project"/rtl/models/fakeregfile_*.sv \
      "$platform"/verilog/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v \
      > "$run/compile.log" 2>&1 || { tail -20 "$run/compile.log"; echo "SCAN SHIFT FAIL compile"; exit 1; }
    command=(vvp -n "$run/shift.vvp")
    ;;
  *)
    echo "SCAN SHIFT FAIL unknown simulator $simulator"
    exit 1
    ;;
esac
compiled=$(date +%s)

# Shift
status=0
timeout 1500 "${command[@]}" +lengths="$run/lengths.hex" +inversions="$run/inversions.hex" \
  > "$run/shift.log" 2>&1 || status=$?
finished=$(date +%s)
grep -v "^shift " "$run/shift.log" | head -15 || true
echo "$simulator: compile $((compiled - start)) s, shift $((finished - compiled)) s"
if [ "$status" -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$run/shift.log"; then
  echo "SCAN SHIFT FAIL (simulator status $status)"
  exit 1
fi
