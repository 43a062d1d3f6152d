# ============================================================================
# ir_levels.tcl: static drop of both levels added per rail
# ============================================================================

# Run by tclsh from the project's root. The partition's own worst drop adds
# to the top's drop at the partition's pins, and the sum of each rail must
# stay within the specification's 3%. The PHY sits at the top level, so its
# pins see the top's drop alone. A report that is missing or can't be read,
# or a partition report of another GDS than the top's, fails the check.

package require json

# The sign-off folders of the partition and of the top, and the partition's
# GDS as both runs name it, may be given as arguments, in that order.
set root [file normalize [file join [file dirname [info script]] ..]]
set partition_run [expr {[llength $argv] > 0 ? [lindex $argv 0] : "$root/build/signoff/kgen_partition"}]
set top_run       [expr {[llength $argv] > 1 ? [lindex $argv 1] : "$root/build/signoff/kgen_top"}]
set partition_gds [expr {[llength $argv] > 2 ? [lindex $argv 2] : "build/kgen_partition/final.gds"}]
set limit_pct     3.0

proc fail {message} {
    puts "FAIL $message"
    exit 1
}
set partitions    {u_part0 u_part1 u_part2 u_part3}
set rails         {VDD VSS}

# ----------------------------------------------------------------------------
# Sign-off figures
# ----------------------------------------------------------------------------

proc read_text {path} {
    if {![file readable $path]} {
        fail "$path can't be read"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# The worst drop of a rail in a run's ir check, as {percent millivolts}
proc worst_drop {run rail} {
    set report [json::json2dict [read_text $run/report.json]]
    if {![dict exists $report checks ir items]} {
        fail "$run/report.json has no ir check"
    }
    foreach item [dict get $report checks ir items] {
        if {[dict get $item name] eq "drop/$rail"} {
            set text [dict get $item text]
            if {![regexp {^([\d.eE+-]+) %.*?, ([\d.eE+-]+) mV at} $text - percent millivolts]} {
                fail "$run: drop/$rail reads '$text', with no drop in it"
            }
            return [list $percent $millivolts]
        }
    }
    fail "$run/report.json has no drop/$rail"
}

# The nominal supply of a run, from its drop figures at full precision; the
# item texts round the drop to 0.1 mV, which moved it by 2.5 mV
proc supply_of {run} {
    set report [json::json2dict [read_text $run/report.json]]
    foreach name {ir_drop_mv ir_drop_pct} {
        if {![dict exists $report figures $name]} {
            fail "$run/report.json has no figure $name"
        }
    }
    set percent [dict get $report figures ir_drop_pct]
    if {$percent <= 0} {
        fail "$run: ir_drop_pct is $percent, which gives no supply"
    }
    expr {100 * [dict get $report figures ir_drop_mv] / $percent}
}

# The top's worst drop at the supply pins of the named instances
proc drop_at {run rail instances supply_mv} {
    set lines [split [string trim [read_text $run/ir/$rail.voltage.csv]] "\n"]
    set header [split [lindex $lines 0] ,]
    set name_column [lsearch -exact $header Instance]
    set volt_column [lsearch -exact $header Voltage]
    if {$name_column < 0 || $volt_column < 0} {
        fail "$run/ir/$rail.voltage.csv has no Instance and Voltage columns"
    }
    set worst ""
    foreach line [lrange $lines 1 end] {
        set fields [split $line ,]
        if {[string map {\\ ""} [lindex $fields $name_column]] ni $instances} {
            continue
        }
        set volts [lindex $fields $volt_column]
        set drop [expr {$rail eq "VSS" ? 1000 * $volts : $supply_mv - 1000 * $volts}]
        if {$worst eq "" || $drop > $worst} {
            set worst $drop
        }
    }
    if {$worst eq ""} {
        fail "$run/ir/$rail.voltage.csv has no pin of [join $instances {, }]"
    }
    return $worst
}

# ----------------------------------------------------------------------------
# Same layout at both levels
# ----------------------------------------------------------------------------

# The sum means something only when the partition's report is of the GDS
# that the top's run read as its partition. Each run lists the checksum of
# every file it read.
proc gds_checksum {run path} {
    set report [json::json2dict [read_text $run/report.json]]
    if {![dict exists $report inputs $path]} {
        fail "$run/report.json lists no checksum of $path among its inputs"
    }
    dict get $report inputs $path
}

set partition_sum [gds_checksum $partition_run $partition_gds]
set top_sum       [gds_checksum $top_run $partition_gds]
if {$partition_sum ne $top_sum} {
    fail "the partition report is of another partition GDS ([string range $partition_sum 0 11]) than the top's run read ([string range $top_sum 0 11])"
}
puts "Partition GDS [string range $top_sum 0 11] in both runs"

# ----------------------------------------------------------------------------
# Sums
# ----------------------------------------------------------------------------

set failures 0
puts [format "%-5s %-10s %10s %10s %10s %8s %8s" rail pins partition top sum "sum %" limit]
foreach rail $rails {
    lassign [worst_drop $top_run $rail] top_percent top_mv
    set supply_mv [supply_of $top_run]
    lassign [worst_drop $partition_run $rail] partition_percent partition_mv

    set at_partitions [drop_at $top_run $rail $partitions $supply_mv]
    set at_phy [drop_at $top_run $rail {u_phy} $supply_mv]
    foreach {pins own top} [list partitions $partition_mv $at_partitions PHY 0.0 $at_phy] {
        set sum [expr {$own + $top}]
        set percent [expr {100 * $sum / $supply_mv}]
        set verdict [expr {$percent <= $limit_pct ? "" : "  over"}]
        puts [format "%-5s %-10s %7.2f mV %7.2f mV %7.2f mV %7.2f %% %6.1f %%%s" \
            $rail $pins $own $top $sum $percent $limit_pct $verdict]
        if {$percent > $limit_pct} {
            incr failures
        }
    }
}

if {$failures} {
    fail "$failures sums over $limit_pct %"
}
puts "PASS static drop of both levels within $limit_pct % on every rail"
