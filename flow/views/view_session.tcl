# ============================================================================
# view_session.tcl: libraries and file edits of both view writers
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set view         $::env(VIEW)
set view_dir     $::env(VIEW_DIR)
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Kit libraries
# ----------------------------------------------------------------------------

# The kit's releases that sign-off reads; a newer SIMPLE RVT FF file
# differs in delay.
if {$view ne "lef"} {
    set corner [string toupper $view]
    foreach vt {LVT RVT SLVT} {
        foreach {group release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz
                                 AO 211120.lib.gz OA 211120.lib.gz} {
            read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
        }
    }
}

# ----------------------------------------------------------------------------
# Database and files
# ----------------------------------------------------------------------------

proc is_routed {block} {
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

proc prepend {file text} {
    set channel [open $file]
    set body [read $channel]
    close $channel
    set channel [open $file w]
    puts -nonewline $channel $text$body
    close $channel
}

# The router's abstract, with its obstructions replaced by the given LEF
# lines and its generator line dropped
proc write_abstract {lef obstructions} {
    set raw [file rootname $lef].raw.lef
    write_abstract_lef -bloat_occupied_layers $raw
    set channel [open $raw]
    set lines [split [read $channel] "\n"]
    close $channel
    set start [lsearch -exact $lines "  OBS"]
    set end [lsearch -start $start -exact $lines "  END"]
    set lines [concat [lrange $lines 0 $start] $obstructions [lrange $lines $end end]]
    set lines [lsearch -all -inline -not -glob $lines "# generated-by*"]
    set channel [open $lef w]
    puts -nonewline $channel [join $lines "\n"]
    close $channel
    file delete $raw
}

# A timing view is written without the SDC's driving cells, which would add
# the clock port's driver delay to every arc and make hold at the next level
# look better than it is in flat timing.
proc copy_without_driving_cells {sdc_file constraints} {
    set channel [open $sdc_file]
    set text [read $channel]
    close $channel
    set channel [open $constraints w]
    foreach line [split $text "\n"] {
        if {![string match "set_driving_cell*" [string trim $line]]} {
            puts $channel $line
        }
    }
    close $channel
}
