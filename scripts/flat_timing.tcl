# ============================================================================
# flat_timing.tcl: both levels timed flat with extracted parasitics
# ============================================================================

# One mode and corner a session: FLAT_MODE is func or shift, FLAT_CORNER ss
# (setup and hold), ff or tt (hold). Exit status 0 is a pass, 1 a negative
# slack, and 2 a session that could not be timed whole (an input that can't
# be read, a net with loads but no parasitics, a check with no paths).

set fail_status 2
source [file join [file dirname [info script]] check_common.tcl]

set mode   [string tolower [setting FLAT_MODE func]]
set corner [string tolower [setting FLAT_CORNER ss]]
set tag    [string toupper $corner]

switch $corner {
    ss      { set checks {max min} }
    ff      { set checks {min} }
    tt      { set checks {min} }
    default { fail "FLAT_CORNER is $corner, not ss, ff or tt" }
}
if {$mode ni {func shift}} {
    fail "FLAT_MODE is $mode, not func or shift"
}

sta::set_thread_count [setting FLAT_THREADS 4]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The partition's final database is a copy of its last stage, whose
# extraction stands beside it.
foreach stage {final 10_eco.slow 9_detail_route} {
    set partition_spef_default $root/build/kgen_partition/$stage.spef
    if {[file exists $partition_spef_default]} {
        break
    }
}

set platform_dir      [setting PLATFORM_DIR           [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set phy_lib_dir       [setting FLAT_PHY_LIB_DIR       $root/macros/lookaside_phy]
set top_netlist       [setting FLAT_TOP_NETLIST       $root/build/kgen_top/final.v]
set partition_netlist [setting FLAT_PARTITION_NETLIST $root/build/kgen_partition/final.v]
set top_spef          [setting FLAT_TOP_SPEF          $root/build/kgen_top/final.spef]
set partition_spef    [setting FLAT_PARTITION_SPEF    $partition_spef_default]
set sdc               [setting FLAT_[string toupper $mode]_SDC $root/constraints/kgen_top_$mode.sdc]
set out_dir           [setting FLAT_OUT_DIR           $root/build/flat]
set partitions        {u_part0 u_part1 u_part2 u_part3}
set run               ${mode}_$corner
file mkdir $out_dir

puts "Inputs of $mode at $tag"
foreach {label path} [list "top netlist" $top_netlist "partition netlist" $partition_netlist \
                          "top parasitics" $top_spef "partition parasitics" $partition_spef \
                          constraints $sdc "PHY views" $phy_lib_dir] {
    puts [format "    %-22s %s" $label $path]
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

read_kit_libraries $platform_dir $tag

# The SRAMs have a typical view alone, which the constraints derate.
foreach sram {fakeram_256x64 fakeram_256x128} {
    read_input read_liberty $platform_dir/lib/NLDM/$sram.lib
}
read_input read_liberty $phy_lib_dir/lookaside_phy_$corner.lib

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

read_input read_verilog $top_netlist
read_input read_verilog $partition_netlist
if {[catch {link_design kgen_top} message]} {
    fail "link_design kgen_top: $message"
}
foreach partition $partitions {
    if {![llength [get_cells -quiet $partition/*]]} {
        fail "$partition is not linked to the partition's netlist"
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so each level's SPEF serves every
# corner.
read_input read_spef $top_spef
foreach partition $partitions {
    read_input read_spef $partition_spef -path $partition
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_input read_sdc $sdc

# OpenSTA passes no rising edge through an ICG whose enable or test pin the
# case analysis holds at 1, which leaves the registers behind it unclocked
# (the SRAM capture registers in shift mode). Such a pin is made a
# don't-care, so that the gate passes the clock as the cell does.
set held_open {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    foreach pin [get_pins -of_objects $cell -filter "lib_pin_name == ENA || lib_pin_name == SE"] {
        if {[sta::pin_sim_logic_value $pin] eq "1"} {
            set_logic_dc $pin
            lappend held_open [get_full_name $pin]
        }
    }
}
puts "Clock gates held open by case analysis: [llength $held_open]"

# ----------------------------------------------------------------------------
# Parasitic annotation
# ----------------------------------------------------------------------------

# A driver without parasitics counts unless its net reaches no load, as on
# the unused carry output of an adder.
set annotation $out_dir/$run.annotation.rpt
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set channel [open $annotation w]
puts $channel $text
close $channel
if {![regexp {Found (\d+) unannotated drivers} $text]} {
    fail "no count of unannotated drivers in $annotation"
}
set unannotated 0
foreach line [lrange [split $text "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        incr unannotated
    }
}
if {$unannotated > 0} {
    fail "$unannotated nets with loads have no parasitics, listed in $annotation"
}

# ----------------------------------------------------------------------------
# Register clocks
# ----------------------------------------------------------------------------

# Every register must see the rising edge of a clock, or its paths would
# drop out of the timing unseen.
#
# The partition's budgets count from its mean clock arrival. Here that is
# the mean over each partition's register clock pins of the early and of the
# late arrival of the rising edge of clk, each with the constraints' derate
# (0.95 early, 1.05 late) on every clock cell and net from the top's clock
# port on. The SRAMs are left out, as the partition's own analysis leaves
# out its macros.
set unclocked {}
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp -line {^\(\S+ \^\) r -?[0-9]} $text]} {
        lappend unclocked $name
        continue
    }
    set partition [lindex [split $name /] 0]
    set cell [get_cells -of_objects $pin]
    if {$partition ni $partitions || [get_property $cell is_memory] || [get_property $cell is_macro]} {
        continue
    }
    if {![regexp -line {^\(clk \^\) r (\S+):(\S+)} $text -> early late]
        || ![string is double -strict $early] || ![string is double -strict $late]} {
        lappend unclocked $name
        continue
    }
    dict lappend arrivals $partition [list $early $late]
}
if {[llength $unclocked]} {
    set channel [open $out_dir/$run.unclocked.rpt w]
    puts $channel [join $unclocked "\n"]
    close $channel
    fail "[llength $unclocked] registers see no rising clock edge, listed in $out_dir/$run.unclocked.rpt"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set report $out_dir/$run.rpt
set channel [open $report w]
close $channel
set failed 0
set summary {}
foreach check $checks {
    set name [dict get {max setup min hold} $check]
    if {![llength [find_timing_paths -path_delay $check -group_path_count 1]]} {
        fail "no $name paths in $mode at $tag"
    }
    report_checks -path_delay $check -group_path_count 10 -fields {slew cap} -digits 1 >> $report
    report_tns -$check -digits 1 >> $report
    set worst [sta::worst_slack -$check]
    set total [sta::total_negative_slack -$check]
    set ends [llength [find_timing_paths -path_delay $check -slack_max -0.001 \
                           -group_path_count 1000000 -endpoint_path_count 1]]
    puts [format "%s %s at %s: WNS %+.1f ps, TNS %.1f ps, %d failing endpoints" \
              [string totitle $name] $mode $tag $worst $total $ends]
    lappend summary [format "%s %+.1f ps (%d failing)" $name $worst $ends]
    if {$worst < 0} {
        set failed 1
    }
}

# ----------------------------------------------------------------------------
# Partition port times
# ----------------------------------------------------------------------------

# Times in ps of data launched by clk, read from report_arrival and
# report_required: {earliest latest} over every line of the clock and both
# transitions, or empty where clk reaches no path.
proc clock_times {command pin} {
    with_output_to_variable text [list $command -digits 3 $pin]
    set early {}
    set late {}
    foreach line [split $text "\n"] {
        if {![regexp {^\(clk [\^v]\) r (\S+):(\S+) f (\S+):(\S+)} $line -> rise_min rise_max fall_min fall_max]} {
            continue
        }
        foreach value [list $rise_min $fall_min] {
            if {[string is double -strict $value]} { lappend early $value }
        }
        foreach value [list $rise_max $fall_max] {
            if {[string is double -strict $value]} { lappend late $value }
        }
    }
    if {![llength $early] || ![llength $late]} {
        return {}
    }
    list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

set figures $out_dir/$run.ports.tsv
set channel [open $figures.new w]
puts $channel "# flat port times of $mode at $tag in ps, from [file tail [info script]]"
puts $channel "period\t[format %.3f [get_property [get_clocks clk] period]]"

foreach partition $partitions {
    if {![dict exists $arrivals $partition]} {
        fail "no clk registers found in $partition"
    }
    set pairs [dict get $arrivals $partition]
    set count [llength $pairs]
    set early [expr {[tcl::mathop::+ {*}[lmap pair $pairs {lindex $pair 0}]] / $count}]
    set late  [expr {[tcl::mathop::+ {*}[lmap pair $pairs {lindex $pair 1}]] / $count}]
    puts $channel [format "mean\t%s\t%d\t%.3f\t%.3f" $partition $count $early $late]

    # Inputs are timed at the cells inside the partition that they drive,
    # outputs at the cell that drives them, so that each figure carries the
    # partition's own wire to its pin.
    foreach port [get_pins $partition/*] {
        set pin_name [get_full_name $port]
        set port_name [string range $pin_name [string length $partition/] end]
        set direction [get_property $port direction]
        if {$direction eq "input"} {
            set command report_arrival
        } elseif {$direction eq "output"} {
            set command report_required
        } else {
            fail "$pin_name is $direction"
        }
        set ends {}
        foreach inner [get_pins -quiet -of_objects [get_nets -quiet $pin_name]] {
            if {[get_property $inner direction] eq $direction} {
                lappend ends $inner
            }
        }
        set early {}
        set late {}
        foreach end $ends {
            set times [clock_times $command $end]
            if {[llength $times]} {
                lappend early [lindex $times 0]
                lappend late [lindex $times 1]
            }
        }
        if {![llength $ends]} {
            set line "$direction\t$partition\t$port_name\tunconnected"
        } elseif {![llength $early]} {
            set line "$direction\t$partition\t$port_name\tuntimed"
        } elseif {$direction eq "input"} {
            set line [format "%s\t%s\t%s\t%.3f\t%.3f" $direction $partition $port_name \
                          [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
        } else {
            set line [format "%s\t%s\t%s\t%.3f\t%.3f" $direction $partition $port_name \
                          [tcl::mathfunc::max {*}$early] [tcl::mathfunc::min {*}$late]]
        }
        puts $channel $line
    }
}
close $channel
file rename -force $figures.new $figures

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts [format "Flat %-5s %s: %s: %s" $mode $tag [join $summary ", "] $verdict]
exit $failed
