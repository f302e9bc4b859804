source /opt/signoff/sdc.tcl

# mesh clock
create_clock -name mesh_clk -period 1176 [get_ports mesh_clk]
set_clock_uncertainty -setup 35 [get_clocks mesh_clk]
set_clock_uncertainty -hold 8 [get_clocks mesh_clk]

# fabric clock
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# test controls at their mission values
# scan_mode is low outside the tester, so scan_out is held low, the reset bypass is off, and scan_en reaches
# neither a scan flip-flop nor a clock gate
set_case_analysis 0 [get_ports scan_mode]
# scan_en stops at the scan enable gate in this mode, so holding it low times nothing differently and leaves it
# without a port budget
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM has a typical view only, so its own cell derate is widened to 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads
# A timing view is written without the driver, because the parent's own driving cell is timed there and would
# otherwise be counted twice.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# mesh channels, north edge
set mesh [at_mean_arrival mesh_clk]
set north_in [get_ports {req_valid req_flit[*] srsp_valid srsp_flit[*] snp_credit cmp_credit}]
set north_out [get_ports {req_credit srsp_credit snp_valid snp_flit[*] cmp_valid cmp_flit[*]}]
set_input_delay {*}$mesh -max 470 $north_in
set_input_delay {*}$mesh -min 0 $north_in
set_output_delay {*}$mesh -max 470 $north_out
set_output_delay {*}$mesh -min 0 $north_out

# data ring, west to east
set ring_in [get_ports {ring_in_data[*] ring_in_side[*]}]
set ring_out [get_ports {ring_out_data[*] ring_out_side[*]}]
set_input_delay {*}$mesh -max 650 $ring_in
set_input_delay {*}$mesh -min 0 $ring_in
set_output_delay {*}$mesh -max 650 $ring_out
set_output_delay {*}$mesh -min 0 $ring_out

# AHB-Lite and interrupt, south edge
set fabric [at_mean_arrival hclk]
set ahb_in [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]}]
set ahb_out [get_ports {hrdata[*] hreadyout hresp err_irq}]
set_input_delay {*}$fabric -max 2000 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 2000 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# mesh reset and slice strap, south edge
set mesh_async [get_ports {mesh_rst_n slice_id[*]}]
# mesh_rst_n is synchronized inside and slice_id is a strap that is static after power-up, so both are bounded, not timed to mesh_clk
set_max_delay 1176 -ignore_clock_latency -from $mesh_async
# no hold check on an asynchronous input or a strap
set_false_path -hold -from $mesh_async

# scan inputs, south edge
# scan_in is held low, so the chain heads see a constant in this mode
set_case_analysis 0 [get_ports {scan_in[*]}]

# clock domain crossings
# every crossing passes a two-flop synchronizer or a handshake, so its delay is bounded to one mesh period instead of timed
set_max_delay 1176 -ignore_clock_latency -from [get_clocks mesh_clk] -to [get_clocks hclk]
# bounded crossing, see above
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks mesh_clk]
# a synchronizer has no hold relation to the launching clock
set_false_path -hold -from [get_clocks mesh_clk] -to [get_clocks hclk]
# no hold relation across the crossing, see above
set_false_path -hold -from [get_clocks hclk] -to [get_clocks mesh_clk]
