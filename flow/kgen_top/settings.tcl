# ============================================================================
# settings.tcl: place-and-route settings of kgen_top
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ../..]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set level           kgen_top
set platform_dir    [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set build_dir       [setting TOP_BUILD_DIR     $root/build/kgen_top]
set netlist         [setting TOP_NETLIST       $root/build/synth/kgen_top/netlist.v]
set sdc_file        [setting TOP_SDC           $root/constraints/kgen_top_func.sdc]
set view_dir        [setting VIEW_DIR          $root/build/views]
set partition_lef   $view_dir/kgen_partition.lef
set phy_lef         [setting PHY_LEF $root/macros/lookaside_phy/lookaside_phy.lef]
set partition_libs  {}
set phy_libs        {}
foreach corner {ss tt ff} {
    dict set partition_libs $corner $view_dir/kgen_partition_$corner.lib
    dict set phy_libs       $corner $root/macros/lookaside_phy/lookaside_phy_$corner.lib
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

set threads             8
set vt_order            {LVT RVT SLVT}
# The kit's releases that sign-off reads; a newer SIMPLE RVT FF file
# differs in delay.
set library_releases    {
    SEQ     220123.lib
    INVBUF  220122.lib.gz
    SIMPLE  211120.lib.gz
    AO      211120.lib.gz
    OA      211120.lib.gz
}
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set channel             8.0
set channel_max         12.0
set spine_width         72.0
set edge_margin         1.08
set row_halo            1.08
set phy_keepout         4.0
set phy_band_height     20.0
set phy_band_density    0.45
# Rows above the partitions for the buffers and hold pads of the ports
# that stand over them
set port_rows           12
set port_buffer         BUFx2_ASAP7_75t_R
# The band's M6 straps stand clear of the partitions' north pins, which
# the router reaches from M6 as well as M5.
set port_strap_clearance 1.0
# The partition's own taps, so that the top's checks know them inside it
set tap_cell            TAPCELL_ASAP7_75t_R
set tap_distance        25
set pin_layer           M5
set pin_spacing         3
# Every port then goes where release 1.2 has it, so that each strip drops
# into the same integration.
set pin_list            $root/flow/pins/kgen_top.tcl
set signal_layers       M2-M7
set clock_layers        M4-M7

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width          0.018
set m5_width            0.12
set m5_pitch            5.4
set m5_offset           1.5
set m7_width            0.544
set m8_width            2.0
# The deck allows M9 2 um wide at most.
set m9_width            2.0
set m9_spacing          1.0
set m9_target_pitch     9.0
# The grid holds wide M8 and M9 straps 1.2 um off the PHY's obstruction.
set landing_gap         1.2
set m67_cut_pitch       0.078
set m89_cut_pitch       0.114
# Sign-off's 0.401 ohm a square on M8 and M9, over their 0.04 um width
set m8_resistance       10.0e-3
set m9_resistance       10.0e-3

# ----------------------------------------------------------------------------
# Drop estimate
# ----------------------------------------------------------------------------

set bump_pitch          50.0
set bump_pad            16.0
set bump_margin         0.5
set supply_voltage      0.7
set ir_share            0.025
set phy_power_mw        45.0
# A partition's power at TT in the workload, SRAMs included, from its
# sign-off run 8 (commit 9f62b0a)
set partition_power_mw  19.5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density       0.60
# M6 and M7 reach no cell pin, so detailed routing needs less of them in
# reserve than the layers below.
set layer_adjustments   {M2-M5 0.25 M6-M7 0.05}

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

set clock_buffers       {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer   BUFx16f_ASAP7_75t_L
set clock_estimate_layer M5
# Skew and slew at SS, so that TT keeps the 60 ps slew limit with margin
set clock_max_skew      25
set clock_max_slew      60
set clock_trim_buffer   BUFx2_ASAP7_75t_L
set clock_trim_least    6
set clock_trim_most     6
set setup_margin        10
# The SDC's 10 ps and 15 ps more for the routed tree
set phy_capture_hold_uncertainty 25
# For the ECO round: the SDC's 10 ps and 25 ps more, about the largest gap
# between a partition's key output change in its views and its -min budget
set key_capture_hold_uncertainty 35
set hold_margin         5

# ----------------------------------------------------------------------------
# Fill and netlist
# ----------------------------------------------------------------------------

# Each threshold flavour's rows take fill of their own implant.
set fill_cells          {}
foreach vt {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set physical_cells      [concat $tap_cell $fill_cells]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# clock   scan ports of its chains
set scan_domains {
    clk   {32 33 34 35 36 37 38}
    pclk  {39}
}

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# TOP_GRADE names a speed grade whose own file, such as settings_1g25.tcl,
# changes what differs from the settings above.
set grade [setting TOP_GRADE ""]
if {$grade ne ""} {
    source [file join [file dirname [info script]] settings_$grade.tcl]
}
