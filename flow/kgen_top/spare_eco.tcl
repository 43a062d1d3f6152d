# ============================================================================
# spare_eco.tcl: metal-only change of kgen_top from its spares
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
# A fixed count, so that runs repeat exactly
set threads 4
source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] spare_eco_map.tcl]
source [file join $root flow spares mix.tcl]

set eco_start [clock seconds]
set base_dir  [setting TOP_BASE_DIR $root/build/kgen_top_base]
set report    $build_dir/reports/11_spare_eco.rpt
file mkdir $build_dir/reports
set lines {}

# ----------------------------------------------------------------------------
# Base
# ----------------------------------------------------------------------------

# Release 1.1's routed top, as its hand-off gave it, or nothing
set base_sha256 [lindex [exec sha256sum $base_dir/final.def] 0]
if {$base_sha256 ne $eco_base_def_sha256} {
    error "base $base_dir/final.def has SHA-256 $base_sha256, not release 1.1's $eco_base_def_sha256"
}
lappend lines "Base DEF SHA-256  $base_sha256 (release 1.1)"

read_libraries {ss ff}
read_db $base_dir/final.odb
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# The netlist writes names with escaped brackets, the database may not.
proc find_instance {name} {
    global block
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "no instance $name"
}

proc find_net {name {create 0}} {
    global block
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    if {!$create} {
        error "no net $name"
    }
    return [odb::dbNet_create $block $name]
}

proc net_name {iterm} {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
}

# Cells as they stand, to show afterwards that none moved, changed or went
proc cell_record {} {
    global block
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}
set cells_before [cell_record]

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# The router follows the connections made between the two calls, and routes
# those nets again at the end.
global_route -start_incremental

set touched {}

# Spare pins: an input leaves its tie net, the clock pin the clk tree. The
# tie cell stays where it is, its output open.
foreach {function spare pin net_name} $eco_spares {
    set inst  [find_instance $spare]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$spare has no pin $pin"
    }
    set old [net_name $iterm]
    set is_output [expr {[$iterm getIoType] eq "OUTPUT"}]
    if {$is_output && $old ne ""} {
        error "output $spare/$pin already drives $old"
    }
    if {!$is_output && $pin ne $spare_clock_pin && $old ne "${spare}_low_$pin"} {
        error "$spare/$pin is on $old, not on its tie net"
    }
    # The spare and its tie nets were kept from repair; a used spare is
    # ordinary logic.
    $inst setDoNotTouch 0
    if {$old ne ""} {
        lappend touched $old
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
    }
    set net [find_net $net_name 1]
    $iterm connect $net
    lappend touched $net_name
    lappend lines [format "  %-22s %-18s %-4s %-22s -> %s" $function $spare $pin \
        [expr {$old eq "" ? "open" : $old}] $net_name]
}

# Pins of the base that move to the new nets
foreach {inst_name pin old_name new_name} $eco_moves {
    set iterm [[find_instance $inst_name] findITerm $pin]
    set old [net_name $iterm]
    if {$old ne $old_name} {
        error "$inst_name/$pin is on $old, not on $old_name"
    }
    $iterm disconnect
    $iterm connect [find_net $new_name]
    lappend touched $old_name $new_name
    lappend lines [format "  %-22s %-18s %-4s %-22s -> %s" moved $inst_name $pin $old_name $new_name]
}

# Every net that lost or gained a pin is routed again.
set destroyed 0
foreach name [lsort -unique $touched] {
    set wire [[find_net $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}

global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set layers [split $signal_layers -]
detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
    -output_drc $build_dir/reports/11_spare_eco.drc.rpt -verbose 1

set violations 0
if {[file exists $build_dir/reports/11_spare_eco.drc.rpt]} {
    set channel [open $build_dir/reports/11_spare_eco.drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
check_antennas -report_file $build_dir/reports/11_spare_eco.antenna.rpt

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# A metal-only change: every cell of the base is where it was, of its
# master, and no cell came or went.
set cells_after [cell_record]
set changed {}
dict for {name record} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $record} {
        lappend changed $name
    }
}
if {[llength $changed] || [dict size $cells_after] != [dict size $cells_before]} {
    error "cells changed by the stage: [lrange $changed 0 9]"
}

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------

save_stage 11_spare_eco
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $physical_cells $build_dir/final.v

# Used spares, one line a pin, compared with the committed list that the
# spare check reads
set used [open $build_dir/reports/spare_eco_used.tsv w]
puts $used "# Spares used by the metal-only change of kgen_top"
puts $used "# Generated by flow/kgen_top/spare_eco.tcl from the routed database that it changed."
puts $used "# Written again only by that stage, never by hand."
puts $used "# instance\tcluster\tfunction\tpin\tnet"
foreach {function spare pin net_name} $eco_spares {
    set cluster [lindex [split $spare _] 1]
    set iterm [[find_instance $spare] findITerm $pin]
    puts $used [join [list $spare $cluster $function $pin [net_name $iterm]] "\t"]
}
close $used
set committed_list [file join $root flow kgen_top spare_eco_used.tsv]
if {[catch {exec cmp $build_dir/reports/spare_eco_used.tsv $committed_list}]} {
    error "used spares differ from $committed_list: copy $build_dir/reports/spare_eco_used.tsv there"
}

# Scan chains of the base with the new register in its place
set chain_in  [open $base_dir/scan_chains.txt]
set chain_out [open $build_dir/scan_chains.txt w]
set inserted 0
set in_chain 0
foreach line [split [string trimright [read $chain_in] "\n"] "\n"] {
    if {[regexp {^chain (\d+) clock (\S+) length (\d+)$} $line - number clock length]} {
        set in_chain [expr {$number == $eco_chain}]
        if {$in_chain} {
            set line "chain $number clock $clock length [expr {$length + 1}]"
        }
        puts $chain_out $line
        continue
    }
    puts $chain_out $line
    set flop [string map {\\ {}} [string trim $line]]
    if {$in_chain && $flop eq $eco_chain_after} {
        puts $chain_out "    [lindex $eco_spares 1]"
        incr inserted
    }
}
close $chain_in
close $chain_out
if {$inserted != 1} {
    error "chain $eco_chain has no flop $eco_chain_after"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines [linsert $lines 1 "Connections"]
lappend lines [format "%-26s %6d" "nets with wires destroyed" $destroyed]
lappend lines [format "%-26s %6d" "router violations" $violations]
lappend lines [format "%-26s %6d" "cells added" 0]
lappend lines [format "%-26s %6d" "cells moved or changed" [llength $changed]]
lappend lines [format "%-26s %6d" "run time, s" [expr {[clock seconds] - $eco_start}]]
set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
if {$violations > 0} {
    error "$violations router violations after the change"
}
