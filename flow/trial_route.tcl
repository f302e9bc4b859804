read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(FASTROUTE_TCL)

# two congestion iterations are enough to show where the placement overflows
global_route -congestion_report_file $::env(REPORTS_DIR)/trial_route_congestion.rpt -allow_congestion -congestion_iterations 2 -verbose
