# ============================================================================
# scan_swap.tcl: every plain D flop becomes its SDFH twin
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 2_grid

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The twin has the same D, CLK and QN pins plus SE and SI, so each flop is
# rebuilt under its own name. SE goes to the scan enable now. SI is stitched
# after global placement and until then shares the D net, so that the flop
# keeps its function in both modes and the placed netlist can be proved.
set swapped [dict create]
set others  [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master - drive vt]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
            && ![string match ICG* $master]} {
            dict incr others $master
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "$name.plain"
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
    }
    [$twin findITerm SE] connect $scan_enable
    if {[dict get $nets D] ne "NULL"} { [$twin findITerm SI] connect [dict get $nets D] }
    odb::dbInst_destroy $inst
    dict incr swapped $master
}

global_connect

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

dict for {master count} $swapped {
    figure [format "swapped %-26s %6d" $master $count]
}
dict for {master count} $others {
    figure [format "kept    %-26s %6d" $master $count]
}
if {[dict size $others]} {
    figure "warning: the sequential cells kept above have no scan twin"
}
lassign [utilization] cells free ratio
figure [format "starting utilization   %.1f um2 over %.1f um2, %.1f %%" $cells $free [expr {100 * $ratio}]]

save_stage 3_scan_swap
