# ============================================================================
# global_route.tcl: global routing and timing repair on its wires
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 7_clock_tree $repair_corners
read_timing 1 1
dict for {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
unset_dont_use $hold_cells
keep_scan_enable_tree

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Routing works on its overflow for more rounds than by default, and the
# stage stops if any is left, so that detailed routing never starts on a
# congested route.
route_globally 8_global_route_first -allow_congestion -congestion_iterations $route_iterations
estimate_parasitics -global_routing
figure "on the first global route"
report_corners 8_global_route_first

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# The repaired nets are routed again from scratch rather than patched, so
# that the saved guides are those of one clean route.
set overflow [route_globally 8_global_route -allow_congestion -congestion_iterations $route_iterations]
if {$overflow != 0} {
    error "global routing left an overflow of $overflow"
}
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

figure "after repair"
report_corners 8_global_route
lassign [utilization] cells free ratio
figure [format "utilization            %.1f um2 over %.1f um2, %.1f %%" $cells $free [expr {100 * $ratio}]]

save_stage 8_global_route
