# ============================================================================
# detail_route.tcl: detailed routing, hold on extracted wires, fill
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 8_global_route $repair_corners
read_timing 1 1
unset_dont_use $hold_cells
keep_scan_enable_tree

lassign [split $signal_layers -] bottom_layer top_layer

proc route {} {
    global bottom_layer top_layer report_dir
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $report_dir/9_detail_route.drc.rpt -verbose 1
}

# Each corner reads the extracted parasitics on its own.
proc extract_all {} {
    global platform_dir build_dir repair_corners
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/9_detail_route.spef
    foreach corner [dict keys $repair_corners] {
        read_spef -corner $corner $build_dir/9_detail_route.spef
    }
}

proc worst_hold {} {
    global repair_corners
    set worst 1.0
    foreach corner [dict keys $repair_corners] {
        set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] min])}]
    }
    expr {1e12 * $worst}
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

route
extract_all
figure "extracted, first route"
report_corners 9_detail_route_first

# ----------------------------------------------------------------------------
# Hold on extracted wires
# ----------------------------------------------------------------------------

# Extracted wires read hold up to 9 ps worse than the global routes did. An
# end under the margin is repaired on them, and the new cells are placed
# and routed.
if {[worst_hold] < $hold_margin} {
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    route
    extract_all
    figure "extracted, after hold repair"
    report_corners 9_detail_route_repaired
}

# The kit has no antenna rules and no diode cell, so the check is only
# recorded.
check_antennas -report_file $report_dir/9_detail_route.antenna.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill cells carry only the rails, so they go in after routing. Decap cells
# are left out, since their metal could break spacing to the wires. Each
# threshold voltage has fill cells of its own implant.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set violations 0
if {[file exists $report_dir/9_detail_route.drc.rpt]} {
    set channel [open $report_dir/9_detail_route.drc.rpt]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type:*" $line]} { incr violations }
    }
    close $channel
}
figure "router violations      $violations"

# Extraction may drop the router's patches from the database, so the last
# one follows the save.
save_stage 9_detail_route

extract_all
figure "extracted, final"
report_corners 9_detail_route
report_clock_skew -digits 1 > $report_dir/9_detail_route.skew.rpt
lassign [utilization] cells free ratio
figure [format "utilization            %.1f um2 over %.1f um2, %.1f %%" $cells $free [expr {100 * $ratio}]]
