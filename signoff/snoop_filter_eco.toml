include = "signoff/snoop_filter.limits.toml"
design = "build/eco/design.json"
# about 60,000 cells with eight SRAMs, so every tool of the sign-off gets three times its usual time
patience = 3

[vars]
variant = "eco"

# the patched RTL's synthesis, for the equivalence check, and the database of the ECO stage
[files]
synth = "build/eco/synth/1_2_yosys.v"
odb = "build/pnr/results/asap7/snoop_filter/$variant/6_final.odb"
gds = "build/pnr/results/asap7/snoop_filter/$variant/6_final.gds"

# release 1.0's final database, which the ECO starts from
[frozen]
start = "build/pnr/results/asap7/snoop_filter/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the corrected-error interrupt mask is added by new cells in free sites, with every cell of release 1.0 where it was, except the 130 gates of the old logic cones that the patch replaced"
# the gates of the old cones, removed by the patch
except = [
  "_73023_", "_73026_", "_73027_", "_73029_", "_73030_", "_73031_", "_73033_", "_73034_", "_73035_", "_73036_",
  "_73037_", "_73038_", "_73039_", "_73040_", "_73041_", "_73042_", "_73043_", "_73044_", "_73045_", "_73046_",
  "_73047_", "_73048_", "_73049_", "_73050_", "_73051_", "_73052_", "_73053_", "_73054_", "_73055_", "_73056_",
  "_73057_", "_73058_", "_73060_", "_73061_", "_73062_", "_73063_", "_73064_", "_73065_", "_73066_", "_73068_",
  "_73069_", "_73070_", "_73071_", "_73072_", "_73073_", "_73074_", "_73303_", "_73306_", "_73307_", "_73308_",
  "_73309_", "_73310_", "_73311_", "_78666_", "_78667_", "_78668_", "_78669_", "_78670_", "_78671_", "_78672_",
  "_78673_", "_78674_", "_78675_", "_78676_", "_78677_", "_78678_", "_78722_", "_78723_", "_78724_", "_78725_",
  "_78726_", "_78800_", "_78804_", "_78806_", "_78807_", "_78808_", "_78809_", "_78810_", "_78811_", "_78812_",
  "_78813_", "_78814_", "_78815_", "_78816_", "_78817_", "_78818_", "_78819_", "_79000_", "_79001_", "_79002_",
  "_79003_", "_79004_", "_79005_", "_79006_", "_79007_", "_79008_", "_79009_", "_79010_", "_79011_", "_79012_",
  "_79014_", "_79015_", "_79016_", "_79018_", "_79019_", "_79020_", "_79021_", "_79022_", "_79023_", "_79024_",
  "_79025_", "_79026_", "_79027_", "_79028_", "_79029_", "_79030_", "_79031_", "_79048_", "_79049_", "_79050_",
  "_79051_", "_79052_", "_79053_", "_79054_", "_83098_", "_83099_", "_83100_", "hold17780", "hold17781",
  "hold17816",
]

# the ECO's own goals on the frozen figures, derived in the plan (Corrected-error interrupt mask)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 436

[[goal]]
figure = "cells_removed"
max = 130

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
