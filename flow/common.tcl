# ============================================================================
# common.tcl: libraries, stage databases and timing set-up
# ============================================================================

set flow_dir     [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set build_dir    $::env(BUILD_DIR)
set report_dir   $build_dir/reports
file mkdir $report_dir
file delete $report_dir/$::env(STAGE).figures

source $flow_dir/$::env(LEVEL).tcl
source $flow_dir/geometry.tcl
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Placement sees only the SS corner (0.63 V, 100 C), at which setup is
# judged. From the clock tree on, a stage names its corners as pairs of a
# corner and its library corner, such as {slow SS fast FF}.
proc read_libraries {{corners {}}} {
    global platform_dir vt_flavours sram_masters

    if {[llength $corners]} {
        define_corners {*}[dict keys $corners]
    } else {
        set corners {{} SS}
    }
    read_lefs $platform_dir $vt_flavours $sram_masters
    set vt_names {R RVT L LVT SL SLVT}
    foreach {corner library_corner} $corners {
        set option [expr {$corner eq "" ? {} : [list -corner $corner]}]
        foreach vt $vt_flavours {
            set name [dict get $vt_names $vt]
            foreach group {AO INVBUF OA SEQ SIMPLE} {
                foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${name}_${library_corner}_nldm_2*.lib*] {
                    read_liberty {*}$option $file
                }
            }
        }
        # The SRAMs have a typical view alone, which serves every corner.
        foreach sram $sram_masters {
            read_liberty {*}$option $platform_dir/lib/NLDM/$sram.lib
        }
    }
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

proc load_stage {stage {corners {}}} {
    global build_dir dont_use_cells
    read_libraries $corners
    read_db $build_dir/$stage.odb
    set_dont_use $dont_use_cells
}

# The netlist leaves out the cells that carry no logic, so that it can be
# proved against the RTL.
proc save_stage {stage} {
    global build_dir
    write_db  $build_dir/$stage.odb
    write_def $build_dir/$stage.def
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/$stage.v
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# The clock stays ideal until the tree is built. From the tree on, both
# test inputs are left free, so that hold repair covers the shift and
# capture paths too. The SDC must see both settings at its first reading,
# since a later one adds to it.
proc read_timing {{tree_built 0} {test_paths 0}} {
    global platform_dir signal_layers clock_layers layer_adjustments
    set ::clock_tree_built $tree_built
    set ::flow_test_paths  $test_paths
    read_sdc $::env(SDC)
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    dict for {layer share} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $share
    }
}

# Figures go to the log and to the stage's own list, which make prints.
# The file is written whole at each figure, because lines appended to it
# came out twice behind timing repair.
set figures {}
proc figure {text} {
    global report_dir figures
    puts $text
    lappend figures $text
    set file [open $report_dir/$::env(STAGE).figures w]
    puts $file [join $figures "\n"]
    close $file
}

proc report_setup {stage} {
    global report_dir
    estimate_parasitics -placement
    set report $report_dir/$stage.setup.rpt
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
        -digits 1 > $report
    report_tns -digits 1 >> $report
    report_wns -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    figure [format "setup at SS            WNS %.1f ps, TNS %.1f ps" \
                [sta::worst_slack -max] [sta::total_negative_slack -max]]
}

# Setup and hold at each corner of the session
proc report_corners {stage} {
    global report_dir repair_corners
    set report $report_dir/$stage.timing.rpt
    file delete $report
    foreach corner [dict keys $repair_corners] {
        set scene [sta::find_scene $corner]
        figure [format "%-7s setup WNS %6.1f ps, TNS %8.1f ps   hold WNS %6.1f ps, TNS %8.1f ps" $corner \
                    [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
                    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
                    [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
                    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
        foreach delay {max min} {
            report_checks -corner $corner -path_delay $delay -group_path_count 5 \
                -fields {slew cap fanout} -digits 1 >> $report
        }
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    figure [format "slew, load and fanout violations %d, %d, %d" [sta::max_slew_violation_count] \
                [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# Global routing with its congestion table among the figures. Returns the
# total overflow.
proc route_globally {stage args} {
    global report_dir
    log_begin $report_dir/$stage.route.log
    global_route -verbose -congestion_report_file $report_dir/$stage.congestion.rpt {*}$args
    log_end
    set channel [open $report_dir/$stage.route.log]
    set lines [split [read $channel] "\n"]
    close $channel
    set table [lsearch -glob $lines "*Final congestion report*"]
    if {$table < 0} {
        error "global routing gave no congestion report"
    }
    foreach line [lrange $lines $table [expr {$table + 10}]] {
        figure $line
    }
    lindex [lsearch -inline -glob [lrange $lines $table end] "Total *"] end
}

# The buffers of the stitched scan enable tree are part of the scan plan,
# so repair keeps them. It may buffer their nets further where cells moved
# apart and slowed the enable's edge.
proc keep_scan_enable_tree {} {
    set_dont_touch [get_cells scan_enable_buffer*]
}

# The legalizer treats a partial blockage as a hard one and would empty the
# bands and the channel, so they turn soft once global placement has spread
# the cells. DEF allows a blockage to be partial or soft, not both.
proc soften_blockages {} {
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
            $blockage setMaxDensity 0
            $blockage setSoft
        }
    }
}
