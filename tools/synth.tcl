# ============================================================================
# synth.tcl: gatesyn synthesis of one level at the ASAP7 SS corner
# ============================================================================

# Level, output folder and parameter overrides (NAME=VALUE)
lassign $argv level out_dir
set overrides [lrange $argv 2 end]
set root [file normalize [file join [file dirname [info script]] ..]]

# A speed grade's level names its module and the defines that select its
# RTL, since a hardened partition takes no parameter override.
set module $level
if {[info exists ::env(SYNTH_MODULE)] && $::env(SYNTH_MODULE) ne ""} {
    set module $::env(SYNTH_MODULE)
}
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    set defines $::env(SYNTH_DEFINES)
}
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT comes first and sets the units; macros come last.
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend libraries {*}[glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
lappend libraries $kit/fakeram_256x64.lib $kit/fakeram_256x128.lib

set phy_lib $root/macros/lookaside_phy/lookaside_phy_ss.lib
set phy_stub $root/macros/lookaside_phy/lookaside_phy_stub.sv
if {$module eq "kgen_top" && [file exists $phy_lib]} {
    lappend libraries $phy_lib
}

foreach library $libraries {
    read_liberty $library
}

# The flow swaps each DFFHQN for its SDFH twin after the floorplan, so only
# flops with a scan twin may be mapped, and only LVT ones. The asynchronous
# flop stays allowed for the reset synchronizers, which no chain passes.
set_dont_use {
    DFFHQx4_*
    DFFLQ*
    SDF*
    DHL*
    DLL*
    DFFHQNx*_ASAP7_75t_R
    DFFHQNx*_ASAP7_75t_SL
    DFFASRHQNx1_ASAP7_75t_R
    DFFASRHQNx1_ASAP7_75t_SL
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# SYNTH_RTL_DIR names another copy of rtl/, such as the release that a
# metal-only change starts from.
set rtl_dir $root/rtl
if {[info exists ::env(SYNTH_RTL_DIR)] && $::env(SYNTH_RTL_DIR) ne ""} {
    set rtl_dir [file normalize $::env(SYNTH_RTL_DIR)]
}
set sources [lsort [glob $rtl_dir/*.sv]]
set boxes {}
if {$module eq "kgen_top"} {
    lappend sources $phy_stub
    lappend boxes kgen_partition
    if {$phy_lib ni $libraries} {
        lappend boxes lookaside_phy
    }
}

set options {}
foreach box $boxes {
    lappend options -blackbox $box
}
foreach override $overrides {
    lappend options -parameter $override
}
foreach define $defines {
    lappend options -define $define
}
read_rtl -top $module {*}$options {*}$sources

# Registers keep their names and polarity: the sign-off rtl check pairs them
# by name and cannot follow merged ones, and a stored complement fails the
# equivalence check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $root/constraints/${level}_func.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

file delete -force $out_dir/stages
synthesize -stages $out_dir/stages
write_netlist $out_dir/netlist.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt

report_checks -path_count 20 > $out_dir/timing.rpt
report_wns >> $out_dir/timing.rpt
report_tns >> $out_dir/timing.rpt

# The paths behind FLOW-040, with the wires and buffers that layout will add
report_estimate -path_count 4 > $out_dir/estimate.rpt

# Cell count by kind and threshold voltage
set count [dict create all 0 macro 0 register 0 unscanned 0 buffer 0 tie 0 LVT 0 RVT 0 SLVT 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        dict incr count macro
        continue
    }
    dict incr count all
    if {[get_property $cell is_buffer] || [regexp {^(BUF|HB)} $master]} {
        dict incr count buffer
    }
    if {[string match TIE* $master]} {
        dict incr count tie
    }
    if {[string match DFF* $master]} {
        dict incr count register
    }
    if {[string match DFFASR* $master]} {
        dict incr count unscanned
    }
    switch -glob $master {
        *_ASAP7_75t_L  { dict incr count LVT }
        *_ASAP7_75t_R  { dict incr count RVT }
        *_ASAP7_75t_SL { dict incr count SLVT }
    }
}
set logic [expr {[dict get $count all] - [dict get $count buffer] - [dict get $count tie]}]
set share [expr {100.0 * [dict get $count SLVT] / max(1, [dict get $count all])}]

set report [open $out_dir/cells.rpt w]
puts $report [format "%-32s %s" "level" $level]
if {[llength $overrides]} {
    puts $report [format "%-32s %s" "parameters" $overrides]
}
if {$module ne $level} {
    puts $report [format "%-32s %s" "module" $module]
}
if {[llength $defines]} {
    puts $report [format "%-32s %s" "defines" $defines]
}
puts $report [format "%-32s %8d" "standard cells" [dict get $count all]]
puts $report [format "%-32s %8d" "without buffers and ties" $logic]
puts $report [format "%-32s %8d" "registers" [dict get $count register]]
puts $report [format "%-32s %8d" "registers without scan twin" [dict get $count unscanned]]
puts $report [format "%-32s %8d" "buffers" [dict get $count buffer]]
puts $report [format "%-32s %8d" "ties" [dict get $count tie]]
puts $report [format "%-32s %8d" "macros" [dict get $count macro]]
puts $report [format "%-32s %8d" "LVT" [dict get $count LVT]]
puts $report [format "%-32s %8d" "RVT" [dict get $count RVT]]
puts $report [format "%-32s %8d" "SLVT" [dict get $count SLVT]]
puts $report [format "%-32s %8.1f" "SLVT share (%, limit 32)" $share]
close $report

# Inputs of the equivalence reference, one word a line
set words [list --top $module]
foreach library $libraries {
    lappend words --lib $library
}
foreach box $boxes {
    lappend words --blackbox $box
}
foreach override $overrides {
    lappend words -G $override
}
foreach define $defines {
    lappend words -D $define
}
set reference [open $out_dir/reference.args w]
puts $reference [join [concat $words $sources] \n]
close $reference
