# ============================================================================
# geometry.tcl: layout queries and area figures
# ============================================================================

proc read_lefs {platform_dir vt_flavours sram_masters} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach sram $sram_masters {
        read_lef $platform_dir/lef/$sram.lef
    }
}

# An SRAM is found by its master and by the wrapper that holds it somewhere
# in its hierarchical name.
proc find_sram {master wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {$wrapper in [split [$inst getName] "./"]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master inside $wrapper, found [llength $found]"
    }
    return [lindex $found 0]
}

# Band above the exact-match SRAM's halo, up to the core's north edge, that
# carries all wiring between the west half and the channel: {x0 y0 x1 y1}.
proc wiring_band {} {
    global srams sram_halo_pin sram_halo_top
    foreach {name master wrapper orient} $srams {
        if {$name eq "exact"} { set box [[find_sram $master $wrapper] getBBox] }
    }
    set core [[ord::get_db_block] getCoreArea]
    list [um [$box xMin]] [expr {[um [$box yMax]] + $sram_halo_top}] \
         [expr {[um [$box xMax]] + $sram_halo_pin}] [um [$core yMax]]
}

# Bus bits sort by index, so a pattern such as key_data[*] gives the bus in
# bit order, least significant first.
proc ports_matching {pattern} {
    set pattern [string map {[ \\[ ] \\]} $pattern]
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -command compare_bits $names]
}

proc compare_bits {a b} {
    set a_index -1
    set b_index -1
    regexp {^(.*)\[(\d+)\]$} $a - a_base a_index
    regexp {^(.*)\[(\d+)\]$} $b - b_base b_index
    if {[info exists a_base] && [info exists b_base] && $a_base eq $b_base} {
        return [expr {$a_index - $b_index}]
    }
    return [string compare $a $b]
}

# Area covered by a list of boxes {x0 y0 x1 y1}, on the grid of their edges.
proc union_area {boxes} {
    set xs [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
    set ys [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
            set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
                    set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) \
                                          * ([lindex $ys $j+1] - [lindex $ys $j])}]
                    break
                }
            }
        }
    }
    return $area
}

# Standard cells (taps and fill aside) over the core less the macros and
# their halos.
proc utilization {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set cx0 [um [$core xMin]]
    set cy0 [um [$core yMin]]
    set cx1 [um [$core xMax]]
    set cy1 [um [$core yMax]]
    set boxes {}
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set box  [$inst getBBox]
            set halo [$inst getHalo]
            set left 0
            set bottom 0
            set right 0
            set top 0
            if {$halo ne "NULL"} {
                set left   [$halo xMin]
                set bottom [$halo yMin]
                set right  [$halo xMax]
                set top    [$halo yMax]
            }
            lappend boxes [list \
                [expr {max($cx0, [um [expr {[$box xMin] - $left}]])}] \
                [expr {max($cy0, [um [expr {[$box yMin] - $bottom}]])}] \
                [expr {min($cx1, [um [expr {[$box xMax] + $right}]])}] \
                [expr {min($cy1, [um [expr {[$box yMax] + $top}]])}]]
        } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
            set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    set free [expr {($cx1 - $cx0) * ($cy1 - $cy0) - [union_area $boxes]}]
    return [list $cells $free [expr {$cells / $free}]]
}

proc um {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}
