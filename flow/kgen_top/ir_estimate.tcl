# ============================================================================
# ir_estimate.tcl: static drop of the placed top from its bumps
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] session.tcl]

open_stage 6_detail_place
read_timing
estimate_parasitics -placement

# The platform gives M8 and M9 no resistance, which stops the analysis.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set phy_box [[$block findInst u_phy] getBBox]
set phy_x0 [expr {[$phy_box xMin] / double($dbu)}]
set phy_x1 [expr {[$phy_box xMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

# Columns start half a pad and a margin off each PHY edge and step outwards
# by half the bump pitch, rows likewise from the south edge. The rails
# alternate along both, so each rail's bumps stand one pitch apart and the
# nearest bumps of both rails flank the PHY.
set step [expr {$bump_pitch / 2}]
set bumps {}
foreach {side first direction} [list 0 [expr {$phy_x0 - $bump_pad / 2 - $bump_margin}] -1 \
                                     1 [expr {$phy_x1 + $bump_pad / 2 + $bump_margin}] 1] {
    for {set column 0} {1} {incr column} {
        set x [expr {$first + $direction * $column * $step}]
        if {$x - $bump_pad / 2 < 0 || $x + $bump_pad / 2 > $die_width} {
            break
        }
        for {set row 0} {$step * ($row + 0.5) + $bump_pad / 2 <= $die_height} {incr row} {
            set net [expr {($side + $column + $row) % 2 ? "VSS" : "VDD"}]
            lappend bumps [list $net $x [expr {$step * ($row + 0.5)}]]
        }
    }
}

# Each bump feeds the M9 straps of its net under its pad, at points 2 um
# apart along them.
foreach net {VDD VSS} {
    set sources($net) {}
}
foreach bump $bumps {
    lassign $bump net x y
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            if {abs($strap_x - $x) > $bump_pad / 2} {
                continue
            }
            for {set feed [expr {$y - $bump_pad / 2}]} {$feed <= $y + $bump_pad / 2} {set feed [expr {$feed + 2}]} {
                if {$feed * $dbu >= [$box yMin] && $feed * $dbu <= [$box yMax]} {
                    lappend sources($net) [list $strap_x $feed]
                }
            }
        }
    }
}

set bump_file [open $build_dir/reports/bumps.csv w]
puts $bump_file "net,x_um,y_um"
foreach bump $bumps {
    puts $bump_file [join $bump ,]
}
close $bump_file

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

# Cells draw their Liberty power at the SS corner's default activity, the
# PHY its stated 45 mW and each partition the figure set for it.
set_pdnsim_inst_power -inst u_phy -power [expr {$phy_power_mw / 1000.0}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "kgen_partition"} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_power_mw / 1000.0}]
    }
}

set report [open $build_dir/reports/6_detail_place.ir.rpt w]
puts $report [format "%-6s %8s %10s %10s %10s" net sources "worst mV" "PHY mV" "limit mV"]
foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
    set source_file $build_dir/reports/$net.sources
    set channel [open $source_file w]
    foreach source $sources($net) {
        puts $channel [format "%.3f, %.3f, %.3f, %.3f" {*}$source $m9_width $volts]
    }
    close $channel
    set voltage_file $build_dir/reports/$net.voltage.csv
    analyze_power_grid -net $net -vsrc $source_file -voltage_file $voltage_file

    set worst 0.0
    set channel [open $voltage_file]
    gets $channel
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        set drop [expr {abs($volts - [lindex $fields end])} * 1000]
        if {[lindex $fields 0] eq "u_phy"} {
            set phy_drop $drop
        } elseif {$drop > $worst} {
            set worst $drop
        }
    }
    close $channel
    puts $report [format "%-6s %8d %10.1f %10.1f %10.1f" $net [llength $sources($net)] $worst $phy_drop \
        [expr {$supply_voltage * $ir_share * 1000}]]
}
close $report
puts [exec cat $build_dir/reports/6_detail_place.ir.rpt]
