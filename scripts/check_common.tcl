# ============================================================================
# check_common.tcl: settings, failure and inputs of the timing checks
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# The exit status of a failure is the script's own fail_status.
proc fail {message} {
    puts "FAIL $message"
    exit $::fail_status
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

# The kit's releases that sign-off reads, at one corner (SS, TT or FF)
proc read_kit_libraries {platform_dir corner} {
    foreach vt {LVT RVT SLVT} {
        foreach {group release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz
                                 AO 211120.lib.gz OA 211120.lib.gz} {
            read_input read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
        }
    }
}
