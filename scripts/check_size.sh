#!/bin/sh
# placed instance count and SLVT share of the placed database
set -eu
cd "$(dirname "$0")/.."
export SIZE_ODB=${1:-build/pnr/results/asap7/snoop_filter/base/3_place.odb}
log=$(mktemp)
openroad -exit -no_init scripts/check_size.tcl > "$log" 2>&1 || true
grep -E "^(placed|SLVT|SIZE)|ERROR" "$log" || true
grep -q "^SIZE PASS" "$log"
