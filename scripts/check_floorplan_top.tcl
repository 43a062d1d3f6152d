# ============================================================================
# check_floorplan_top.tcl: outline variant's top held to its floorplan
# ============================================================================

# A stage database of an outline variant's top is held to the variant's
# settings, read as its stages read them (TOP_GRADE names the variant's own
# file), and to the targets below. The die area is the level's goal in its
# locked limits.

set check_root [file normalize [file join [file dirname [info script]] ..]]
source $::env(CHECK_SETTINGS)
source $check_root/flow/geometry.tcl

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set slot_width          250.0
set slot_height         215.0
set channel_target      12.0
set phy_keepout_target  4.0
set phy_orientation     R0
set pin_edge_layers     {M5 M7}
set signal_top_target   M7

# Positions agree within 0.1 um
set tolerance 0.1
set failures 0
set checks   0

proc result {name passed detail} {
    global failures checks
    incr checks
    if {$passed} {
        puts [format "PASS  %-24s %s" $name $detail]
    } else {
        puts [format "FAIL  %-24s %s" $name $detail]
        incr failures
    }
}

# An item that stops on an error fails with the error as its figure.
proc evaluate {name body} {
    if {[catch {uplevel 1 $body} message]} {
        result $name 0 "can't be evaluated: $message"
    }
}

proc verdict {} {
    global checks failures
    puts "[expr {$checks - $failures}] passed, $failures failed"
    exit [expr {$failures > 0}]
}

proc listed {items} {
    if {[llength $items] == 0} { return "" }
    set more [expr {[llength $items] > 5 ? "; [expr {[llength $items] - 5}] more" : ""}]
    return "; [join [lrange $items 0 4] {; }]$more"
}

proc near {a b} {
    expr {abs($a - $b) <= $::tolerance}
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}
}

proc within {inner outer} {
    lassign $inner ax0 ay0 ax1 ay1
    lassign $outer bx0 by0 bx1 by1
    expr {$ax0 >= $bx0 - 1e-6 && $ay0 >= $by0 - 1e-6 && $ax1 <= $bx1 + 1e-6 && $ay1 <= $by1 + 1e-6}
}

proc grown {box margin} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

proc box_text {box} {
    format "(%.3f %.3f) to (%.3f %.3f)" {*}$box
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set layout $::env(CHECK_LAYOUT)
evaluate layout {
    if {![file readable $layout]} {
        error "$layout can't be read"
    }
    read_db $layout
    result layout 1 "$layout, level $level"
}
if {$failures} { verdict }

evaluate settings {
    foreach name {partition_places spine_width channel_max phy_keepout pin_layers strip_pin_list} {
        if {![info exists $name]} {
            error "the settings set no $name, which an outline variant's settings give"
        }
    }
    result settings 1 "$::env(CHECK_SETTINGS) with [file tail $strip_pin_list] as the strip's pin list"
}

set limits_file $check_root/signoff/$level.limits.toml
evaluate die_area_goal {
    set channel [open $limits_file]
    set text [read $channel]
    close $channel
    set die_area_max ""
    foreach goal [regexp -all -inline {\[\[goal\]\][^\[]*} $text] {
        if {[regexp -line {^figure\s*=\s*"die_area_um2"} $goal]
                && [regexp -line {^max\s*=\s*([0-9.]+)} $goal - value]} {
            set die_area_max $value
        }
    }
    if {$die_area_max eq ""} {
        error "[file tail $limits_file] has no goal die_area_um2 with a max"
    }
    result die_area_goal 1 "at most $die_area_max um2 in [file tail $limits_file]"
}
if {$failures} { verdict }

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die_width  [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set die_area   [expr {$die_width * $die_height}]
result die_size [expr {$die_width <= $slot_width + 1e-6 && $die_height <= $slot_height + 1e-6}] \
    [format "%.3f x %.3f um, aspect %.3f : 1, inside %.0f x %.0f um" \
         $die_width $die_height [expr {$die_width / $die_height}] $slot_width $slot_height]
result die_area [expr {$die_area <= $die_area_max + 1e-6}] \
    [format "%.1f um2, at most %.1f um2" $die_area $die_area_max]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The PHY is the one block that is no partition, and the spine is the
# settings' width centred on it.
set partition_boxes [dict create]
set partition_master ""
evaluate partitions {
    set missing {}
    foreach {instance row column orientation} $partition_places {
        set inst [$block findInst $instance]
        if {$inst eq "NULL" || ![$inst isBlock]} {
            lappend missing "$instance missing"
            continue
        }
        set partition_master [[$inst getMaster] getName]
        dict set partition_boxes $instance [box_um [$inst getBBox]]
        result "${instance}_orientation" [expr {[$inst getOrient] eq $orientation}] \
            "[$inst getOrient], wanted $orientation in the $row $column place"
        result "${instance}_fixed" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
            "status [$inst getPlacementStatus]"
    }
    set others {}
    set phys {}
    foreach inst [$block getInsts] {
        if {![$inst isBlock] || [dict exists $partition_boxes [$inst getName]]} continue
        if {[[$inst getMaster] getName] eq $partition_master} {
            lappend others "[$inst getName] not in the settings"
        } else {
            lappend phys $inst
        }
    }
    result partitions [expr {[llength $missing] == 0 && [llength $others] == 0}] \
        "[dict size $partition_boxes] of [expr {[llength $partition_places] / 4}] partitions placed[listed [concat $missing $others]]"
    if {[llength $phys] != 1} {
        error "[llength $phys] blocks beside the partitions, the PHY alone expected"
    }
    set phy [lindex $phys 0]
    set phy_box [box_um [$phy getBBox]]
}

evaluate channels {
    lassign $phy_box phy_x0 - phy_x1
    set spine_x0 [expr {($phy_x0 + $phy_x1 - $spine_width) / 2}]
    set spine_x1 [expr {$spine_x0 + $spine_width}]
    set rows [dict create]
    foreach {instance row column orientation} $partition_places {
        lassign [dict get $partition_boxes $instance] x0 y0 x1 y1
        if {$column eq "west"} {
            set width [expr {$spine_x0 - $x1}]
        } elseif {$column eq "east"} {
            set width [expr {$x0 - $spine_x1}]
        } else {
            error "$instance has column $column, not west or east"
        }
        result "${instance}_channel" [expr {$width >= -1e-6 && $width <= $channel_target + 1e-6}] \
            [format "%.3f um from the %s column to the spine (%.3f to %.3f um), at most %.1f" \
                 $width $column $spine_x0 $spine_x1 $channel_target]
        dict set rows $column $row $instance
    }
    dict for {column places} $rows {
        if {![dict exists $places south] || ![dict exists $places north]} {
            error "the $column column has no south and north partition"
        }
        set south [dict get $places south]
        set north [dict get $places north]
        set width [expr {[lindex [dict get $partition_boxes $north] 1] - [lindex [dict get $partition_boxes $south] 3]}]
        result "${column}_row_channel" [expr {$width >= -1e-6 && $width <= $channel_target + 1e-6}] \
            [format "%.3f um from %s up to %s, at most %.1f" $width $south $north $channel_target]
    }
    result channel_settings [expr {$channel_max <= $channel_target + 1e-6}] \
        [format "channel_max %.1f um in the settings, at most %.1f" $channel_max $channel_target]
}

# ----------------------------------------------------------------------------
# PHY
# ----------------------------------------------------------------------------

evaluate phy_place {
    lassign $phy_box phy_x0 phy_y0 phy_x1 phy_y1
    result phy_orientation [expr {[$phy getOrient] eq $phy_orientation}] \
        "[$phy getName] ([[$phy getMaster] getName]) is [$phy getOrient], wanted $phy_orientation"
    result phy_south_end [expr {[near $phy_y0 $die_y0] && $phy_x0 >= $spine_x0 - 1e-6 && $phy_x1 <= $spine_x1 + 1e-6}] \
        [format "[$phy getName] at %s, die bottom at %.3f um" [box_text $phy_box] $die_y0]
}

# A side on the die's edge needs no halo.
evaluate phy_halo {
    if {[$phy getHalo] eq "NULL"} {
        error "[$phy getName] has no halo"
    }
    set short {}
    foreach side {west south east north} width [die_halo $phy] edge [list \
            [near $phy_x0 $die_x0] [near $phy_y0 $die_y0] [near $phy_x1 $die_x1] [near $phy_y1 $die_y1]] {
        if {$width < $phy_keepout_target - 1e-6 && !$edge} {
            lappend short [format "%s %.3f um" $side $width]
        }
    }
    result phy_halo [expr {[llength $short] == 0 && $phy_keepout >= $phy_keepout_target - 1e-6}] \
        [format "%s west, south, east, north um, phy_keepout %.1f um in the settings, at least %.1f%s" \
             [join [lmap width [die_halo $phy] {format %.3f $width}] {, }] $phy_keepout $phy_keepout_target \
             [listed $short]]
}

# Obstructions on a layer are clipped to the PHY and must cover it.
evaluate phy_obstructions {
    set open {}
    set layers 0
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        incr layers
        set boxes {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] ne $layer} continue
            lassign [box_um $box] x0 y0 x1 y1
            set clipped [list [expr {max($x0, $phy_x0)}] [expr {max($y0, $phy_y0)}] \
                              [expr {min($x1, $phy_x1)}] [expr {min($y1, $phy_y1)}]]
            if {[lindex $clipped 2] > [lindex $clipped 0] && [lindex $clipped 3] > [lindex $clipped 1]} {
                lappend boxes $clipped
            }
        }
        set uncovered [expr {($phy_x1 - $phy_x0) * ($phy_y1 - $phy_y0) - [union_area $boxes]}]
        if {$uncovered > 1e-3} {
            lappend open [format "%s leaves %.1f um2 open" [$layer getName] $uncovered]
        }
    }
    result phy_obstructions [expr {[llength $open] == 0}] \
        "[expr {$layers - [llength $open]}] of $layers routing layers obstructed over [$phy getName][listed $open]"
}

# Vias count with every shape of theirs, cut layers included.
proc wire_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                foreach shape [$box getViaBoxes] {
                    lappend shapes [list [$shape getTechLayer] [box_um $shape] via]
                }
            } else {
                lappend shapes [list [$box getTechLayer] [box_um $box] [string tolower [$box getWireShapeType]]]
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $shapes }
    set walker [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {![$shape isVia]} {
            lappend shapes [list [$shape getTechLayer] [box_um $shape] wire]
            continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
            lappend shapes [list $layer [box_um $shape] via]
        }
    }
    return $shapes
}

# A routed net may reach into the PHY to a pin of its own, as long as its
# part inside the PHY lies on that pin; no other shape may stand over it.
evaluate phy_clear_metal {
    set pin_shapes [dict create]
    foreach iterm [$phy getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            dict lappend pin_shapes [[$iterm getNet] getName] [list $layer [box_um $rect]]
        }
    }
    set crossing {}
    set access 0
    foreach net [$block getNets] {
        set own [expr {[dict exists $pin_shapes [$net getName]] ? [dict get $pin_shapes [$net getName]] : {}}]
        foreach shape [wire_shapes $net] {
            lassign $shape layer box kind
            if {![overlaps $box $phy_box]} continue
            lassign $box x0 y0 x1 y1
            set inside [list [expr {max($x0, $phy_x0)}] [expr {max($y0, $phy_y0)}] \
                             [expr {min($x1, $phy_x1)}] [expr {min($y1, $phy_y1)}]]
            set reaches_pin 0
            foreach pin $own {
                if {[lindex $pin 0] eq $layer && [within $inside [lindex $pin 1]]} { set reaches_pin 1 }
            }
            if {$reaches_pin} {
                incr access
            } else {
                lappend crossing "[$net getName] [$layer getName] $kind [box_text $box]"
            }
        }
    }
    result phy_clear_metal [expr {[llength $crossing] == 0}] \
        "[llength $crossing] wire, strap or via shapes over [$phy getName], $access more on its own pins[listed $crossing]"
}

evaluate phy_cells {
    set keepout [grown $phy_box $phy_keepout_target]
    set near_cells {}
    set cells 0
    foreach inst [$block getInsts] {
        if {[$inst isBlock] || ![$inst isPlaced]} continue
        incr cells
        set box [box_um [$inst getBBox]]
        if {[overlaps $box $keepout]} {
            lappend near_cells "[$inst getName] ([[$inst getMaster] getName]) at [box_text $box]"
        }
    }
    result phy_cells [expr {[llength $near_cells] == 0}] \
        [format "%d of %d placed cells within %.1f um of %s%s" [llength $near_cells] $cells \
             $phy_keepout_target [$phy getName] [listed $near_cells]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every signal port stands on the north edge on a pin layer, and the ports
# follow the strip's west-to-east order.
evaluate pins_north {
    set places [dict create]
    set wrong {}
    set layer_counts [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set boxes {}
        foreach pin [$bterm getBPins] {
            if {[$pin getPlacementStatus] in {NONE UNPLACED}} continue
            lappend boxes {*}[$pin getBoxes]
        }
        if {[llength $boxes] != 1} {
            lappend wrong "$name has [llength $boxes] placed shapes"
            continue
        }
        set box [lindex $boxes 0]
        set layer [[$box getTechLayer] getName]
        lassign [box_um $box] x0 y0 x1 y1
        dict set places $name [expr {($x0 + $x1) / 2}]
        dict incr layer_counts $layer
        if {![near $y1 $die_y1] || $layer ni $pin_edge_layers} {
            lappend wrong [format "%s on %s at %s" $name $layer [box_text [list $x0 $y0 $x1 $y1]]]
        }
    }
    set counts [join [lmap {layer count} [lsort -stride 2 -index 0 $layer_counts] {list $count on $layer}] {, }]
    result pins_north [expr {[dict size $places] > 0 && [llength $wrong] == 0}] \
        "[dict size $places] signal ports, $counts, all on the north edge on [join $pin_edge_layers { or }][listed $wrong]"
    set bad_layers {}
    foreach layer $pin_layers {
        if {$layer ni $pin_edge_layers} { lappend bad_layers $layer }
    }
    result pin_layer_settings [expr {[llength $bad_layers] == 0}] \
        "pin_layers $pin_layers in the settings, wanted within $pin_edge_layers"
}

evaluate pins_order {
    source $strip_pin_list
    set strip {}
    foreach {name layer x y width height status} $pin_places {
        lappend strip [list $x $name]
    }
    set strip_order [lmap entry [lsort -real -index 0 $strip] {lindex $entry 1}]
    set placed_order [lmap {name x} [lsort -real -stride 2 -index 1 $places] {set name}]
    set differences {}
    foreach name [lsort $strip_order] {
        if {![dict exists $places $name]} { lappend differences "$name missing" }
    }
    foreach name [lsort [dict keys $places]] {
        if {$name ni $strip_order} { lappend differences "$name not in the strip's list" }
    }
    if {[llength $differences] == 0} {
        for {set index 0} {$index < [llength $strip_order]} {incr index} {
            if {[lindex $placed_order $index] ne [lindex $strip_order $index]} {
                lappend differences [format "place %d from the west holds %s at %.3f um, the strip's order %s" \
                    [expr {$index + 1}] [lindex $placed_order $index] \
                    [dict get $places [lindex $placed_order $index]] [lindex $strip_order $index]]
            }
        }
    }
    result pins_order [expr {[llength $differences] == 0}] \
        "[llength $placed_order] ports against [llength $strip_order] of [file tail $strip_pin_list] sorted by x[listed $differences]"
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# The grid's straps reach M9; signal nets stop at the top's signal layer.
evaluate signal_layers {
    set top_level [[$tech findLayer $signal_top_target] getRoutingLevel]
    set high {}
    foreach {kind range} [list signal $signal_layers clock $clock_layers] {
        set highest [lindex [split $range -] end]
        if {[[$tech findLayer $highest] getRoutingLevel] > $top_level} {
            lappend high "$kind layers $range"
        }
    }
    result signal_layer_settings [expr {[llength $high] == 0}] \
        "signal $signal_layers, clock $clock_layers in the settings, up to $signal_top_target[listed $high]"

    set shapes {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach shape [wire_shapes $net] {
            lassign $shape layer box kind
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                lappend shapes "[$net getName] [$layer getName] $kind [box_text $box]"
            }
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                        lappend shapes "port [$bterm getName] [[$box getTechLayer] getName]"
                    }
                }
            }
        }
    }
    result signal_shapes [expr {[llength $shapes] == 0}] \
        "[llength $shapes] signal shapes or ports above $signal_top_target[listed $shapes]"
}

# ----------------------------------------------------------------------------
# Supply straps at partition pins
# ----------------------------------------------------------------------------

# The router reaches a partition pin on its own layer or by a via from the
# layer above, so no supply shape on either layer may stand over the pin or
# within that layer's minimum spacing of it. Higher straps leave that
# access free. Pin shapes are binned by 2 um squares for the search.
set bin 2.0
evaluate supply_pins {
    set pin_bins [dict create]
    set pin_shapes [dict create]
    dict for {instance box} $partition_boxes {
        dict set pin_shapes $instance 0
        foreach iterm [[$block findInst $instance] getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                lassign [box_um $rect] x0 y0 x1 y1
                dict incr pin_shapes $instance
                set entry [list $instance [[$iterm getMTerm] getName] [$layer getRoutingLevel] [$layer getName] \
                               [list $x0 $y0 $x1 $y1]]
                for {set i [expr {int(floor($x0 / $bin))}]} {$i <= int(floor($x1 / $bin))} {incr i} {
                    for {set j [expr {int(floor($y0 / $bin))}]} {$j <= int(floor($y1 / $bin))} {incr j} {
                        dict lappend pin_bins "$i $j" $entry
                    }
                }
            }
        }
    }

    set hits [dict create]
    set supplies {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        lappend supplies [$net getName]
        foreach shape [wire_shapes $net] {
            lassign $shape layer box kind
            if {[$layer getType] ne "ROUTING"} continue
            set level [$layer getRoutingLevel]
            lassign [grown $box [um [$layer getSpacing]]] x0 y0 x1 y1
            for {set i [expr {int(floor($x0 / $bin))}]} {$i <= int(floor($x1 / $bin))} {incr i} {
                for {set j [expr {int(floor($y0 / $bin))}]} {$j <= int(floor($y1 / $bin))} {incr j} {
                    if {![dict exists $pin_bins "$i $j"]} continue
                    foreach entry [dict get $pin_bins "$i $j"] {
                        lassign $entry instance pin pin_level pin_layer pin_box
                        if {$level != $pin_level && $level != $pin_level + 1} continue
                        if {![overlaps $pin_box [list $x0 $y0 $x1 $y1]]} continue
                        if {[dict exists $hits $instance $pin]} continue
                        dict set hits $instance $pin [format "%s %s %s %s over %s %s at %s" \
                            [$net getName] [$layer getName] $kind [box_text $box] $pin $pin_layer [box_text $pin_box]]
                    }
                }
            }
        }
    }
    if {[llength $supplies] == 0} {
        error "no supply net in the layout"
    }
    dict for {instance count} $pin_shapes {
        set found [expr {[dict exists $hits $instance] ? [dict values [dict get $hits $instance]] : {}}]
        result "${instance}_pins_clear" [expr {$count > 0 && [llength $found] == 0}] \
            "[llength $found] of $count pin shapes under or within spacing of a [join $supplies /] shape on their layer or the one above[listed $found]"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

verdict
