# ============================================================================
# session.tcl: libraries and stage databases of kgen_top
# ============================================================================

set_thread_count $threads
file mkdir $build_dir/reports

proc read_technology {} {
    global platform_dir partition_lef phy_lef
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $partition_lef
    read_lef $phy_lef
}

# Placement sees the SS corner alone. From the clock tree on, a session
# holds SS and FF, so that hold is repaired where it is tightest.
proc read_libraries {{corners ss}} {
    global platform_dir vt_order partition_libs phy_libs dont_use_cells
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        set tag [string toupper $corner]
        foreach vt $vt_order {
            foreach {group release} $::library_releases {
                read_liberty {*}$scope $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
            }
        }
        read_liberty {*}$scope [dict get $partition_libs $corner]
        read_liberty {*}$scope [dict get $phy_libs $corner]
    }
    set_dont_use $dont_use_cells
}

proc open_stage {stage {corners ss}} {
    global build_dir platform_dir
    read_libraries $corners
    read_db $build_dir/$stage.odb
    source $platform_dir/setRC.tcl
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}

# Clocks stay ideal until the tree is built. Once it stands, scan_en and
# test_mode are left free, so that repair also sees the shift and capture
# paths.
proc read_timing {{tree_built 0}} {
    global sdc_file signal_layers clock_layers layer_adjustments phy_capture_hold_uncertainty
    set ::clock_tree_built $tree_built
    set ::flow_test_paths $tree_built
    read_sdc $sdc_file

    # The PHY's outputs come 160 ps after its pin, which the tree clocks
    # 140 ps ahead of the registers that take them, so their hold rests on
    # a few picoseconds of the tree. Their clock pins get more hold
    # uncertainty in the flow alone, so that repair pads these paths.
    if {$tree_built} {
        # Scan shift holds scan_en to its budget at every SE pin, which the
        # functional constraints leave free. Its hold side is given here, so
        # that repair pads those paths too.
        set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]

        set clock_pins {}
        foreach pin [get_fanout -from [get_pins {u_phy/result_* u_phy/key_credit}] -endpoints_only] {
            lappend clock_pins {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"]
        }
        set_clock_uncertainty -hold $phy_capture_hold_uncertainty [lsort -unique $clock_pins]
        set ::phy_capture_registers [llength [lsort -unique $clock_pins]]
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layers adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }
}

# Parasitics are estimated as named, or left as they stand if none are.
proc report_setup {stage {parasitics -placement}} {
    global build_dir
    if {$parasitics ne ""} {
        estimate_parasitics {*}$parasitics
    }
    set report $build_dir/reports/$stage.setup.rpt
    report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end > $report
    report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} \
        -digits 1 >> $report
    report_tns -digits 1 >> $report
    report_wns -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    set scene [expr {[llength [sta::scenes]] > 1 ? [list -scene ss] : {}}]
    puts [format "Setup at SS after %s: WNS %.1f ps, TNS %.1f ps" $stage \
        [sta::worst_slack -max {*}$scene] [sta::total_negative_slack -max {*}$scene]]
}

# Hold at every corner of the session, on the parasitics that stand
proc report_hold {stage} {
    global build_dir
    set report $build_dir/reports/$stage.hold.rpt
    set channel [open $report w]
    close $channel
    foreach scene [sta::scenes] {
        set corner [$scene name]
        report_checks -path_delay min -scenes $corner -sort_by_slack -group_path_count 20 -format end >> $report
        report_checks -path_delay min -scenes $corner -sort_by_slack -group_path_count 3 \
            -fields {slew cap fanout} -digits 1 >> $report
        puts [format "Hold at %s after %s: WNS %.1f ps, TNS %.1f ps" [string toupper $corner] $stage \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
}

# Clock arrival at a pin, midway between its early and late rising edge
proc clock_arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text - early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

# Each clock's mean register arrival, the macros' clock pins against it,
# and the spread of the registers on port paths
proc report_clock_arrivals {stage} {
    global build_dir
    set report [open $build_dir/reports/$stage.clock.rpt w]
    set inputs {}
    foreach port [get_ports -filter "direction == input"] {
        if {[get_full_name $port] ni {clk pclk scan_en test_mode}} {
            lappend inputs $port
        }
    }
    set boundary [concat \
        [get_fanout -from $inputs -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        foreach clock {clk pclk} {
            set mean [mean_clock_arrival $clock $corner]
            set line [format "Clock %-4s at %s: mean register arrival %.1f ps" $clock [string toupper $corner] $mean]
            puts $line
            puts $report $line
            foreach pin [get_pins -of_objects [get_cells {u_part0 u_part1 u_part2 u_part3 u_phy}] -filter "direction == input"] {
                if {![sta::is_clock $pin]} {
                    continue
                }
                set arrival [clock_arrival [get_full_name $pin] $clock $corner]
                if {$arrival eq ""} {
                    continue
                }
                set line [format "    %-14s %7.1f ps, %7.1f ps from the mean" [get_full_name $pin] $arrival \
                    [expr {$arrival - $mean}]]
                puts $line
                puts $report $line
            }
            set offsets {}
            foreach cell [lsort -unique $boundary] {
                if {[get_full_name $cell] eq "" || [[sta::sta_to_db_inst $cell] isBlock]} {
                    continue
                }
                foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
                    set arrival [clock_arrival [get_full_name $pin] $clock $corner]
                    if {$arrival ne ""} {
                        lappend offsets [list [expr {$arrival - $mean}] [get_full_name $pin]]
                    }
                }
            }
            if {[llength $offsets]} {
                set offsets [lsort -real -index 0 $offsets]
                set line [format "    port registers %d, from %.1f ps (%s) to %.1f ps (%s)" [llength $offsets] \
                    {*}[lindex $offsets 0] {*}[lindex $offsets end]]
                puts $line
                puts $report $line
            }
        }
    }
    close $report
}
