read_db $::env(SCAN_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_OUT)/netlist.v
