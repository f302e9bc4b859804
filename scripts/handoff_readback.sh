#!/bin/sh
# each hand-off view read once by the tool that consumes it
set -u
cd "$(dirname "$0")/.."
handoff=${1:?usage: scripts/handoff_readback.sh HANDOFF_DIR [ODB]}
[ -d "$handoff" ] || { echo "readback: no folder $handoff"; exit 1; }
handoff=$(cd "$handoff" && pwd)
variant=$(basename "$handoff")
export READBACK_DIR="$handoff"
export READBACK_ODB="${2:-$PWD/build/pnr/results/asap7/snoop_filter/$variant/6_final.odb}"
export READBACK_OUT="${READBACK_OUT:-$PWD/build/handoff_readback/$variant}"
export READBACK_TECH_LEF="$PWD/build/pnr/platform/asap7/lef/asap7_tech_1x_201209.lef"
mkdir -p "$READBACK_OUT"
failed=0

missing() {
  echo "readback: $1"
  failed=$((failed + 1))
}

# run one reading into its log, print its own lines, and fail on a tool error or on no lines at all
reading() {
  name=$1
  pattern=$2
  shift 2
  log="$READBACK_OUT/$name.log"
  "$@" > "$log" 2>&1
  code=$?
  grep -E "$pattern|^(Error|ERROR)" "$log"
  [ "$code" -eq 0 ] || missing "$name stopped with status $code, see $log"
  grep -qE "$pattern" "$log" || missing "$name: no lines read, see $log"
}

# model less block at every port: earliest and latest output arrival, input setup and hold slack, with the widest port of each
compare_ports() {
  awk -v corner="$1" -v reference="$2" '
    FNR == NR { block[$1] = $3 " " $4; next }
    !($1 in block) { print "ports " corner ": " $1 " not in the block reading"; next }
    {
      split(block[$1], value, " ")
      kind = $2
      count[kind]++
      for (i = 1; i <= 2; i++) {
        difference = $(i + 2) - value[i]
        key = kind i
        if (!(key in low) || difference < low[key]) { low[key] = difference; lowport[key] = $1 }
        if (!(key in high) || difference > high[key]) { high[key] = difference; highport[key] = $1 }
      }
    }
    END {
      split("earliest arrival,latest arrival,setup slack,hold slack", label, ",")
      for (k = 1; k <= 2; k++) {
        kind = k == 1 ? "output" : "input"
        line = sprintf("ports %s: against the %s, %d %ss, model less block:", corner, reference, count[kind], kind)
        for (i = 1; i <= 2; i++) {
          key = kind i
          line = line sprintf(" %s %.1f (%s) to %.1f (%s)%s", label[(k - 1) * 2 + i], low[key], lowport[key], high[key], highport[key], i == 1 ? "," : "")
        }
        print line
      }
    }' "$3" "$4"
}

liberty_list() {
  env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS make --no-print-directory -s -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$PWD/flow/config.mk" WORK_HOME="$PWD/build/pnr" PNR_DIR="$PWD/build/pnr" "print-$1" 2>/dev/null |
    sed -n "s/^$1: //p"
}

# views present
for view in snoop_filter.gds snoop_filter.lef snoop_filter_slow.lib snoop_filter_fast.lib snoop_filter.v snoop_filter.spef \
  snoop_filter.func.sdc snoop_filter.shift.sdc pin_order.txt scan_chains.txt; do
  [ -s "$handoff/$view" ] || missing "$view not in $handoff"
done
[ -s "$READBACK_ODB" ] || missing "no routed database $READBACK_ODB"
echo "readback: $handoff, database $READBACK_ODB"

# layout
reading gds '^gds:' "$PYTHON_EXE" scripts/handoff_readback.py gds "$handoff/snoop_filter.gds"

# abstract, in a one-instance floorplan
reading abstract '^abstract:' env READBACK_STEP=abstract openroad -exit -no_init -threads 2 scripts/handoff_readback.tcl

# pin order against the routed database
reading pins '^pins:' env READBACK_STEP=pins openroad -exit -no_init -threads 2 scripts/handoff_readback.tcl

# timing models beside the block at the same corner
for corner in slow fast; do
  libraries=$(liberty_list "$(echo "$corner" | tr a-z A-Z)_LIB_FILES")
  [ -n "$libraries" ] || missing "no Liberty files for the $corner corner"
  export READBACK_LIBS="$libraries" READBACK_CORNER="$corner"
  export READBACK_SRAM_LIB="$(printf '%s\n' $libraries | grep '/fakeram_256x128\.lib$')"
  reading "block_$corner" "^block $corner:" env READBACK_STEP=block openroad -exit -no_init -threads 2 scripts/handoff_readback.tcl
  reading "model_$corner" "^model $corner:" env READBACK_STEP=model sta -no_init -no_splash -exit scripts/handoff_readback.tcl
  for reference in block nominal; do
    files="$READBACK_OUT/ports_${reference}_$corner.txt $READBACK_OUT/ports_model_$corner.txt"
    for file in $files; do [ -s "$file" ] || missing "no port figures in $file"; done
    [ "$failed" -eq 0 ] || continue
    compare_ports "$corner" "$reference" $files
  done
done

# parasitics and constraints on the netlist, slow corner
export READBACK_LIBS="$(liberty_list SLOW_LIB_FILES)"
reading spef '^Found .*annotated' env READBACK_STEP=spef sta -no_init -no_splash -exit scripts/handoff_readback.tcl
echo "spef: unannotated drivers by name"
sed -n '/unannotated drivers/,/partially unannotated/p' "$READBACK_OUT/spef.log" | grep -v 'annotated drivers' |
  sed 's/[0-9][0-9]*/N/g' | sort | uniq -c
for mode in func shift; do
  log="$READBACK_OUT/constraints_$mode.log"
  reading "constraints_$mode" '^constraints: read ' env READBACK_STEP=constraints READBACK_MODE=$mode \
    sta -no_init -no_splash -exit scripts/handoff_readback.tcl
  messages=$(sed -n "/^constraints: reading $mode/,\$p" "$log" | grep -cE '^(Warning|Error)')
  echo "constraints: $mode, $messages warnings and errors"
  sed -n "/^constraints: reading $mode/,\$p" "$log" | grep -E '^(Warning|Error)' | head -5
done

# netlist: scan cells and chains
reading yosys '^ +[0-9]+ +(cells|SDFH|DFF|fakeram)' sh -c "yosys -q -p 'read_verilog $handoff/snoop_filter.v; \
  tee -q -o $READBACK_OUT/sdfh.txt select -list t:SDFH*; tee -q -o $READBACK_OUT/stat.txt stat' && cat $READBACK_OUT/stat.txt"
reading chains '^netlist:' python3 scripts/handoff_readback.py chains "$handoff/scan_chains.txt" "$READBACK_OUT/sdfh.txt"

# the kit ships behavioural models of its RVT cells only, and the other flavours have the same function
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
sed -e 's/_ASAP7_75t_SL\b/_ASAP7_75t_R/g' -e 's/_ASAP7_75t_L\b/_ASAP7_75t_R/g' "$handoff/snoop_filter.v" > "$READBACK_OUT/netlist_rvt.v"
rm -f "$READBACK_OUT/netlist.vvp"
iverilog -g2012 -s snoop_filter -o "$READBACK_OUT/netlist.vvp" "$READBACK_OUT/netlist_rvt.v" scripts/fakeram_256x128_model.v \
  $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v \
  $cells/asap7sc7p5t_OA_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v > "$READBACK_OUT/icarus.log" 2>&1
code=$?
notes=$(grep -c 'sorry: ifnone' "$READBACK_OUT/icarus.log")
others=$(grep -v 'sorry: ifnone' "$READBACK_OUT/icarus.log" | grep -c .)
if [ "$code" -eq 0 ] && [ -s "$READBACK_OUT/netlist.vvp" ]; then
  echo "netlist: Icarus elaborated snoop_filter, $others messages besides $notes 'sorry: ifnone' notes of the cell models"
else
  grep -v 'sorry: ifnone' "$READBACK_OUT/icarus.log" | head -5
  missing "icarus stopped with status $code, see $READBACK_OUT/icarus.log"
fi

# set and way to macro
reading waymap '^waymap:' python3 scripts/handoff_readback.py waymap "$handoff/snoop_filter.v" rtl

if [ "$failed" -ne 0 ]; then
  echo "readback: $failed readings or views missing"
  exit 1
fi
echo "readback: every view read"
