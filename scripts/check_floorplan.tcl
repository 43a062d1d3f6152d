# ============================================================================
# check_floorplan.tcl: layout held to the floorplan and scan targets
# ============================================================================

# A layout (.odb, or .def with the kit's LEFs) is held to a settings file.
# CHECK_STAGE is "floorplan" for the scan netlist before placement, which
# must meet the starting utilization, or "placed", which must also hold the
# scan chains.

set root [file normalize [file join [file dirname [info script]] ..]]
source $::env(CHECK_SETTINGS)
source $root/flow/geometry.tcl
set_thread_count $threads

set layout $::env(CHECK_LAYOUT)
set stage  $::env(CHECK_STAGE)
if {$stage ni {floorplan placed}} {
    error "CHECK_STAGE is $stage, not floorplan or placed"
}

read_lefs $::env(PLATFORM_DIR) $vt_flavours $sram_masters
if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_db $layout
}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# Positions agree within 0.1 um
set tolerance 0.1
set failures 0
set checks   0

proc result {name passed detail} {
    global failures checks
    incr checks
    if {$passed} {
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr failures
    }
}

proc listed {items} {
    if {[llength $items] == 0} { return "" }
    return "; [join [lrange $items 0 4] {; }]"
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

lassign [box_um $core] core_x0 core_y0 core_x1 core_y1
lassign [box_um $die] die_x0 die_y0 die_x1 die_y1

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Four partitions, the spine and the planned channels make the top's strip.
set die_width  [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set strip [expr {(4 * $die_width + $spine_width + 4 * $channel_planned) / $die_height}]
result strip_ratio [expr {abs($strip - $strip_ratio) <= $strip_ratio_margin}] \
    [format "%.1f x %.1f um die, top strip %.2f : 1, wanted %.1f +- %.1f" \
         $die_width $die_height $strip $strip_ratio $strip_ratio_margin]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Before placement the scan netlist must start within the margin of the
# target. Repair may add cells later, up to the placed ceiling.
lassign [utilization] cells free ratio
set percent [format "%.1f %% (%.1f um2 over %.1f um2)" [expr {100 * $ratio}] $cells $free]
if {$stage eq "floorplan"} {
    result utilization [expr {abs($ratio - $utilization) <= $utilization_margin}] \
        "$percent, target [expr {100 * $utilization}] +- [expr {100 * $utilization_margin}] %"
} else {
    result utilization [expr {$ratio >= $utilization - $utilization_margin
                              && $ratio <= $placed_utilization_max}] \
        "$percent, from [expr {100 * ($utilization - $utilization_margin)}] to [expr {100 * $placed_utilization_max}] %"
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
result sram_count [expr {[llength $macros] == [llength $srams] / 4}] \
    "[llength $macros] macros, [expr {[llength $srams] / 4}] in the settings"

foreach {name master wrapper orient} $srams {
    if {[catch {find_sram $master $wrapper} inst]} {
        result "sram_$name" 0 $inst
        continue
    }
    set box [box_um [$inst getBBox]]
    dict set placed $name $box
    lassign $box x0 y0 x1 y1
    result "${name}_orientation" [expr {[$inst getOrient] eq $orient}] \
        "[$inst getName] is [$inst getOrient], wanted $orient"
    result "${name}_fixed" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
        "status [$inst getPlacementStatus]"
    result "${name}_south_edge" [near $y0 $die_y0] \
        [format "bottom at %.3f um, die bottom at %.3f um" $y0 $die_y0]
    result "${name}_inside_die" [expr {$x0 >= $die_x0 && $x1 <= $die_x1 && $y1 <= $die_y1}] \
        [format "x %.3f to %.3f um" $x0 $x1]
}

if {[dict exists $placed range] && [dict exists $placed exact] && [dict exists $placed prefix]} {
    lassign [dict get $placed range]  range_x0 - range_x1
    lassign [dict get $placed exact]  exact_x0 - exact_x1
    lassign [dict get $placed prefix] prefix_x0 - prefix_x1
    result range_east_edge [near $range_x1 $die_x1] \
        [format "east side at %.3f um, die edge at %.3f um" $range_x1 $die_x1]
    result sram_channel [near [expr {$range_x0 - $exact_x1}] $sram_channel] \
        [format "%.3f um between the exact-match and range pin edges, wanted %.1f" \
             [expr {$range_x0 - $exact_x1}] $sram_channel]
    result prefix_west_half [expr {($prefix_x0 + $prefix_x1) / 2 < ($core_x0 + $core_x1) / 2}] \
        [format "centre at %.3f um" [expr {($prefix_x0 + $prefix_x1) / 2}]]
}

set overlapping 0
foreach a $macros {
    foreach b $macros {
        if {$a ne $b && [overlaps [box_um [$a getBBox]] [box_um [$b getBBox]]]} { incr overlapping }
    }
}
result macro_overlap [expr {$overlapping == 0}] "[expr {$overlapping / 2}] overlapping pairs"

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

# The pin side follows the orientation: west in R0, east in MY.
set halo_boxes {}
set short_halos {}
foreach inst $macros {
    if {[$inst getHalo] eq "NULL"} {
        lappend short_halos "[$inst getName] has none"
        continue
    }
    lassign [die_halo $inst] left bottom right top
    if {[$inst getOrient] eq "MY"} {
        set pin_side $right
    } else {
        set pin_side $left
    }
    if {$pin_side < $sram_halo_pin - 1e-6 || $top < $sram_halo_top - 1e-6} {
        lappend short_halos [format "%s %.2f on the pin side, %.2f on top" [$inst getName] $pin_side $top]
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend halo_boxes [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] \
                             [expr {$x1 + $right}] [expr {$y1 + $top}]]
}
result halo_size [expr {[llength $short_halos] == 0}] \
    "at least $sram_halo_pin um on the pin side and $sram_halo_top um on top[listed $short_halos]"

set rows_inside 0
foreach row [$block getRows] {
    foreach halo $halo_boxes {
        if {[overlaps [box_um [$row getBBox]] $halo]} { incr rows_inside }
    }
}
result halo_rows [expr {$rows_inside == 0}] "$rows_inside rows reach into a halo"

set cells_inside 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [box_um [$inst getBBox]]
    foreach halo $halo_boxes {
        if {[overlaps $box $halo]} { incr cells_inside }
    }
}
result halo_cells [expr {$cells_inside == 0}] "$cells_inside cells inside a halo"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every port belongs to one group, lies on the group's edge, layer and span,
# and follows the group's order along the edge.
proc pin_place {bterm} {
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} { return {} }
    set pin [lindex $pins 0]
    if {[$pin getPlacementStatus] in {NONE UNPLACED}} { return {} }
    set box [lindex [$pin getBoxes] 0]
    list [[$box getTechLayer] getName] {*}[box_um $box]
}

proc edge_of {place} {
    global die_x0 die_y0 die_x1 die_y1
    lassign $place layer x0 y0 x1 y1
    if {[near $x0 $die_x0]} { return west }
    if {[near $x1 $die_x1]} { return east }
    if {[near $y1 $die_y1]} { return north }
    if {[near $y0 $die_y0]} { return south }
    return inside
}

lassign $scan_pins scan_in scan_out
lassign $scan_pin_span span_from span_to
set groups $pin_groups
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend groups $scan_pin_edge M5 $span_from $span_to [list "$scan_in\[$chain\]" "$scan_out\[$chain\]"]
}

set grouped [dict create]
foreach {edge layer from to patterns} $groups {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[ports_matching $pattern]
    }
    set wrong {}
    set positions {}
    if {$edge in {west east}} {
        set length [expr {$die_y1 - $die_y0}]
    } else {
        set length [expr {$die_x1 - $die_x0}]
    }
    foreach name $names {
        dict set grouped $name 1
        set place [pin_place [$block findBTerm $name]]
        if {$place eq ""} {
            lappend wrong "$name unplaced"
            continue
        }
        lassign $place pin_layer x0 y0 x1 y1
        if {$edge in {west east}} {
            set along [expr {($y0 + $y1) / 2}]
        } else {
            set along [expr {($x0 + $x1) / 2}]
        }
        lappend positions $along
        if {[edge_of $place] ne $edge || $pin_layer ne $layer
                || $along < $from * $length - $tolerance || $along > $to * $length + $tolerance} {
            lappend wrong [format "%s on %s %s at %.2f" $name [edge_of $place] $pin_layer $along]
        }
    }
    set ordered [expr {$positions eq [lsort -real $positions]}]
    result "pins [lindex $names 0]" [expr {[llength $names] > 0 && [llength $wrong] == 0 && $ordered}] \
        "[llength $names] ports on $edge $layer from $from to $to[expr {$ordered ? {} : {, out of order}}][listed $wrong]"
}

set loose {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![dict exists $grouped [$bterm getName]]} { lappend loose [$bterm getName] }
}
result pins_all_grouped [expr {[llength $loose] == 0}] "[llength $loose] ports outside every group[listed $loose]"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set signal_top [lindex [split $signal_layers -] 1]
result signal_layers [expr {[[$tech findLayer $signal_top] getRoutingLevel] <= $top_level}] \
    "signal routing $signal_layers, top layer $top_layer"

set high_shapes 0
set supply_pins {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { incr high_shapes }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { incr high_shapes }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_shapes }
            if {[[$bterm getNet] getSigType] in {POWER GROUND}} { dict set supply_pins $layer 1 }
        }
    }
}
result top_layer [expr {$high_shapes == 0}] "$high_shapes shapes or pins above $top_layer"
result supply_pins [expr {[dict keys $supply_pins] eq [list $strap_layer]}] \
    "supply pins on [dict keys $supply_pins], wanted $strap_layer"

set unconnected 0
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
result sram_supply [expr {$unconnected == 0}] "$unconnected SRAM supply pins without a net"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Spare flops stay off the chains, with SE and SI tied low, until a
# metal-only fix takes one. They are named by their prefix and held apart.
source $root/flow/spares/mix.tcl
set plain 0
set scan_cells [dict create]
set spare_flops [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} { incr plain }
    if {![string match SDFH* $master]} continue
    if {[string match ${spare_prefix}* [$inst getName]]} {
        dict set spare_flops [$inst getName] $inst
    } else {
        dict set scan_cells [$inst getName] $inst
    }
}
result scan_flops [expr {$plain == 0 && [dict size $scan_cells] > 0}] \
    "[dict size $scan_cells] SDFH flops, $plain plain flops left"

# Buffers and inverters that repair put in may stand on a scan path, and
# each inverter and each flop turns the data over once. The search goes at
# most a few cells deep from each flop output. A flop output may also reach
# a functional output port, which is not a chain end.
proc follow {net {depth 0}} {
    global scan_out
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match SDFH* [[$inst getMaster] getName]]
                && [[$iterm getMTerm] getName] eq "SI"} {
            return [list flop $inst 0]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match "$scan_out\\\[*" [$bterm getName]]} {
            return [list port $bterm 0]
        }
    }
    if {$depth >= 6} { return [list end {} 0] }
    foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} $master]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set found [follow $output [expr {$depth + 1}]]
        if {[lindex $found 0] ne "end"} {
            if {[string match INV* $master]} { lset found 2 [expr {[lindex $found 2] + 1}] }
            return $found
        }
    }
    return [list end {} 0]
}

proc enable_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

if {$stage eq "placed"} {
    set lengths {}
    set faults {}
    set visited [dict create]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set in_term [$block findBTerm "$scan_in\[$chain\]"]
        if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
            lappend faults "$scan_in\[$chain\] missing"
            continue
        }
        set step [follow [$in_term getNet]]
        set count 0
        set inversions 0
        while {[lindex $step 0] eq "flop"} {
            set inst [lindex $step 1]
            incr inversions [expr {[lindex $step 2] + 1}]
            if {[dict exists $visited [$inst getName]]} {
                lappend faults "[$inst getName] in two chains"
                break
            }
            dict set visited [$inst getName] 1
            incr count
            set step [follow [[$inst findITerm QN] getNet]]
        }
        incr inversions [lindex $step 2]
        lappend lengths $count
        if {[lindex $step 0] ne "port" || [[lindex $step 1] getName] ne "$scan_out\[$chain\]"} {
            lappend faults "chain $chain does not reach $scan_out\[$chain\]"
        }
        if {$inversions % 2} {
            lappend faults "chain $chain inverts"
        }
    }
    set longest [tcl::mathfunc::max 0 {*}$lengths]
    result scan_chains [expr {[llength $lengths] == $scan_chains && [llength $faults] == 0}] \
        "[llength $lengths] chains of [join $lengths { }] flops[listed $faults]"
    result scan_chain_length [expr {$longest <= $scan_chain_max && $longest > 0}] \
        "longest $longest flops, at most $scan_chain_max"
    result scan_coverage [expr {[dict size $visited] == [dict size $scan_cells]}] \
        "[dict size $visited] of [dict size $scan_cells] SDFH flops on a chain"

    set stray 0
    dict for {name inst} $scan_cells {
        if {[enable_source [$inst findITerm SE]] ne $scan_enable_port} { incr stray }
    }
    result scan_enable [expr {$stray == 0}] "$stray SE pins not fed from $scan_enable_port through buffers"

    set chained 0
    set untied 0
    dict for {name inst} $spare_flops {
        if {[dict exists $visited $name]} { incr chained }
        foreach pin {SE SI} {
            set net [[$inst findITerm $pin] getNet]
            set tied 0
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                        set tied 1
                    }
                }
            }
            if {!$tied} { incr untied }
        }
    }
    result scan_spares [expr {$chained == 0 && $untied == 0}] \
        "[dict size $spare_flops] spare flops ($spare_prefix*) off the chains as spares for a metal-only fix, $chained on a chain, $untied SE or SI pins not tied"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "[expr {$checks - $failures}] passed, $failures failed"
exit [expr {$failures > 0}]
