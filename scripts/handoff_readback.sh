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
rm -f "$READBACK_OUT"/ports_*.txt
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

liberty_list() {
  env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS make --no-print-directory -s -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$PWD/flow/config.mk" WORK_HOME="$PWD/build/pnr" PNR_DIR="$PWD/build/pnr" "print-$1" 2>/dev/null |
    sed -n "s/^$1: //p"
}

# the corner's Liberty with the hand-off stage's copies of the clock gate libraries, as the constraint views
# are written and as the sign-off times shift
gate_liberty() {
  for library in $(liberty_list "$1"); do
    copy="$(dirname "$READBACK_ODB")/handoff_liberty/$(basename "$library")"
    if [ -f "$copy" ]; then echo "$copy"; else echo "$library"; fi
  done
}

# views present
for view in snoop_filter.gds snoop_filter.lef snoop_filter_slow_late.lib snoop_filter_slow_early.lib snoop_filter_fast_late.lib \
  snoop_filter_fast_early.lib snoop_filter.v snoop_filter.spef snoop_filter.func.slow.sdc snoop_filter.func.fast.sdc \
  snoop_filter.shift.slow.sdc snoop_filter.shift.fast.sdc pin_order.txt scan_chains.txt; do
  [ -s "$handoff/$view" ] || missing "$view not in $handoff"
done
[ -s "$READBACK_ODB" ] || missing "no routed database $READBACK_ODB"
echo "readback: $handoff, database $READBACK_ODB"

# READBACK_ONLY=models reads the timing models alone
if [ "${READBACK_ONLY:-}" != models ]; then

# layout
reading gds '^gds:' "$PYTHON_EXE" scripts/handoff_readback.py gds "$handoff/snoop_filter.gds"

# abstract, in a one-instance floorplan
reading abstract '^abstract:' env READBACK_STEP=abstract openroad -exit -no_init -threads 2 scripts/handoff_readback.tcl

# pin order against the routed database
reading pins '^pins:' env READBACK_STEP=pins openroad -exit -no_init -threads 2 scripts/handoff_readback.tcl

fi

# timing models beside the block at the same corner: the late and early models against the block's derated
# analysis, and the writer's nominal model against the block without derates
results=$(dirname "$READBACK_ODB")

# The hand-off stage fits the models' output tables to the block at the constraints' load and at 24 fF, so the
# outputs are also compared at a light and a heavy parent load away from both, each between two points of the
# tables' index, which tests their interpolation too.
export READBACK_LOADS="${READBACK_LOADS:-2 16}"
# the speed grade's constraints, NAME.func.sdc and NAME.shift.sdc
export READBACK_CONSTRAINTS="${READBACK_CONSTRAINTS:-constraints/snoop_filter}"
export READBACK_SDC_LOAD=$(sed -n 's/^set_load \([0-9.]*\) \[all_outputs\]$/\1/p' $READBACK_CONSTRAINTS.func.sdc)
[ -n "$READBACK_SDC_LOAD" ] || missing "no output load in $READBACK_CONSTRAINTS.func.sdc"
for corner in slow fast; do
  libraries=$(liberty_list "$(echo "$corner" | tr a-z A-Z)_LIB_FILES")
  [ -n "$libraries" ] || missing "no Liberty files for the $corner corner"
  export READBACK_LIBS="$libraries" READBACK_CORNER="$corner" READBACK_SDC="$PWD/$READBACK_CONSTRAINTS.func.sdc"
  export READBACK_SRAM_LIB="$(printf '%s\n' $libraries | grep '/fakeram_256x128\.lib$')"
  reading "block_$corner" "^block $corner:" env READBACK_STEP=block openroad -exit -no_init -threads 2 scripts/handoff_readback.tcl
  reading "model_$corner" "^model $corner:" env READBACK_STEP=model READBACK_LABEL=model \
    READBACK_LATE="$handoff/snoop_filter_${corner}_late.lib" READBACK_EARLY="$handoff/snoop_filter_${corner}_early.lib" \
    sta -no_init -no_splash -exit scripts/handoff_readback.tcl
  reading "writer_$corner" "^writer $corner:" env READBACK_STEP=model READBACK_LABEL=writer READBACK_LOADS= \
    READBACK_LATE="$results/handoff_nominal_$corner.lib" READBACK_EARLY="$results/handoff_nominal_$corner.lib" \
    sta -no_init -no_splash -exit scripts/handoff_readback.tcl
  absent=0
  for file in ports_block ports_nominal ports_model ports_writer; do
    [ -s "$READBACK_OUT/${file}_$corner.txt" ] || { missing "no port figures in $READBACK_OUT/${file}_$corner.txt"; absent=1; }
  done
  [ "$absent" -eq 0 ] || continue
  python3 scripts/handoff_readback.py ports "$corner" "models against the block" setup,hold,latest,earliest 1 10 \
    "$READBACK_OUT/ports_block_$corner.txt" "$READBACK_OUT/ports_model_$corner.txt" ||
    missing "the $corner models differ from the block's derated analysis"
  for load in $READBACK_LOADS; do
    if [ -s "$READBACK_OUT/ports_block_${corner}_${load}ff.txt" ] && [ -s "$READBACK_OUT/ports_model_${corner}_${load}ff.txt" ]; then
      python3 scripts/handoff_readback.py ports "$corner" "models against the block at $load fF" latest,earliest 1 10 \
        "$READBACK_OUT/ports_block_${corner}_${load}ff.txt" "$READBACK_OUT/ports_model_${corner}_${load}ff.txt" ||
        missing "the $corner models differ from the block's derated analysis at $load fF"
    else
      missing "no output figures at $load fF in $READBACK_OUT"
    fi
  done
  # The writer's latest arrivals came within 2.3 ps of the block's in run 21, and its checks of the asynchronous
  # inputs keep the clock latency that their bound ignores, so those are shown only.
  python3 scripts/handoff_readback.py ports "$corner" "writer against the block without derates" setup,hold,latest 3 3 \
    "$READBACK_OUT/ports_nominal_$corner.txt" "$READBACK_OUT/ports_writer_$corner.txt" "async in" ||
    missing "the $corner writer's model differs from the block's nominal analysis"
done

if [ "${READBACK_ONLY:-}" = models ]; then
  [ "$failed" -eq 0 ] || { echo "readback: $failed readings or views missing"; exit 1; }
  echo "readback: every model read"
  exit 0
fi

# parasitics and constraints on the netlist, slow corner
export READBACK_LIBS="$(liberty_list SLOW_LIB_FILES)"
reading spef '^Found .*annotated' env READBACK_STEP=spef sta -no_init -no_splash -exit scripts/handoff_readback.tcl
echo "spef: unannotated drivers by name"
sed -n '/unannotated drivers/,/partially unannotated/p' "$READBACK_OUT/spef.log" | grep -v 'annotated drivers' |
  sed 's/[0-9][0-9]*/N/g' | sort | uniq -c

# each constraint view alone on the netlist, against the project's constraints on the database
for corner in slow fast; do
  export READBACK_LIBS="$(gate_liberty "$(echo "$corner" | tr a-z A-Z)_LIB_FILES")" READBACK_CORNER="$corner"
  copies=$(printf '%s\n' $READBACK_LIBS | grep -c '/handoff_liberty/')
  [ "$copies" -eq 3 ] || missing "$copies clock gate libraries of the $corner corner in the hand-off stage's copies, not 3"
  for mode in func shift; do
    grep -q '^source' "$handoff/snoop_filter.$mode.$corner.sdc" && missing "snoop_filter.$mode.$corner.sdc sources another file"
    label="constraints $mode $corner"
    reading "view_${mode}_$corner" "^$label view:" env READBACK_STEP=constraints READBACK_MODE=$mode \
      sta -no_init -no_splash -exit scripts/handoff_readback.tcl
    log="$READBACK_OUT/view_${mode}_$corner.log"
    messages=$(sed -n "/^$label: reading/,\$p" "$log" | grep -cE '^(Warning|Error)')
    echo "$label: $messages warnings and errors in the view"
    sed -n "/^$label: reading/,\$p" "$log" | grep -E '^(Warning|Error)' | head -5
    reading "project_${mode}_$corner" "^$label project:" env READBACK_STEP=project READBACK_MODE=$mode \
      openroad -exit -no_init -threads 2 scripts/handoff_readback.tcl
    view=$(grep "^$label view:" "$READBACK_OUT/view_${mode}_$corner.log" | sed 's/ view:/:/')
    project=$(grep "^$label project:" "$READBACK_OUT/project_${mode}_$corner.log" | sed 's/ project:/:/')
    if [ -n "$view" ] && [ "$view" = "$project" ]; then
      echo "$label: the view's figures equal the project's constraints' on the database"
    else
      missing "$label: the view's figures differ from the project's constraints'"
    fi
  done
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
