# ============================================================================
# scan_swap.tcl: spine flops become their SDFH twins
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] session.tcl]

open_stage 2_grid

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# SDFH keeps D, CLK and QN and adds SE and SI. Each flop is rebuilt under its
# own name with SE on the scan enable; SI waits for the stitch.
set counts [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] - drive vt]} {
        continue
    }
    set name [$inst getName]
    set pins [lmap pin {D CLK QN} {list $pin [[$inst findITerm $pin] getNet]}]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach pin $pins {
        lassign $pin terminal net
        if {$net ne "NULL"} {
            [$twin findITerm $terminal] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    dict incr counts SDFHx${drive}_ASAP7_75t_$vt
}
global_connect

dict for {master count} $counts {
    puts [format "Scan flops %-22s %6d" $master $count]
}

save_stage 3_scan_swap
