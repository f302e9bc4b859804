#!/bin/sh
# four-state reset check in Icarus on the RTL as Yosys elaborates it: no control output unknown after reset
set -eu
cd "$(dirname "$0")/.."
out=${XCHECK_OUT:-build/xcheck}
mkdir -p "$out"
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
design=${XCHECK_DESIGN:-design.json}
files="$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") $*"

# Icarus cannot read the RTL's SystemVerilog, so it runs the design after Yosys elaboration
yosys -q -l "$out/yosys.log" -p "read_liberty -lib $lib/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib; \
  read_liberty -lib $lib/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz; read_liberty -lib $lib/fakeram_256x128.lib; \
  read_slang --ignore-assertions $files; hierarchy -top snoop_filter; proc; bwmuxmap; opt_clean; write_verilog -noattr $out/rtl.v"

iverilog -g2012 -o "$out/xcheck.vvp" -s sf_xcheck_tb "$out/rtl.v" scripts/xcheck_tb.sv scripts/fakeram_256x128_model.v \
  $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v 2>"$out/compile.log" || { cat "$out/compile.log"; exit 1; }
vvp -n "$out/xcheck.vvp" >"$out/run.log"
cat "$out/run.log"
grep -q "^XCHECK PASS" "$out/run.log"
