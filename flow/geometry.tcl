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
# bit order, least significant first. A range such as tuple_data[32:63]
# gives those bits alone.
proc ports_matching {pattern} {
    set low  -1
    set high -1
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $pattern - bus low high]} {
        set pattern "$bus\[*\]"
    }
    set pattern [string map {[ \\[ ] \\]} $pattern]
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} continue
        if {$low >= 0} {
            regexp {\[(\d+)\]$} $name - bit
            if {$bit < $low || $bit > $high} continue
        }
        lappend names $name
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

# A halo is held in the master's own frame, so the sides of a mirrored
# macro swap on the die. Sides on the die in um: left bottom right top
proc die_halo {inst} {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} { return {0 0 0 0} }
    lassign [lmap side [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {um $side}] \
        left bottom right top
    if {[$inst getOrient] in {MY R180}} { lassign [list $right $left] left right }
    if {[$inst getOrient] in {MX R180}} { lassign [list $top $bottom] bottom top }
    list $left $bottom $right $top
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
            lassign [die_halo $inst] left bottom right top
            lappend boxes [list \
                [expr {max($cx0, [um [$box xMin]] - $left)}] \
                [expr {max($cy0, [um [$box yMin]] - $bottom)}] \
                [expr {min($cx1, [um [$box xMax]] + $right)}] \
                [expr {min($cy1, [um [$box yMax]] + $top)}]]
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
