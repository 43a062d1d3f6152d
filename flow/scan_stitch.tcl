# ============================================================================
# scan_stitch.tcl: scan chains by location and the scan enable tree
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 4_global_place
read_timing

set block [ord::get_db_block]
set db    [ord::get_db]
lassign $scan_pins scan_in_port scan_out_port

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc new_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc new_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set clocked [dict create]
foreach cell [all_registers -clock $scan_clock -cells] {
    dict set clocked [[sta::sta_to_db_inst $cell] getName] 1
}
set flops {}
set outside 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[dict exists $clocked [$inst getName]]} {
        lappend flops [list $inst {*}[centre $inst]]
    } else {
        incr outside
    }
}
if {$outside} {
    error "$outside scan flops are not clocked by $scan_clock"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# The SRAMs split the flops into the west half and the channel side, and a
# chain that took flops from both would hop over them through the wiring
# band. Each side gets chains in proportion to its flops, and its flops are
# cut into columns of equal count from west to east. Each chain runs south
# through the west half of its column and back north through the east
# half, so it starts and ends under the north edge.
#
# Global placement leaves some flops over the SRAMs, and legalizing moves
# each to the nearer side. Below the prefix SRAM's top that is always the
# channel side of the exact-match SRAM, since the prefix SRAM fills the way
# west.
foreach {name master wrapper orient} $srams {
    dict set sram_box $name [[find_sram $master $wrapper] getBBox]
}
set exact_box  [dict get $sram_box exact]
set divide     [expr {([$exact_box xMin] + [$exact_box xMax]) / 2}]
set prefix_top [expr {[[dict get $sram_box prefix] yMax] + [dbu $sram_halo_top]}]
set west {}
set east {}
foreach entry $flops {
    lassign $entry inst x y
    if {$x >= $divide || ($x >= [$exact_box xMin] && $y <= $prefix_top)} {
        lappend east $entry
    } else {
        lappend west $entry
    }
}
set east_chains [expr {max(1, round(double($scan_chains) * [llength $east] / [llength $flops]))}]

set chains {}
foreach {side count} [list $west [expr {$scan_chains - $east_chains}] $east $east_chains] {
    set side   [lsort -integer -index 1 $side]
    set length [expr {int(ceil(double([llength $side]) / $count))}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set column [lrange $side [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set half   [expr {[llength $column] / 2}]
        set down   [lsort -integer -decreasing -index 2 [lrange $column 0 [expr {$half - 1}]]]
        set up     [lsort -integer -increasing -index 2 [lrange $column $half end]]
        lappend chains [lmap entry [concat $down $up] {lindex $entry 0}]
    }
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------

# The RTL ties each scan output off through buffers. That cone is removed,
# and only buffers, inverters and tie cells may stand in it.
proc strip_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|TIE|HB)} $master]} {
            error "[$net getName] is driven by $master [$inst getName], not a tie-off"
        }
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [$input getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            if {[llength [$input getITerms]] == 0 || ([llength [$input getITerms]] == 1
                    && [[lindex [$input getITerms] 0] isOutputSignal])} {
                strip_driver $input
                odb::dbNet_destroy $input
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# SDFH has only QN, so every flop inverts. A chain of odd length ends in an
# inverter, so that each chain shifts without inversion from port to port.
set chain_file [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]

    set in_term [$block findBTerm "$scan_in_port\[$chain\]"]
    set in_net  [$in_term getNet]
    if {$in_net eq "NULL"} {
        set in_net [new_net [$in_term getName]]
        $in_term connect $in_net
    }

    set previous $in_net
    foreach inst $members {
        [$inst findITerm SI] disconnect
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [new_net "[$inst getName].scan_qn"]
        }
        set previous [$output getNet]
    }

    set out_term [$block findBTerm "$scan_out_port\[$chain\]"]
    set out_net  [$out_term getNet]
    strip_driver $out_net
    set last [lindex $members end]
    lassign [centre $last] x y
    if {[llength $members] % 2} {
        set end [new_cell INVx2_ASAP7_75t_R "scan_out_driver$chain" $x $y]
    } else {
        set end [new_cell BUFx2_ASAP7_75t_R "scan_out_driver$chain" $x $y]
    }
    [$end findITerm A] connect $previous
    [$end findITerm Y] connect $out_net

    puts $chain_file "chain $chain length [llength $members] [$end getName] [[$end getMaster] getName]"
    foreach inst $members {
        puts $chain_file "    [$inst getName]"
    }
}
close $chain_file

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Each chain gets a buffer, which drives one leaf buffer for every group of
# consecutive flops along the chain. Other loads of the port stay on it.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set trunk   [new_net "scan_enable_chain$chain"]
    set leaves  {}
    for {set first 0} {$first < [llength $members]} {incr first $scan_enable_fanout} {
        set group [lrange $members $first [expr {$first + $scan_enable_fanout - 1}]]
        set xs [lmap inst $group {lindex [centre $inst] 0}]
        set ys [lmap inst $group {lindex [centre $inst] 1}]
        set x  [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y  [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set leaf [new_cell BUFx2_ASAP7_75t_R "scan_enable_buffer${chain}_[llength $leaves]" $x $y]
        set leaf_net [new_net "scan_enable_chain${chain}_[llength $leaves]"]
        [$leaf findITerm A] connect $trunk
        [$leaf findITerm Y] connect $leaf_net
        foreach inst $group {
            set enable [$inst findITerm SE]
            $enable disconnect
            $enable connect $leaf_net
        }
        lappend leaves [list $x $y]
    }
    set x [expr {[tcl::mathop::+ {*}[lmap leaf $leaves {lindex $leaf 0}]] / [llength $leaves]}]
    set y [expr {[tcl::mathop::+ {*}[lmap leaf $leaves {lindex $leaf 1}]] / [llength $leaves]}]
    set root [new_cell BUFx4_ASAP7_75t_R "scan_enable_buffer$chain" $x $y]
    [$root findITerm A] connect $scan_enable
    [$root findITerm Y] connect $trunk
}

# The clock gates' test enables stay on the port unless the settings give
# them a buffer of their own. Timing repair buffered them in the 1.0 GHz
# grade's layouts, but it may leave a gate on the port, which then meets
# logic with no buffer between.
if {[info exists scan_enable_gate_buffer] && $scan_enable_gate_buffer} {
    set loads {}
    foreach iterm [$scan_enable getITerms] {
        if {![string match scan_enable_buffer* [[$iterm getInst] getName]]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads]} {
        set xs [lmap iterm $loads {lindex [centre [$iterm getInst]] 0}]
        set ys [lmap iterm $loads {lindex [centre [$iterm getInst]] 1}]
        set gate_buffer [new_cell BUFx4_ASAP7_75t_R scan_enable_buffer_gates \
                             [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                             [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        set gate_net [new_net scan_enable_gates]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $gate_net
        }
        [$gate_buffer findITerm A] connect $scan_enable
        [$gate_buffer findITerm Y] connect $gate_net
    }
}

# Buffers that global placement put on the scan enable now drive nothing.
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        set found 1
    }
}

global_connect

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    figure [format "chain %d  %5d flops" $chain [llength [lindex $chains $chain]]]
}
figure "scan enable loads left on the port: [llength [$scan_enable getITerms]]"
figure "buffers without load removed: $removed"

save_stage 5_scan_stitch
