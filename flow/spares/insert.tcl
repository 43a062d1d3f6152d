# ============================================================================
# insert.tcl: spare clusters with their tie cells, for both levels
# ============================================================================

source [file join [file dirname [info script]] mix.tcl]

# The stretch of a row between hard blockages that lies nearest to x
proc free_segment {block row x} {
    set box [$row getBBox]
    set segments [list [list [$box xMin] [$box xMax]]]
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
        set area [$blockage getBBox]
        if {[$area yMin] >= [$box yMax] || [$area yMax] <= [$box yMin]} continue
        set cut {}
        foreach segment $segments {
            lassign $segment low high
            if {[$area xMax] <= $low || [$area xMin] >= $high} {
                lappend cut $segment
                continue
            }
            if {[$area xMin] > $low} { lappend cut [list $low [$area xMin]] }
            if {[$area xMax] < $high} { lappend cut [list [$area xMax] $high] }
        }
        set segments $cut
    }
    set best {}
    foreach segment $segments {
        lassign $segment low high
        set gap [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $low $high]
        }
    }
    lrange $best 1 2
}

# A cluster's groups (a spare and its ties) go side by side into the rows
# nearest its site, each group into the row that is shortest so far, and
# stay there (FIRM) while the other cells are legalized around them, so
# that the cluster stays compact. A narrow region, such as a channel, takes
# the cluster in more rows.
proc place_cluster {block groups x y} {
    set dbu [$block getDbUnitsPerMicron]
    set width 0
    foreach group $groups {
        foreach inst $group {
            incr width [[$inst getMaster] getWidth]
        }
    }
    set middle [expr {round($x * $dbu)}]
    set centre [expr {round($y * $dbu)}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach rows_wanted {4 6 8} {
        # A row takes its share and 1 um for the taps that it steps over.
        set fill [expr {$width / $rows_wanted}]
        set need [expr {$fill + 1000}]
        set left [expr {$middle - $fill / 2}]

        # A site near the end of a row or a blockage moves the cluster
        # inwards, by no more than its width, and rows count only near the
        # site.
        set reach [expr {$rows_wanted * $row_height + 1000}]
        set rows {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            set offset [expr {abs(([$box yMin] + [$box yMax]) / 2 - $centre)}]
            if {$offset > $reach} continue
            set segment [free_segment $block $row $middle]
            if {$segment eq ""} continue
            lassign $segment low high
            if {$high - $low < $need} continue
            set start [expr {min(max($left, $low), $high - $need)}]
            if {abs($start - $left) <= $need} {
                lappend rows [list $offset $row $start $high]
            }
        }
        set rows [lrange [lsort -integer -index 0 $rows] 0 [expr {$rows_wanted - 1}]]
        if {[llength $rows] == $rows_wanted} break
    }
    if {[llength $rows] < $rows_wanted} {
        error "fewer than $rows_wanted rows hold the cluster at $x $y"
    }

    # Taps and the clusters placed before are in the way.
    set ends [dict create]
    set limits [dict create]
    set blocked [dict create]
    foreach entry $rows {
        lassign $entry - row start high
        set site [[$row getSite] getWidth]
        set origin [[$row getBBox] xMin]
        dict set ends $row [expr {$origin + (($start - $origin + $site - 1) / $site) * $site}]
        dict set limits $row $high
        dict set blocked $row {}
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED} || [[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        foreach row [dict keys $blocked] {
            set box [$row getBBox]
            if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
                dict lappend blocked $row [list [$cell xMin] [$cell xMax]]
            }
        }
    }

    # Each group goes to the shortest row that still holds it after the
    # taps that it steps over.
    foreach group $groups {
        set size 0
        foreach inst $group {
            incr size [[$inst getMaster] getWidth]
        }
        set row ""
        foreach {candidate end} [lsort -integer -stride 2 -index 1 $ends] {
            set at $end
            set moved 1
            while {$moved} {
                set moved 0
                foreach interval [dict get $blocked $candidate] {
                    lassign $interval low high
                    if {$at < $high && $at + $size > $low} {
                        set site [[$candidate getSite] getWidth]
                        set origin [[$candidate getBBox] xMin]
                        set at [expr {$origin + (($high - $origin + $site - 1) / $site) * $site}]
                        set moved 1
                    }
                }
            }
            if {$at + $size <= [dict get $limits $candidate]} {
                set row $candidate
                break
            }
        }
        if {$row eq ""} {
            error "no row near $x $y holds [[lindex $group 0] getName]"
        }
        foreach inst $group {
            $inst setOrient [$row getOrient]
            $inst setLocation $at [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            incr at [[$inst getMaster] getWidth]
        }
        dict set ends $row $at
    }
}

# Makes every cluster of the level's site list and returns the count of
# each cell. Spare gates, the clock gate, ties and tie nets are kept from
# repair; spare flops stay free, because the tree builder must move their
# clock pins to its leaf buffers.
proc insert_spares {level sites clock_net} {
    global spare_prefix spare_mix spare_mix_levels spare_tie_cell spare_tie_pin
    global spare_clock_pin spare_flop_kind
    set block [ord::get_db_block]
    set db [ord::get_db]
    set column [lsearch -exact $spare_mix_levels $level]
    if {$column < 0} {
        error "the spare mix has no column for $level"
    }
    set columns [expr {2 + [llength $spare_mix_levels]}]
    set tie_master [$db findMaster $spare_tie_cell]

    foreach inst [$block getInsts] {
        if {[string match ${spare_prefix}* [$inst getName]]} {
            error "[$inst getName] already carries the spare prefix"
        }
    }

    set counts [dict create]
    foreach {cluster x y use} $sites {
        set groups {}
        for {set first 0} {$first < [llength $spare_mix]} {incr first $columns} {
            lassign [lrange $spare_mix $first end] kind cell
            set count [lindex $spare_mix [expr {$first + 2 + $column}]]
            set master [$db findMaster $cell]
            if {$master eq "NULL"} {
                error "no cell $cell"
            }
            for {set number 1} {$number <= $count} {incr number} {
                set name ${spare_prefix}${cluster}_${kind}_$number
                set inst [odb::dbInst_create $block $master $name]
                set group [list $inst]
                dict incr counts $cell
                foreach mterm [$master getMTerms] {
                    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
                    set pin [$mterm getName]
                    if {$kind eq $spare_flop_kind && $pin eq $spare_clock_pin} {
                        [$inst findITerm $pin] connect $clock_net
                        continue
                    }
                    set tie [odb::dbInst_create $block $tie_master ${name}_tie_$pin]
                    set net [odb::dbNet_create $block ${name}_low_$pin]
                    [$tie findITerm $spare_tie_pin] connect $net
                    [$inst findITerm $pin] connect $net
                    $tie setDoNotTouch 1
                    $net setDoNotTouch 1
                    lappend group $tie
                    dict incr counts $spare_tie_cell
                }
                if {$kind ne $spare_flop_kind} {
                    $inst setDoNotTouch 1
                }
                lappend groups $group
            }
        }
        place_cluster $block $groups $x $y
    }
    return $counts
}
