# ============================================================================
# detail_route.tcl: detailed routing of kgen_top
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] session.tcl]

open_stage 8_global_route {ss ff}
read_timing 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Signals stop at M7, so M8 and M9 carry the supply alone.
set layers [split $signal_layers -]
detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
    -output_drc $build_dir/reports/9_detail_route.drc.rpt -verbose 1

check_antennas -report_file $build_dir/reports/9_detail_route.antenna.rpt

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# The database is saved before extraction, which drops the router's patches.
save_stage 9_detail_route

# Faults that the router left stop the extraction. The stage's timing is a
# report, so they are let through here, and the final stage extracts for
# hand-off without that leave. The timer sees the extracted wires only once
# they are read back.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $build_dir/9_detail_route.spef
read_spef $build_dir/9_detail_route.spef
report_setup 9_detail_route {}
report_hold 9_detail_route
report_clock_arrivals 9_detail_route
