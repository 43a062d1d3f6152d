# ============================================================================
# scan_stitch.tcl: spine scan chains by clock and location
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] session.tcl]

open_stage 4_global_place
read_timing

set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------

set domain [dict create]
foreach {clock ports} $scan_domains {
    foreach cell [all_registers -clock $clock -cells] {
        dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $domain $name]} {
        error "Scan flop $name is on no scan clock"
    }
    dict lappend flops [dict get $domain $name] [list $inst {*}[centre $inst]]
}

# A flop whose data comes from a register of the other clock, through
# nothing but buffers and inverters, is a synchronizer's first stage or
# takes staged data across. No chain may end on one.
proc first_stage {inst} {
    global domain
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set name [$driver getName]
        if {[dict exists $domain $name]} {
            return [expr {[dict get $domain $name] ne [dict get $domain [$inst getName]]}]
        }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# A clock's flops are cut into columns of equal count from west to east.
# Each chain runs south through the west half of its column and back north
# through the east half, so both ends lie near the ports on the north edge.
set chains {}
foreach {clock ports} $scan_domains {
    set members [lsort -integer -index 1 [dict get $flops $clock]]
    set firsts 0
    foreach entry $members {
        incr firsts [first_stage [lindex $entry 0]]
    }
    puts "Flops on $clock that take data from the other clock: $firsts"
    set count [llength $ports]
    set length [expr {int(ceil(double([llength $members]) / $count))}]
    foreach port $ports {
        set column [lrange $members 0 [expr {$length - 1}]]
        set members [lrange $members $length end]
        set half [expr {[llength $column] / 2}]
        set south [lsort -integer -decreasing -index 2 [lrange $column 0 [expr {$half - 1}]]]
        set north [lsort -integer -increasing -index 2 [lrange $column $half end]]
        set order [lmap entry [concat $south $north] {lindex $entry 0}]
        set last [expr {[llength $order] - 1}]
        while {[first_stage [lindex $order $last]]} {
            incr last -1
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
        lappend chains [list $port $clock $order]
    }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# SDFH has only QN, so every flop inverts. A chain of odd length ends in an
# inverter, so that each chain shifts from port to port without inversion,
# and every chain ends in a buffer under its port.
set chain_file [open $build_dir/scan_chains.txt w]
set tie_offs {}
foreach chain $chains {
    lassign $chain port clock members

    set input [$block findBTerm "scan_in\[$port\]"]
    if {[set previous [$input getNet]] eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$port\]"]
        $input connect $previous
    }

    # The spine's scan inputs drove nothing when the ports were buffered,
    # so each gets its buffer here, under its pin.
    if {[llength [$previous getITerms]] == 0} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_in_buffer$port"]
        set pin [lindex [$input getBPins] 0]
        $buffer setLocation [[$pin getBBox] xMin] [expr {[[$block getCoreArea] yMax] - [[$buffer getMaster] getHeight]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        set previous [odb::dbNet_create $block "scan_in_buffered$port"]
        [$buffer findITerm Y] connect $previous
    }
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName].scan_qn"]
        }
        set previous [$output getNet]
    }

    set port_net [[$block findBTerm "scan_out\[$port\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend tie_offs [$iterm getInst]
            $iterm disconnect
        }
    }
    if {[llength $members] % 2} {
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] "scan_out_inverter$port"]
        $inverter setLocation {*}[centre [lindex $members end]]
        $inverter setPlacementStatus PLACED
        [$inverter findITerm A] connect $previous
        set previous [odb::dbNet_create $block "scan_out_inverted$port"]
        [$inverter findITerm Y] connect $previous
    }
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_driver$port"]
    set pin [lindex [[$block findBTerm "scan_out\[$port\]"] getBPins] 0]
    $driver setLocation [[$pin getBBox] xMin] [expr {[[$block getCoreArea] yMax] - [[$driver getMaster] getHeight]}]
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $port_net

    puts [format "Chain %2d on %-4s %5d flops, ends on %s" $port $clock [llength $members] \
        [[lindex $members end] getName]]
    puts $chain_file "chain $port clock $clock length [llength $members]"
    foreach inst $members {
        puts $chain_file "    [$inst getName]"
    }
}
close $chain_file

# The RTL tied the spine's scan outputs low through buffers, which now drive
# nothing; so does their tie cell once they are gone.
foreach inst $tie_offs {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        error "Scan output driver [$inst getName] is no tie-off buffer"
    }
    set tie [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$tie getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
        odb::dbNet_destroy $tie
    }
}
global_connect

save_stage 5_scan_stitch
