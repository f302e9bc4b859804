# flow additions to the functional constraints
# The flow repairs the shift paths together with the functional ones, so scan_en, scan_mode and scan_in are left
# free here and keep their case analysis only in the sign-off modes. The scan enable net behind scan_en and scan_mode
# then gets a buffer tree, and the scan data paths get hold repair.
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]

# scan, south edge
# The shift mode gives these ports 2 ns at 100 MHz. At the mesh period that budget cannot be met, so the flow
# times them with 400 ps outside and the shift mode's hold budget of 0.
set scan_mesh_in [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$mesh -max 400 $scan_mesh_in
set_input_delay {*}$mesh -min 0 $scan_mesh_in
set_input_delay {*}$fabric -max 400 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
# scan_en is timed against the clock of each chain that it enables, as in shift. Across the crossing bounds, its
# tree to the hclk chain missed by 179 ps after the tree (run 36), a path that no test clocks.
set_input_delay {*}$fabric -max 400 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks mesh_clk] -through [get_ports scan_en] -to [get_clocks hclk]
set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks mesh_clk]
set scan_mesh_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$mesh -max 400 $scan_mesh_out
set_output_delay {*}$mesh -min 0 $scan_mesh_out
set_output_delay {*}$fabric -max 400 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]
# scan_mode is set before a test and held through it, and both sign-off modes hold it constant, so none of its
# paths is timed here. Left timed, it met scan_out[15] of the hclk chain through the mesh-to-hclk bound (-202 ps
# after the tree, run 36), and the scan enable net is timed from scan_en alone.
set_false_path -from [get_ports scan_mode]
