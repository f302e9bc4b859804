include = "signoff/snoop_filter.limits.toml"
design = "design.json"
# about 60,000 cells with eight SRAMs, so every tool of the sign-off gets three times its usual time
patience = 3

[vars]
variant = "base"

[files]
synth = "build/pnr/results/asap7/snoop_filter/$variant/1_2_yosys.v"
odb = "build/pnr/results/asap7/snoop_filter/$variant/6_final.odb"
gds = "build/pnr/results/asap7/snoop_filter/$variant/6_final.gds"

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


# crossings
[[crossing]]
scheme = "reset"
from = ["mesh_rst_n"]
to = ["u_mesh_reset_sync.stage1_q", "u_mesh_reset_sync.stage2_q", "u_regs.u_hclk_mesh_reset_sync.stage1_q", "u_regs.u_hclk_mesh_reset_sync.stage2_q"]
reason = "the asynchronous mesh reset reaches only the two-flop reset synchronizers of mesh_clk and hclk"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "slice number strap, stable whenever mesh_rst_n is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_mesh.entry_acknowledge", "u_regs.u_mesh.err_pending", "u_regs.u_mesh.err_action", "u_regs.u_mesh.inject_acknowledge", "u_regs.u_mesh.mesh_ready", "u_regs.u_mesh.reg_acknowledge"]
reason = "handshake acknowledges and quasi-static levels of the mesh domain, each into a two-flop synchronizer on hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_fabric.reg_request", "u_regs.u_fabric.inject_request", "u_regs.u_fabric.entry_request"]
gated_by = ["init_active"]
reason = "four-phase handshake requests of the fabric domain, each into a two-flop synchronizer on mesh_clk, whose mesh-domain reset also covers the directory initialization"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_fabric.reg_write", "u_regs.u_fabric.reg_write_data", "u_regs.u_fabric.reg_index", "u_regs.u_fabric.inject_target_q", "u_regs.u_fabric.entry_clear", "u_regs.u_fabric.entry_target_q"]
reason = "held by the fabric domain while its request is up, and loaded by the mesh domain on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_mesh.reg_read_data", "u_regs.u_mesh.entry_data"]
reason = "held by the mesh domain while its acknowledge is up, and loaded by the fabric domain on the synchronized acknowledge"

# netlist structure
[[allow]]
what = "constant_output"
names = ["cmp_flit[39]", "cmp_flit[40]", "cmp_flit[41]", "cmp_flit[42]", "cmp_flit[43]", "cmp_flit[44]", "cmp_flit[45]", "cmp_flit[46]", "cmp_flit[47]", "cmp_flit[48]", "cmp_flit[49]", "cmp_flit[50]", "cmp_flit[51]", "cmp_flit[52]", "cmp_flit[53]", "cmp_flit[54]", "cmp_flit[55]", "cmp_flit[56]", "cmp_flit[57]", "cmp_flit[58]", "cmp_flit[59]", "cmp_flit[60]", "cmp_flit[61]", "cmp_flit[62]", "cmp_flit[63]", "cmp_flit[69]", "cmp_flit[70]", "cmp_flit[71]"]
reason = "reserved completion payload bits 63:39 are sent as 0, and so is the parity of the all-zero bytes 5 to 7"

[[allow]]
what = "constant_output"
names = ["cmp_flit[32]"]
reason = "bit 4 of a completion's transaction id is 0 because request entries are numbered below 16 with TXN_ENTRIES at 12"

[[allow]]
what = "constant_output"
names = ["snp_flit[3]", "snp_flit[62]", "snp_flit[63]"]
reason = "snoop kinds are 1 to 5, so kind bit 3 is 0, and bits 62 and 63 are reserved and sent as 0"

[[allow]]
what = "constant_output"
names = ["snp_flit[14]"]
reason = "bit 4 of a snoop's transaction id is 0 because request entries are numbered below 16 and recall entries 32 to 43 with TXN_ENTRIES at 12"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite IDLE and BUSY both need no action, so only htrans[1] decides whether a transfer is taken"

[[allow]]
what = "unread_input"
names = ["hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every writable register field lies in hwdata[12:0]"

[[fault]]
patch = "tests/cases/xcheck/unreset_credit_count.patch"
command = "scripts/xcheck.sh"
says = "XCHECK FAIL"

[[fault]]
name = "broken_scan_chain"
build = "openroad -exit -no_init tests/cases/scan/break_chain.tcl"
command = "SCAN_OUT=build/scan-fault scripts/scan_shift.sh"
says = "SCAN FAIL"
needs = ["build/pnr/results/asap7/snoop_filter/base/3_place.odb", "build/pnr/results/asap7/snoop_filter/base/scan_chains.txt"]

[[fault]]
name = "slvt_heavy_placement"
build = "openroad -exit -no_init tests/cases/size/swap_to_slvt.tcl"
command = "scripts/check_size.sh"
says = "SIZE FAIL"
needs = ["build/pnr/results/asap7/snoop_filter/base/3_place.odb"]
