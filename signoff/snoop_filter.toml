include = "signoff/snoop_filter.limits.toml"
design = "design.json"

[files]
synth = "build/pnr/results/asap7/snoop_filter/base/1_2_yosys.v"
odb = "build/pnr/results/asap7/snoop_filter/base/6_final.odb"
gds = "build/pnr/results/asap7/snoop_filter/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/snoop_filter.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snoop_filter.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped and stitched into 16 chains by the flow after synthesis"

[[fault]]
patch = "tests/cases/xcheck/unreset_credit_count.patch"
command = "scripts/xcheck.sh"
says = "XCHECK FAIL"

[[fault]]
name = "broken_scan_chain"
build = "openroad -exit -no_init tests/cases/scan/break_chain.tcl"
command = "SCAN_RESULTS=build/scan-fault SCAN_OUT=build/scan-fault/sim scripts/scan_shift.sh"
says = "SCAN FAIL"
needs = ["build/pnr/results/asap7/snoop_filter/base/3_place.odb", "build/pnr/results/asap7/snoop_filter/base/scan_chains.txt"]
