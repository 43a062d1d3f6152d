# ============================================================================
# write_top_views.tcl: abstract and timing view of kgen_top
# ============================================================================

# One session writes one view, as for the partition: the abstract, or the
# timing view of one corner with that corner alone loaded.

set database       $::env(TOP_DB)
set parasitics     $::env(TOP_SPEF)
set sdc_file       $::env(TOP_SDC)
set partition_dir  $::env(PARTITION_VIEW_DIR)
set phy_dir        $::env(PHY_DIR)
set power_sources  $::env(TOP_POWER_SOURCES)

set_thread_count 4
source [file join [file dirname [info script]] view_session.tcl]

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

if {$view ne "lef"} {
    read_liberty $partition_dir/kgen_partition_$view.lib
    read_liberty $phy_dir/lookaside_phy_$view.lib
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![is_routed $block]} {
    error "[file tail $database] has no routed signal net; the top's views come from its routed database"
}
set origin "from the routed database [file tail $database]."

proc microns {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$view eq "lef"} {
    set die [$block getDieArea]
    set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

    # PHY column
    set phys {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "lookaside_phy"} {
            lappend phys $inst
        }
    }
    if {[llength $phys] != 1} {
        error "expected one lookaside_phy instance, found [llength $phys]"
    }
    set phy [lindex $phys 0]
    set phy_box [$phy getBBox]
    lassign [list [$phy_box xMin] [$phy_box yMin] [$phy_box xMax] [$phy_box yMax]] px0 py0 px1 py1

    # The top's wires land on the PHY's pins, which reach this far in from
    # its edge. Deeper than that, no metal of the top may stand over it.
    set landing 0
    foreach mterm [[$phy getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set width [[$phy getMaster] getWidth]
                set height [[$phy getMaster] getHeight]
                set depth [expr {min([$box xMax], $width - [$box xMin], [$box yMax], $height - [$box yMin])}]
                set landing [expr {max($landing, $depth)}]
            }
        }
    }

    set inside 0
    set deepest 0
    set intruders {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set boxes {}
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set bounds [$wire getBBox]
            if {[$bounds xMax] > $px0 && [$bounds xMin] < $px1 && [$bounds yMax] > $py0 && [$bounds yMin] < $py1} {
                $shapes begin $wire
                while {[$shapes next $shape]} {
                    lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x1 <= $px0 || $x0 >= $px1 || $y1 <= $py0 || $y0 >= $py1} {
                continue
            }
            incr inside
            set depth [expr {min($x1 - $px0, $px1 - $x0, $y1 - $py0, $py1 - $y0)}]
            set deepest [expr {max($deepest, $depth)}]
            if {$depth > $landing} {
                lappend intruders [$net getName]
            }
        }
    }
    puts "PHY column: [microns $px0] [microns $py0] [microns $px1] [microns $py1], $inside shapes of the top\
          within [microns $deepest] um of its edge, pins [microns $landing] um deep"
    if {[llength $intruders]} {
        error "metal of the top stands over the PHY deeper than its pins, on [lsort -unique $intruders]"
    }

    # Supply pins and bump feed points
    set straps {}
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        dict set straps $name {}
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] ne "M9"} {
                        error "$name has a pin on [[$box getTechLayer] getName]; the chip lands on M9 alone"
                    }
                    dict lappend straps $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }

    # The sign-off drop analysis feeds the grid at these points, so each must
    # fall on a supply pin of its own net.
    set channel [open $power_sources]
    set text [read $channel]
    close $channel
    set feeds {}
    foreach name {VDD VSS} {
        set start [string first "sources.$name " $text]
        set stop [string first "\n\]" $text $start]
        if {$start < 0 || $stop < 0} {
            error "no sources.$name in $power_sources"
        }
        set list [string range $text $start $stop]
        set points [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $list]
        if {![llength $points]} {
            error "no feed points of $name in $power_sources"
        }
        set missed 0
        foreach {- layer x y} $points {
            if {$layer ne "M9"} {
                error "feed point of $name on $layer in $power_sources; the straps are on M9"
            }
            set x [expr {round($x * $dbu)}]
            set y [expr {round($y * $dbu)}]
            set found 0
            foreach strap [dict get $straps $name] {
                lassign $strap x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set found 1
                    break
                }
            }
            if {!$found} {
                incr missed
            }
            if {$x >= $px0 && $x <= $px1 && $y >= $py0 && $y <= $py1} {
                error "feed point of $name at [microns $x] [microns $y] stands over the PHY"
            }
        }
        dict set feeds $name [expr {[llength $points] / 4}]
        puts "Supply $name: [llength [dict get $straps $name]] M9 straps, [dict get $feeds $name] feed points, $missed off the straps"
        if {$missed} {
            error "$missed feed points of $name in $power_sources miss its M9 straps"
        }
    }

    # The top routes signals to M7 and lands its supply on M8 and M9, so
    # M1 to M9 are closed over the whole die. M9 stays open over the supply
    # straps alone, which are the pins that the bumps land on.
    set metal_layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [regexp {^M[1-9]$} [$layer getName]]} {
            lappend metal_layers [$layer getName]
        }
    }
    set pin_boxes [concat [dict get $straps VDD] [dict get $straps VSS]]
    set edges [list [lindex $die_box 0] [lindex $die_box 2]]
    foreach box $pin_boxes {
        lappend edges [lindex $box 0] [lindex $box 2]
    }
    set edges [lsort -integer -unique $edges]
    set open_m9 {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set covered {}
        foreach box $pin_boxes {
            lassign $box x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} {
                lappend covered [list $y0 $y1]
            }
        }
        set y [lindex $die_box 1]
        foreach span [lsort -integer -index 0 $covered] {
            lassign $span y0 y1
            if {$y0 > $y} {
                lappend open_m9 [list $left $y $right $y0]
            }
            set y [expr {max($y, $y1)}]
        }
        if {$y < [lindex $die_box 3]} {
            lappend open_m9 [list $left $y $right [lindex $die_box 3]]
        }
    }

    set obstructions {}
    foreach layer $metal_layers {
        lappend obstructions "    LAYER $layer ;"
        set rects [expr {$layer eq "M9" ? $open_m9 : [list $die_box]}]
        foreach rect $rects {
            lappend obstructions "      RECT [join [lmap value $rect {microns $value}]] ;"
        }
    }
    set lef $view_dir/kgen_top.lef
    write_abstract $lef $obstructions

    set signal_pins 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    puts "Abstract: [microns [lindex $die_box 2]] x [microns [lindex $die_box 3]] um, $signal_pins signal pins,\
          obstructions on [join $metal_layers {, }]"

    set header [list \
        "Abstract of kgen_top, written by flow/views/write_top_views.tcl" \
        $origin \
        "" \
        "M1 to M9 are obstructed over the whole die, except the M9 supply straps," \
        "which are the VDD and VSS pins. Bumps land on them at the feed points of" \
        "the block's drop analysis, [dict get $feeds VDD] for VDD and [dict get $feeds VSS] for VSS." \
        "" \
        "PHY column: lookaside_phy ([$phy getName]) occupies x [microns $px0] to [microns $px1] um and" \
        "y [microns $py0] to [microns $py1] um. Its lanes reach bumps straight above it, so the block" \
        "has no metal there on any layer beyond the landings on the PHY's own pins" \
        "([microns $landing] um from its edge). The chip must keep its own routing, grid and" \
        "supply bumps out of this column on every layer, and give its bump" \
        "sites to the PHY's lanes alone, as the PHY's own views define them."]
    prepend $lef [join [lmap line $header {string trimright "# $line"}] "\n"]\n
    exit
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

file mkdir $view_dir/logs
set constraints $view_dir/logs/kgen_top_$view.sdc
copy_without_driving_cells $sdc_file $constraints
set ::clock_tree_built 1
read_sdc $constraints
source $platform_dir/setRC.tcl
read_spef $parasitics

# The tool layer's settings of the timer for views, if any: each input of a
# gate is timed alone, also where two inputs share a net, as sign-off and
# flat timing time them.
if {[info exists ::env(VIEW_TCL)] && $::env(VIEW_TCL) ne ""} {
    eval $::env(VIEW_TCL)
}

set lib $view_dir/kgen_top_$view.lib
write_timing_model -library_name kgen_top_$view -cell_name kgen_top $lib

set channel [open $lib]
set body [read $channel]
close $channel
regsub {^/\* generated-by[^\n]*\*/\n} $body {} body
set channel [open $lib w]
puts -nonewline $channel $body
close $channel
set header [list "Timing view of kgen_top at $corner, written by flow/views/write_top_views.tcl" $origin \
    "Functional mode. The parasitics are [file tail $parasitics]."]
prepend $lib "/* [join $header "\n   "] */\n"
