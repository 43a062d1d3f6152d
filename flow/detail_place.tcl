# ============================================================================
# detail_place.tcl: port buffers, electrical repair and legal placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 5_spare_cells
read_timing

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_R/H

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

soften_blockages
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

report_setup 6_detail_place
report_design_area

lassign [utilization] cells free ratio
figure [format "placed utilization     %.1f um2 over %.1f um2, %.1f %%" $cells $free [expr {100 * $ratio}]]

set flavours [dict create]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] - vt]
        && [[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP}} {
        dict incr flavours $vt
        incr total
    }
}
dict for {vt count} $flavours {
    figure [format "cells %-3s %7d  %5.1f %%" $vt $count [expr {100.0 * $count / $total}]]
}

save_stage 6_detail_place

# ----------------------------------------------------------------------------
# Supply drop estimate
# ----------------------------------------------------------------------------

# Inputs toggle in one cycle of five here; the workload gives the activity at
# sign-off. The straps are the partition's pins and feed the grid.
set_power_activity -input -activity 0.2
set_pdnsim_net_voltage -net $power_net -voltage $supply_voltage
set_pdnsim_net_voltage -net $ground_net -voltage 0
log_begin $report_dir/6_detail_place.ir.log
report_power
analyze_power_grid -net $power_net
analyze_power_grid -net $ground_net
log_end

set ir_log [open $report_dir/6_detail_place.ir.log]
set lines [lsearch -all -inline -regexp [split [read $ir_log] "\n"] \
               {^(Total  |Macro  |Net   |Worstcase IR|Percentage)}]
close $ir_log
if {[llength [lsearch -all $lines "Percentage*"]] != 2} {
    error "the supply drop report lacks a figure"
}
foreach line $lines {
    figure $line
}

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------

# Global routing runs here only for its overflow figures, after the database
# is saved. The clock has no tree yet and is left out.
route_globally 6_detail_place -allow_congestion -skip_large_fanout_nets 1000
