# ============================================================================
# flat_timing.tcl: both levels timed flat with extracted parasitics
# ============================================================================

# One corner a session: FLAT_CORNER=ss times setup and hold, ff times hold.
# Any file that can't be read, any net without parasitics and any negative
# slack ends the session with exit status 1.

set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# Every input is read through this, so that a missing or broken file stops
# the run instead of leaving a hole in the timing.
proc read_input {command path args} {
    if {![file readable $path]} {
        fail "$path can't be read"
    }
    if {[catch {$command {*}$args $path} message]} {
        fail "$command $path: $message"
    }
}

set corner       [string tolower [setting FLAT_CORNER ss]]
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set report_dir   [setting FLAT_REPORTS $root/build/flat]
file mkdir $report_dir

set top_netlist       [setting FLAT_TOP_NETLIST       $root/build/kgen_top/final.v]
set partition_netlist [setting FLAT_PARTITION_NETLIST $root/build/kgen_partition/final.v]
set top_spef          [setting FLAT_TOP_SPEF          $root/build/kgen_top/final.spef]
set partition_spef    [setting FLAT_PARTITION_SPEF    $root/build/kgen_partition/final.spef]
set partitions        {u_part0 u_part1 u_part2 u_part3}

switch $corner {
    ss      { set checks {max min} }
    ff      { set checks {min} }
    default { fail "FLAT_CORNER is $corner, not ss or ff" }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The kit's releases that sign-off reads
set tag [string toupper $corner]
foreach vt {LVT RVT SLVT} {
    foreach {group release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz
                             AO 211120.lib.gz OA 211120.lib.gz} {
        read_input read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
    }
}

# The SRAMs have a typical view alone, which the constraints derate.
foreach sram {fakeram_256x64 fakeram_256x128} {
    read_input read_liberty $platform_dir/lib/NLDM/$sram.lib
}
read_input read_liberty $root/macros/lookaside_phy/lookaside_phy_$corner.lib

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
read_input read_sdc $root/constraints/kgen_top_func.sdc

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# A driver without parasitics counts unless its net reaches no load, as on
# the unused carry output of an adder.
set annotation $report_dir/$corner.annotation.rpt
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

set report $report_dir/$corner.rpt
set channel [open $report w]
close $channel
set failed 0
foreach check $checks {
    set name [dict get {max setup min hold} $check]
    report_checks -path_delay $check -group_path_count 10 -fields {slew cap} -digits 1 >> $report
    report_tns -$check -digits 1 >> $report
    set worst [sta::worst_slack -$check]
    set total [sta::total_negative_slack -$check]
    puts [format "Flat %s at %s: WNS %.1f ps, TNS %.1f ps" $name $tag $worst $total]
    if {$worst < 0} {
        set failed 1
    }
}
if {$failed} {
    fail "negative slack at $tag, paths in $report"
}
puts "PASS flat timing at $tag"
