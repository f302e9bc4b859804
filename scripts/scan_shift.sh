#!/bin/sh
# scan shift simulation of the stitched netlist: a random pattern through every chain in shift mode
set -eu
cd "$(dirname "$0")/.."
results=${SCAN_RESULTS:-build/pnr/results/asap7/snoop_filter/base}
out=${SCAN_OUT:-build/scan}
mkdir -p "$out"
export SCAN_ODB="${SCAN_ODB:-$results/3_place.odb}"
export SCAN_OUT="$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

openroad -exit -no_init scripts/scan_netlist.tcl > "$out/netlist.log" 2>&1 || { cat "$out/netlist.log"; exit 1; }
cp "$results/scan_chains.txt" "$out/chains.txt"

# the kit ships behavioural models of its RVT cells only, and the other flavours have the same function
sed -e 's/_ASAP7_75t_SL\b/_ASAP7_75t_R/g' -e 's/_ASAP7_75t_L\b/_ASAP7_75t_R/g' "$out/netlist.v" > "$out/netlist_rvt.v"

iverilog -g2012 -o "$out/scan.vvp" -s sf_scan_tb "$out/netlist_rvt.v" scripts/scan_shift_tb.sv scripts/fakeram_256x128_model.v \
  $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v \
  $cells/asap7sc7p5t_OA_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v 2> "$out/compile.log" || { grep -v "sorry: ifnone" "$out/compile.log"; exit 1; }
(cd "$out" && vvp -n scan.vvp > run.log)
cat "$out/run.log"
grep -q "^SCAN PASS" "$out/run.log"
