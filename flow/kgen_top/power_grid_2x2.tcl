# ============================================================================
# power_grid_2x2.tcl: supply grid of the near-square top
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] session.tcl]

open_stage 1_floorplan

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set phy [$block findInst u_phy]
set phy_box [$phy getBBox]
set phy_x0 [expr {[$phy_box xMin] / double($dbu)}]
set phy_x1 [expr {[$phy_box xMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# PHY keep-out
# ----------------------------------------------------------------------------

# Its lanes reach the bumps straight above it, so no layer of the block,
# the grid included, may cross it.
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer \
            [$phy_box xMin] [$phy_box yMin] [$phy_box xMax] [$phy_box yMax]
    }
}

# The grid keeps its straps clear of the PHY by the macro's halo. The
# floorplan's halo on all sides gives way to one on the north side alone,
# which holds the spine's M5 straps off the key pins, so that the M6 straps
# and the landing straps come right up to the supply pins on the sides.
set keepout [expr {round($phy_keepout * $dbu)}]
odb::dbBox_destroy [$phy getHalo]
odb::dbBox_create $phy 0 0 0 $keepout

# ----------------------------------------------------------------------------
# Strap positions
# ----------------------------------------------------------------------------

# Positions below are strap centres, which is what the stripe offsets give.

# The PHY's supply stripes come in bundles of adjacent stripes of one net.
# Each bundle rises beside the PHY to an M8 strap of its own net at the
# bundle's centre, and an M6 strap continues its first stripe across the
# die. Above the PHY both go on at the mean step of the bundles.
set stripes {}
foreach mterm [[$phy getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
    }
    set net [expr {[$mterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box xMin] == 0 && [[$box getTechLayer] getName] eq "M6"} {
                set centre [expr {([$box yMin] + [$box yMax]) / 2.0 + [$phy_box yMin]}]
                lappend stripes [list [expr {$centre / $dbu}] [expr {[$box getDY] / double($dbu)}] $net]
            }
        }
    }
}
set stripes [lsort -real -index 0 $stripes]
set m6_width [lindex $stripes 0 1]

set bundles {}
foreach stripe $stripes {
    lassign $stripe y width net
    if {[llength $bundles] && [lindex $bundles end 0] eq $net} {
        lset bundles end 1 [concat [lindex $bundles end 1] $y]
    } else {
        lappend bundles [list $net [list $y]]
    }
}
proc bundle_centre {bundle} {
    set ys [lindex $bundle 1]
    expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}
}
set bundle_step [expr {([bundle_centre [lindex $bundles end]] - [bundle_centre [lindex $bundles 0]])
                       / ([llength $bundles] - 1)}]

set m6_straps {}
set m8_straps {}
foreach bundle $bundles {
    lappend m6_straps [list [lindex $bundle 1 0] [lindex $bundle 0]]
    lappend m8_straps [list [bundle_centre $bundle] [lindex $bundle 0]]
}
set net [lindex $bundles end 0]
set m6_y [lindex $m6_straps end 0]
set m8_y [lindex $m8_straps end 0]
set partition_tops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "kgen_partition"} {
        lappend partition_tops [expr {[[$inst getBBox] yMax] / double($dbu)}]
    }
}
set partition_tops [lsort -real -unique $partition_tops]
set partition_top [lindex $partition_tops end]
while {max($m6_y, $m8_y) + $bundle_step + $m8_width / 2 < $partition_top} {
    set net [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    set m6_y [expr {$m6_y + $bundle_step}]
    set m8_y [expr {$m8_y + $bundle_step}]
    lappend m6_straps [list $m6_y $net]
    lappend m8_straps [list $m8_y $net]
}

# The port band gets one M6 strap of each net, where its M5 straps meet
# them. In a first band an M6 strap ran just above the partitions' north
# pins, and the router's M6 access to those pins broke end-of-line and
# spacing rules against it, so the pair keeps clear of the pins.
set y [expr {$partition_top + $port_strap_clearance + $m6_width / 2}]
foreach step {0 1} {
    set net [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    lappend m6_straps [list [expr {$y + $step * 1.5 * $m6_width}] $net]
}

# The same rule holds at the north edge of the south row, whose pins take
# every wire that crosses the north row. The straps near that edge give way
# to a pair in the channel between the rows, just above the pins.
foreach edge [lrange $partition_tops 0 end-1] {
    set pair_y [expr {$edge + $north_edge_clearance + $m6_width / 2}]
    set low [expr {$edge - $north_edge_clearance - $m6_width / 2}]
    set high [expr {$pair_y + 1.5 * $m6_width + 2 * $m6_width}]
    set kept {}
    foreach strap $m6_straps {
        if {[lindex $strap 0] <= $low || [lindex $strap 0] >= $high} {
            lappend kept $strap
        }
    }
    set m6_straps $kept
    foreach step {0 1} net {VDD VSS} {
        lappend m6_straps [list [expr {$pair_y + $step * 1.5 * $m6_width}] $net]
    }
    puts [format "Straps: M6 pair at %.3f um above the partition edge at %.3f um" $pair_y $edge]
}

# M9 pairs, VSS west of VDD, repeat from the landing pair at the PHY's
# west edge to the one at its east edge. The pair between them stops above
# the PHY.
set pair_width [expr {2 * $m9_width + $m9_spacing}]
set west_landing [expr {$phy_x0 - $landing_gap - $pair_width + $m9_width / 2}]
set east_landing [expr {$phy_x1 + $landing_gap + $m9_width / 2}]
set span [expr {$east_landing - $west_landing}]
set m9_pitch [expr {$span / round($span / $m9_target_pitch)}]
set m9_offset [expr {fmod($west_landing - $core_x, $m9_pitch)}]

# M7 pairs sit midway between M9 pairs, which keeps them clear of the M7
# pads that lift the PHY's stubs under its landing straps.
set m7_gap [expr {$m9_pitch - $pair_width}]
set m7_offset [expr {$m9_offset + $pair_width - $m9_width / 2 + $m7_gap / 4}]
set m7_spacing [expr {$m7_gap / 2 - $m7_width}]

puts [format "Straps: %d PHY stripes in %d bundles, M6 and M8 step %.3f um, M9 pair pitch %.3f um, landing pairs at %.3f and %.3f um" \
    [llength $stripes] [llength $bundles] $bundle_step $m9_pitch $west_landing $east_landing]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
foreach strap $m6_straps {
    lassign $strap y net
    add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $bundle_step \
        -offset [expr {$y - $core_y}] -nets $net -number_of_straps 1
}
foreach strap $m8_straps {
    lassign $strap y net
    add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m9_spacing -pitch $bundle_step \
        -offset [expr {$y - $core_y}] -nets $net -number_of_straps 1
}
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m9_pitch \
    -offset $m7_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
    -offset $m9_offset -starts_with GROUND

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m67_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $m67_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m89_cut_pitch

# Partitions: their M5 straps are their supply pins
define_pdn_grid -name partitions -macro -cells kgen_partition -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M6}

# Untrimmed straps run on to the PHY's edges instead of stopping at their
# last via, so that the M8 straps reach over the supply stubs.
pdngen -skip_trim

# ----------------------------------------------------------------------------
# Clearances
# ----------------------------------------------------------------------------

# Untrimmed, the straps also run past the halo into the PHY's key pin row
# and past the die's south edge, where the core ends. The grid's metal
# below M6 is cut back out of the band above the PHY, and its straps to the
# die.
proc clip_grid {x0 y0 x1 y1 layers} {
    set block [ord::get_db_block]
    foreach name {VDD VSS} {
        foreach wire [[$block findNet $name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
                    continue
                }
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set layer [[$via getBottomLayer] getName]
                } else {
                    set layer [[$box getTechLayer] getName]
                }
                if {$layer ni $layers} {
                    continue
                }
                if {![$box isVia]} {
                    set kind [$box getWireShapeType]
                    set layer [$box getTechLayer]
                    foreach {a b c d} [list [$box xMin] [$box yMin] [$box xMax] $y0 \
                                            [$box xMin] $y1 [$box xMax] [$box yMax] \
                                            [$box xMin] [$box yMin] $x0 [$box yMax] \
                                            $x1 [$box yMin] [$box xMax] [$box yMax]] {
                        if {$c > $a && $d > $b && ($a < $x0 || $c > $x1 || $b < $y0 || $d > $y1)
                            && ($c <= $x0 || $a >= $x1 || $d <= $y0 || $b >= $y1)} {
                            odb::dbSBox_create $wire $layer $a $b $c $d $kind
                        }
                    }
                }
                odb::dbSBox_destroy $box
            }
        }

        # The grid's pins are its M9 straps, and they follow them.
        foreach bterm [[$block findNet $name] getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] ni $layers || [$box yMin] >= $y1 || [$box yMax] <= $y0
                        || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
                        continue
                    }
                    set layer [$box getTechLayer]
                    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] a b c d
                    odb::dbBox_destroy $box
                    odb::dbBox_create $bpin $layer $a [expr {max($b, $y1)}] $c $d
                }
            }
        }
    }
}

set die [$block getDieArea]
set band_top [expr {[$phy_box yMax] + $keepout}]
clip_grid [$phy_box xMin] [$phy_box yMax] [$phy_box xMax] $band_top {M1 M2 M3 M4 M5}
clip_grid [$die xMin] [expr {[$die yMin] - $keepout}] [$die xMax] [$die yMin] {M5 M6 M7 M8 M9}

# The band's M5 straps are cut back to the level of its M6 pair, which
# leaves the partitions' north pins free for the router on M5 and still
# reaches the first row's rail with a via. A strap across a partition's
# edge goes back whole, since a part of its width would be a sliver.
set strap_cut [expr {round($port_strap_clearance * $dbu)}]
set strap_margin [expr {round($m5_width * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "kgen_partition"} {
        set box [$inst getBBox]
        clip_grid [expr {[$box xMin] - $strap_margin}] [$box yMax] \
            [expr {[$box xMax] + $strap_margin}] [expr {[$box yMax] + $strap_cut}] {M5}
    }
}

# ----------------------------------------------------------------------------
# PHY landing
# ----------------------------------------------------------------------------

# The grid stops its M6 straps short of the PHY. Right beside the PHY an M7
# pad takes the stubs of every stripe of a bundle and lifts them to the
# bundle's M8 strap, which the landing strap of its net crosses. A run of a
# few microns on M6 would take most of the drop budget, and the stubs end at
# the pad, since M6 beyond it carried almost nothing and blocked signals.
proc grid_via {rule width height} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach via [[ord::get_db_block] getVias] {
        set box [$via getBBox]
        if {[$via getViaGenerateRule] ne "NULL" && [[$via getViaGenerateRule] getName] eq $rule
            && [$box getDX] == round($width * $dbu) && [$box getDY] == round($height * $dbu)} {
            return $via
        }
    }
    error "The grid has no $rule via of $width x $height um"
}

set m6 [[ord::get_db_tech] findLayer M6]
set m7 [[ord::get_db_tech] findLayer M7]
set west_rise [expr {round(($phy_x0 - $landing_gap - $m7_width / 2) * $dbu)}]
set east_rise [expr {round(($phy_x1 + $landing_gap + $m7_width / 2) * $dbu)}]
set west_end [expr {$west_rise - round($m7_width / 2 * $dbu)}]
set east_end [expr {$east_rise + round($m7_width / 2 * $dbu)}]
set m7_half [expr {round($m7_width / 2 * $dbu)}]
set m6_half [expr {round($m6_width / 2 * $dbu)}]
set m8_half [expr {round($m8_width / 2 * $dbu)}]
set via67 [grid_via M7_M6 $m7_width $m6_width]
set via78 [grid_via M8_M7 $m7_width $m8_width]
foreach bundle $bundles {
    lassign $bundle net ys
    set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
    set centre [expr {round([bundle_centre $bundle] * $dbu)}]
    set low [expr {min(round([lindex $ys 0] * $dbu) - $m6_half, $centre - $m8_half)}]
    set high [expr {max(round([lindex $ys end] * $dbu) + $m6_half, $centre + $m8_half)}]
    foreach x [list $west_rise $east_rise] edge [list $west_end $east_end] {
        foreach y $ys {
            set y [expr {round($y * $dbu)}]
            if {$x < [$phy_box xMin]} {
                odb::dbSBox_create $wire $m6 $edge [expr {$y - $m6_half}] [$phy_box xMin] [expr {$y + $m6_half}] STRIPE
            } else {
                odb::dbSBox_create $wire $m6 [$phy_box xMax] [expr {$y - $m6_half}] $edge [expr {$y + $m6_half}] STRIPE
            }
            odb::dbSBox_create $wire $via67 $x $y STRIPE
        }
        odb::dbSBox_create $wire $m7 [expr {$x - $m7_half}] $low [expr {$x + $m7_half}] $high STRIPE
        odb::dbSBox_create $wire $via78 $x $centre STRIPE
    }
}

# The keep-out halo returns on all sides for the later stages and checks.
odb::dbBox_destroy [$phy getHalo]
odb::dbBox_create $phy $keepout 0 $keepout $keepout

save_stage 2_grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}
