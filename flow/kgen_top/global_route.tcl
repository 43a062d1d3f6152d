# ============================================================================
# global_route.tcl: global routing and timing repair of kgen_top
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] session.tcl]

open_stage 7_clock_tree {ss ff}
read_timing 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set_wire_rc -clock -layer $clock_estimate_layer
global_route -congestion_report_file $build_dir/reports/8_global_route.congestion.rpt -verbose

estimate_parasitics -global_routing
report_setup 8_global_route.before_repair -global_routing
report_hold 8_global_route.before_repair

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/8_global_route.congestion.rpt

report_setup 8_global_route -global_routing
report_hold 8_global_route
report_clock_arrivals 8_global_route
report_design_area

save_stage 8_global_route
