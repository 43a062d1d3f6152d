# ============================================================================
# eco_timing.tcl: parasitics and timing of kgen_top after its change
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set threads 4
source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] spare_eco_map.tcl]

# One mode a session, at the three corners of sign-off. ECO_DB names
# another database, such as the base, to be timed the same way.
set mode     [setting ECO_MODE func]
set database [setting ECO_DB $build_dir/final.odb]
set spef     $build_dir/final.spef
set report   $build_dir/reports/12_eco_timing_$mode.rpt
set details  $build_dir/reports/12_eco_timing_$mode.paths.rpt
file mkdir $build_dir/reports

read_libraries {ss tt ff}
read_db $database
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The rules hold one model, so one file serves every corner. The functional
# session extracts, the shift session reads its file.
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
}
foreach corner {ss tt ff} {
    read_spef -corner $corner $spef
}

# Constraints as sign-off reads them: the tree is built, and the mode's own
# case analysis holds scan_en and test_mode.
set ::clock_tree_built 1
read_sdc $root/constraints/kgen_top_$mode.sdc

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------

set lines {}
lappend lines "Timing of $database in $mode, slack in ps"
lappend lines [format "%-8s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach scene [sta::scenes] {
    lappend lines [format "%-8s %10.1f %10.1f %10.1f %10.1f" [$scene name] \
        [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}

# ----------------------------------------------------------------------------
# Paths of the change
# ----------------------------------------------------------------------------

set flop [lindex $eco_spares 1]
set prdata0 {u_spine.u_apb.apb_prdata\[0\]$_SDFF_PP0_}
set prdata1 {u_spine.u_apb.apb_prdata\[1\]$_SDFF_PP0_}
set chain_after  [string map {[ \\[ ] \\]} $eco_chain_after]
set chain_before [string map {[ \\[ ] \\]} $eco_chain_before]

# name            path options
set path_specs [list \
    set            [list -through [get_pins spare_c19_nand2_1/Y] -to [get_pins $flop/D]] \
    error          [list -through [get_pins spare_c19_oai22_1/Y] -to [get_pins $flop/D]] \
    clear          [list -through [get_pins spare_c19_oai22_2/A2] -to [get_pins $flop/D]] \
    hold_loop      [list -from [get_pins $flop/CLK] -through [get_pins spare_c19_oai22_2/A1] -to [get_pins $flop/D]] \
    status_read    [list -from [get_pins $flop/CLK] -to [get_pins $prdata1/D]] \
    read_data_bit1 [list -to [get_pins $prdata1/D]] \
    read_data_bit0 [list -to [get_pins $prdata0/D]] \
    id_select      [list -through [get_pins spare_c19_xnor2_1/Y] -to [get_pins $prdata0/D]] \
    prdata_out     [list -from [get_pins [list $prdata0/CLK $prdata1/CLK]] -to [get_ports {apb_prdata[0] apb_prdata[1]}]] \
    scan_in        [list -from [get_pins $chain_after/CLK] -to [get_pins $flop/SI]] \
    scan_out       [list -from [get_pins $flop/CLK] -to [get_pins $chain_before/SI]] \
]

proc path_slack {options delay scene} {
    global details
    with_output_to_variable text {
        report_checks -path_delay $delay -scenes $scene {*}$options -digits 1 -fields {slew cap}
    }
    set channel [open $details a]
    puts $channel $text
    close $channel
    if {[regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text - slack]} {
        return [format %.1f $slack]
    }
    return "none"
}

file delete $details
lappend lines ""
lappend lines [format "%-16s %12s %12s %12s" path "setup at SS" "hold at SS" "hold at FF"]
foreach {name options} $path_specs {
    lappend lines [format "%-16s %12s %12s %12s" $name [path_slack $options max ss] \
        [path_slack $options min ss] [path_slack $options min ff]]
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    lappend lines ""
    foreach scene [sta::scenes] {
        set corner [$scene name]
        foreach clock {clk pclk} {
            with_output_to_variable text {report_clock_skew -clock $clock -scenes $corner -digits 1}
            set skew [expr {[regexp {(-?[0-9.]+)\s+setup skew} $text - value] ? $value : "none"}]
            lappend lines [format "Clock %-4s at %s: mean register arrival %.1f ps, setup skew %s ps" \
                $clock [string toupper $corner] [mean_clock_arrival $clock $corner] $skew]
        }
    }
}

set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
