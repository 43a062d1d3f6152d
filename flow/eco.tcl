# ============================================================================
# eco.tcl: repair round on the routed database
# ============================================================================

# The partition's session is opened here. The top's ECO opens its own and
# then sources this file for the round.
if {![info exists eco_session]} {
    source [file join [file dirname [info script]] common.tcl]
    # A fixed count, so that runs repeat exactly
    set threads 4
    set_thread_count $threads

    load_stage 9_detail_route $repair_corners
    read_timing 1 1
    dict for {layer share} $route_adjustments {
        set_global_routing_layer_adjustment $layer $share
    }
    unset_dont_use $hold_cells
    keep_scan_enable_tree
}

set eco_start [clock seconds]
set figures_by_tag {}
set block     [ord::get_db_block]
set eco_dir   $build_dir/reports
file mkdir $eco_dir
lassign [split $signal_layers -] bottom_layer top_layer

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# One SPEF a corner, each read for its own corner alone. The rules hold a
# single model, so the files differ only in name.
proc extract_corners {args} {
    global platform_dir build_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$args
    foreach scene [sta::scenes] {
        set corner [$scene name]
        write_spef $build_dir/10_eco.$corner.spef
        read_spef -corner $corner $build_dir/10_eco.$corner.spef
    }
}

# Slack at every corner and the limit counts, into the figures under a tag
proc record_timing {tag} {
    global eco_dir figures_by_tag
    set report $eco_dir/10_eco_$tag.timing.rpt
    file delete $report
    foreach scene [sta::scenes] {
        set corner [$scene name]
        foreach {delay side} {max setup min hold} {
            dict set figures_by_tag $tag "$corner $side WNS" \
                [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene $delay]}]]
            dict set figures_by_tag $tag "$corner $side TNS" \
                [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $delay]}]]
            report_checks -corner $corner -path_delay $delay -group_path_count 5 \
                -fields {slew cap fanout} -digits 1 >> $report
        }
    }
    dict set figures_by_tag $tag "setup failing ends"   [sta::endpoint_violation_count max]
    dict set figures_by_tag $tag "hold failing ends"    [sta::endpoint_violation_count min]
    dict set figures_by_tag $tag "slew violations"      [sta::max_slew_violation_count]
    dict set figures_by_tag $tag "load violations"      [sta::max_capacitance_violation_count]
    dict set figures_by_tag $tag "fanout violations"    [sta::max_fanout_violation_count]
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# Worst slack over the corners, in ps
proc worst_corner_slack {delay} {
    set worst 1.0
    foreach scene [sta::scenes] {
        set worst [expr {min($worst, [sta::worst_slack_scene $scene $delay])}]
    }
    expr {1e12 * $worst}
}

# Violations in a report of the router
proc count_violations {report} {
    if {![file exists $report]} {
        error "no violation report $report"
    }
    set channel [open $report]
    set count 0
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type:*" $line]} { incr count }
    }
    close $channel
    return $count
}

# Master, origin, orientation and pin nets of every cell
proc cell_snapshot {} {
    global block
    set cells {}
    foreach inst [$block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set cells [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $cells
}

# Detailed wires of signal nets
proc destroy_wires {nets} {
    set count 0
    foreach net $nets {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# Nets named in the router's messages, by net name or by instance pin
proc named_nets {lines} {
    global block
    set nets {}
    foreach line $lines {
        foreach word [regexp -all -inline {[^\s,;:()'"]+} $line] {
            set net [$block findNet $word]
            if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word - inst_name pin_name]} {
                set inst [$block findInst $inst_name]
                if {$inst ne "NULL"} {
                    set iterm [$inst findITerm $pin_name]
                    if {$iterm ne "NULL"} { set net [$iterm getNet] }
                }
            }
            if {$net ne "NULL"} { lappend nets $net }
        }
    }
    lsort -unique $nets
}

# The router can stop with DRT-1231, a pin without an access point, on nets
# that the round did not touch. The wires of the nets that it names are then
# destroyed too and it runs again. If it names none, or stops a second
# time, every signal wire goes and the guides stay.
proc route_round {} {
    global eco_dir bottom_layer top_layer block
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        set log $eco_dir/10_eco.route$attempt.log
        log_begin $log
        set failed [catch {
            detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
                -output_drc $eco_dir/10_eco.drc.rpt -verbose 1
        } message]
        log_end
        if {!$failed} {
            return $attempt
        }
        set channel [open $log]
        set access [lsearch -all -inline -regexp [split [read $channel] "\n"] {DRT-1231|access point}]
        close $channel
        if {![llength $access] && ![regexp {DRT-1231|access point} $message]} {
            error $message
        }
        set nets [named_nets [concat $access [list $message]]]
        if {$attempt == 1 && [llength $nets]} {
            puts "router stopped on pin access, wires of [llength $nets] more nets destroyed"
        } else {
            set nets [$block getNets]
            puts "router stopped on pin access, every signal wire destroyed"
        }
        destroy_wires $nets
    }
    error "detailed routing stopped on pin access three times"
}

# ----------------------------------------------------------------------------
# Before the round
# ----------------------------------------------------------------------------

# Faults left by the router must not stop the report of what came in.
extract_corners -allow_connection_faults
record_timing before
drt::check_drc -output_file $eco_dir/10_eco_before.drc.rpt
dict set figures_by_tag before "router violations" [count_violations $eco_dir/10_eco_before.drc.rpt]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Fill goes back in after routing, where the stage that made the database
# had put it.
set had_fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        set had_fill 1
        break
    }
}
if {$had_fill} {
    remove_fillers
}

# Cells as they stand before repair
set before [cell_snapshot]

# Each repair runs only where its check fails, so that a clean database
# comes through unchanged. Hold repair takes the router's own options from
# the make rule, since by default it also pads ends that meet the margin.
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                            + [sta::max_fanout_violation_count]}]
global_route -start_incremental
if {$limit_violations > 0} {
    repair_design
}
if {[worst_corner_slack max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
}
if {[worst_corner_slack min] < $hold_margin} {
    set options [expr {[info exists ::env(PNR_OPTIONS)] ? $::env(PNR_OPTIONS) : ""}]
    repair_timing -hold -hold_margin $hold_margin {*}$options
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Cells that repair left where they were are locked, so that legalizing
# moves only the new, resized and moved ones.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    lassign [dict get $before $name] master location orient
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location
            && [$inst getOrient] eq $orient} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Changed cells and their nets
# ----------------------------------------------------------------------------

set after [cell_snapshot]
set changes {added 0 removed 0 resized 0 moved 0 rewired 0}
set touched {}
dict for {name record} $after {
    if {![dict exists $before $name]} {
        dict incr changes added
        lappend touched {*}[lindex $record 3]
        continue
    }
    set old [dict get $before $name]
    if {$old eq $record} continue
    if {[lindex $old 0] ne [lindex $record 0]} {
        dict incr changes resized
    } elseif {[lrange $old 1 2] ne [lrange $record 1 2]} {
        dict incr changes moved
    } else {
        dict incr changes rewired
    }
    lappend touched {*}[lindex $old 3] {*}[lindex $record 3]
}
dict for {name record} $before {
    if {![dict exists $after $name]} {
        dict incr changes removed
        lappend touched {*}[lindex $record 3]
    }
}

# Wires of the touched nets
set touched_nets {}
foreach name [lsort -unique $touched] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net ne "NULL"} { lappend touched_nets $net }
}
set destroyed [destroy_wires $touched_nets]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

global_route -end_incremental
set route_attempts [route_round]
dict set figures_by_tag after "router violations" [count_violations $eco_dir/10_eco.drc.rpt]
check_antennas -report_file $eco_dir/10_eco.antenna.rpt

# Fill

if {$had_fill} {
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
}

# Extraction may drop the router's patches, so the database is saved first.
save_stage 10_eco

# Timing after the round
extract_corners
record_timing after

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines {}
lappend lines [format "%-26s %10s %10s" "" before after]
foreach key [dict keys [dict get $figures_by_tag before]] {
    lappend lines [format "%-26s %10s %10s" $key \
        [dict get $figures_by_tag before $key] [dict get $figures_by_tag after $key]]
}
lappend lines ""
dict for {kind count} $changes {
    lappend lines [format "%-26s %10d" "cells $kind" $count]
}
lappend lines [format "%-26s %10d" "wires destroyed" $destroyed]
lappend lines [format "%-26s %10d" "router runs" $route_attempts]
lappend lines [format "%-26s %10d" "run time, s" [expr {[clock seconds] - $eco_start}]]

set channel [open $eco_dir/10_eco.rpt w]
puts $channel "Slack in ps, on wires extracted at each corner"
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
