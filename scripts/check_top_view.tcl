# ============================================================================
# check_top_view.tcl: top's timing view against flat timing at its ports
# ============================================================================

set fail_status 1
source [file join [file dirname [info script]] check_common.tcl]

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

set corner       [string tolower [setting CHECK_CORNER ss]]
set side         [setting CHECK_SIDE view]
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set check_dir    [setting CHECK_DIR $root/build/top_views/check]
set sdc_file     [setting CHECK_SDC $root/constraints/kgen_top_func.sdc]
set flat_figures $check_dir/flat_$corner.txt
file mkdir $check_dir

if {$corner ni {ss tt ff}} {
    fail "CHECK_CORNER is $corner, not ss, tt or ff"
}
if {$side ni {flat view}} {
    fail "CHECK_SIDE is $side, not flat or view"
}

# A figure of the view may stand this far from the flat one. Its tables are
# read between index points at the port's slew and load, the port's driver
# meets a lumped pin instead of the routed net (each up to about 2 ps), and
# the view is written by the router's timer, which takes a few cell arcs
# some picoseconds apart from this one.
set tolerance 10.0

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set tag [string toupper $corner]
read_kit_libraries $platform_dir $tag

# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------

if {$side eq "flat"} {
    foreach sram {fakeram_256x64 fakeram_256x128} {
        read_input read_liberty $platform_dir/lib/NLDM/$sram.lib
    }
    read_input read_liberty [setting CHECK_PHY_DIR $root/macros/lookaside_phy]/lookaside_phy_$corner.lib
    read_input read_verilog [setting FLAT_TOP_NETLIST $root/build/kgen_top/final.v]
    read_input read_verilog [setting FLAT_PARTITION_NETLIST $root/build/kgen_partition/final.v]
    if {[catch {link_design kgen_top} message]} {
        fail "link_design kgen_top: $message"
    }

    # ASAP7 has one set of extraction rules, so one SPEF a level serves
    # every corner.
    read_input read_spef [setting FLAT_TOP_SPEF $root/build/kgen_top/final.spef]
    set partitions [get_cells -filter "ref_name == kgen_partition"]
    if {![llength $partitions]} {
        fail "no kgen_partition instance in the top's netlist"
    }
    set partition_spef [setting FLAT_PARTITION_SPEF $root/build/views/kgen_partition_$corner.spef]
    foreach partition $partitions {
        read_input read_spef $partition_spef -path [get_full_name $partition]
    }

    set ::clock_tree_built 1
    read_input read_sdc $sdc_file

    # Only a driver whose net reaches a load needs parasitics.
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set listed [regexp -all -inline -line {^\s+(\S+)\s*$} $text]
    if {![regexp {Found (\d+) unannotated drivers} $text - count] || $count != [llength $listed] / 2} {
        fail "unparsed parasitic annotation report"
    }
    set bare 0
    foreach {- name} $listed {
        set driver [concat [get_pins -quiet $name] [get_ports -quiet $name]]
        set net [get_nets -quiet -of_objects $driver]
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                          [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {![llength $net] || [llength $loads]} {
            incr bare
        }
    }
    if {$bare} {
        fail "$bare drivers with loads have no parasitics in the flat design"
    }
}

# ----------------------------------------------------------------------------
# Chip with the view
# ----------------------------------------------------------------------------

# The view stands alone in a chip netlist that joins each of its pins to a
# port of the same name, so that the top's port constraints apply as they
# are.
if {$side eq "view"} {
    set view_lib [setting CHECK_VIEW_LIB $root/build/top_views/kgen_top_$corner.lib]
    read_input read_liberty $view_lib
    set cell [get_lib_cells -quiet kgen_top_$corner/kgen_top]
    if {![llength $cell]} {
        fail "$view_lib holds no cell kgen_top in a library kgen_top_$corner"
    }

    set declarations {}
    set connections {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} {
            continue
        }
        set name [$port name]
        set direction [get_property $port direction]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            set bits {}
            while {[$members has_next]} {
                regexp {\[(\d+)\]$} [[$members next] name] - bit
                lappend bits $bit
            }
            $members finish
            lappend declarations "  $direction \[[lindex $bits 0]:[lindex $bits end]\] $name;"
        } else {
            lappend declarations "  $direction $name;"
        }
        lappend connections ".$name\($name\)"
    }
    $ports finish
    set names [lmap connection $connections {regsub {^\.(\S+)\(.*$} $connection {\1}}]
    set netlist "module kgen_chip ([join $names {, }]);\n[join $declarations "\n"]\n"
    append netlist "  kgen_top u_top ([join $connections {, }]);\nendmodule\n"
    write_file $check_dir/kgen_chip_$corner.v $netlist
    read_input read_verilog $check_dir/kgen_chip_$corner.v
    if {[catch {link_design kgen_chip} message]} {
        fail "link_design kgen_chip: $message"
    }

    # The top's port constraints alone: commands that name inner pins or
    # cells, or variables set from them, have nothing to match here. The
    # derates stay, since the view's delay arcs are written without them,
    # though its setup and hold tables carry them.
    set channel [open $sdc_file]
    set text [read $channel]
    close $channel
    set kept {}
    set dropped {}
    set command ""
    foreach line [split $text "\n"] {
        append command $line "\n"
        if {![info complete $command]} {
            continue
        }
        set body [string trim $command]
        set command ""
        if {$body eq "" || [string index $body 0] eq "#"} {
            continue
        }
        set inner [regexp {get_pins|get_cells|get_lib_cells} $body]
        foreach variable $dropped {
            if {[regexp "\\\$$variable\\M" $body]} {
                set inner 1
            }
        }
        if {$inner} {
            if {[regexp {^set\s+(\S+)} $body - variable]} {
                lappend dropped $variable
            }
            continue
        }
        append kept $body "\n"
    }
    write_file $check_dir/kgen_chip_$corner.sdc $kept
    set ::clock_tree_built 1
    read_input read_sdc $check_dir/kgen_chip_$corner.sdc
}

# The top bounds its raw reset inputs by a delay that ignores clock latency,
# which a timing view can't carry: its arc on such a port is the register's
# own recovery check against the clock at the pin. Both runs time these
# ports by that check, so that the arc is compared with what it stands for.
set channel [open $sdc_file]
set bounded {}
foreach {- names} [regexp -all -inline {set_max_delay[^\n]*-from\s+\[get_ports\s+([^\]]+)\]} [read $channel]] {
    lappend bounded {*}[string trim $names "{}"]
}
close $channel
if {[llength $bounded]} {
    unset_path_exceptions -setup -from [get_ports $bounded]
}

# ----------------------------------------------------------------------------
# Figures at the ports
# ----------------------------------------------------------------------------

# At an input, the latest and earliest arrival that meet setup and hold;
# at an output, the latest and earliest arrival; each for a rising and a
# falling edge. Neither depends on the reference pin of the port budgets,
# which flat timing takes from every register and the view's session from
# the spine's alone.
proc port_figure {port edge side} {
    set kind [expr {[get_property $port direction] eq "input" ? "required" : "arrival"}]
    set worst ""
    foreach vertex [[sta::get_port_pin $port] vertices] {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            set clocked [expr {![regexp {\munclocked\M} [$path tag]]}]
            if {$clocked && abs([$path $kind]) < 1e-3 && ($worst eq "" || [$path slack] < [lindex $worst 0])} {
                set worst [list [$path slack] [$path $kind]]
            }
        }
        $paths finish
    }
    if {$worst eq ""} {
        return -
    }
    format %.2f [sta::time_sta_ui [lindex $worst 1]]
}

set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}

sta::find_requireds
set figures {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $clock_ports} {
        foreach bound {max min} {
            foreach edge {rise fall} {
                lappend figures [list $name $bound$edge [port_figure $port $edge $bound]]
            }
        }
    }
}

write_file $check_dir/${side}_$corner.txt [join $figures "\n"]\n
if {$side eq "flat"} {
    puts "Flat figures at $tag: [llength $figures] in [file tail $flat_figures]"
    exit 0
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

if {![file readable $flat_figures]} {
    fail "$flat_figures can't be read"
}
set channel [open $flat_figures]
set flat {}
foreach line [split [string trim [read $channel]] "\n"] {
    if {[llength $line] != 3} {
        fail "unparsed line in $flat_figures: $line"
    }
    dict set flat [lrange $line 0 1] [lindex $line 2]
}
close $channel

set view {}
foreach entry $figures {
    dict set view [lrange $entry 0 1] [lindex $entry 2]
}

set missing {}
set untimed 0
set rows {}
dict for {key value} $flat {
    if {![dict exists $view $key]} {
        lappend missing "[lindex $key 0] (no pin in the view)"
        continue
    }
    set other [dict get $view $key]
    if {$value eq "-" && $other eq "-"} {
        incr untimed
    } elseif {$value eq "-" || $other eq "-"} {
        lappend missing "[join $key { }] ([expr {$value eq "-" ? "no path flat" : "no path in the view"}])"
    } else {
        lappend rows [list {*}$key $value $other [expr {$other - $value}]]
    }
}
dict for {key value} $view {
    if {![dict exists $flat $key]} {
        lappend missing "[lindex $key 0] (no port flat)"
    }
}
set missing [lsort -unique $missing]

set rows [lsort -real -decreasing -index 4 [lmap row $rows {linsert $row end [expr {abs([lindex $row 4])}]}]]
set beyond {}
foreach row $rows {
    if {[lindex $row 5] > $tolerance} {
        lappend beyond $row
    }
}

proc check_name {check} {
    regexp {^(max|min)(rise|fall)$} $check - side edge
    return "[dict get {max setup min hold} $side] [dict get {rise rising fall falling} $edge]"
}

set report $check_dir/$corner.rpt
set channel [open $report w]
puts $channel "Top view $view_lib against flat timing at $tag"
puts $channel [format "%d figures compared, %d untimed in both, %d missing, %d beyond %.1f ps" \
    [llength $rows] $untimed [llength $missing] [llength $beyond] $tolerance]
puts $channel ""
foreach entry $missing {
    puts $channel "missing  $entry"
}
puts $channel ""
puts $channel [format "%-24s %-10s %10s %10s %9s" Port Check "Flat ps" "View ps" "Diff ps"]
foreach row [lrange $rows 0 49] {
    lassign $row name check value other difference
    puts $channel [format "%-24s %-10s %10.2f %10.2f %+9.2f" $name [check_name $check] $value $other $difference]
}
close $channel

foreach bound {max min} {
    set worst ""
    foreach row $rows {
        if {[string match $bound* [lindex $row 1]]} {
            set worst $row
            break
        }
    }
    if {$worst ne ""} {
        puts [format "View %s at %s: worst difference %+.2f ps at %s, %s" [dict get {max setup min hold} $bound] \
            $tag [lindex $worst 4] [lindex $worst 0] [check_name [lindex $worst 1]]]
    }
}
if {[llength $missing] || [llength $beyond]} {
    fail "top view at $tag: [llength $missing] figures missing, [llength $beyond] beyond $tolerance ps, listed in $report"
}
puts "PASS top view at $tag: [llength $rows] figures within $tolerance ps"
