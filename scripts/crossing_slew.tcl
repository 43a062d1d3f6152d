# ============================================================================
# crossing_slew.tcl: slew at the south row's crossing pins
# ============================================================================

# Reads the near-square top's final database and parasitics at SS through
# the level's own session and reports, for the south row's tuple and scan
# input pins, the worst and mean slew, rising or falling. The budget check
# gives their arrivals.
source [file join [file dirname [info script]] .. flow kgen_top settings.tcl]
source [file join [file dirname [info script]] .. flow kgen_top session.tcl]

open_stage final
read_timing 1
read_spef $build_dir/final.spef

set south {}
foreach {instance row column orientation} $partition_places {
    if {$row eq "south"} {
        lappend south $instance
    }
}

puts [format "%-8s %-10s %5s %10s %10s" partition pins count "worst ps" "mean ps"]
foreach instance $south {
    foreach pattern {tuple_* scan_in*} {
        set pins [get_pins -quiet $instance/$pattern -filter "direction == input"]
        if {![llength $pins]} {
            error "no $pattern input pins on $instance"
        }
        set worst 0.0
        set total 0.0
        foreach pin $pins {
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            set worst [expr {max($worst, $slew)}]
            set total [expr {$total + $slew}]
        }
        puts [format "%-8s %-10s %5d %10.1f %10.1f" $instance $pattern [llength $pins] $worst \
            [expr {$total / [llength $pins]}]]
    }
}
