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

set platform_dir    [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set build_dir       [setting TOP_BUILD_DIR     $root/build/kgen_top]
set netlist         [setting TOP_NETLIST       $root/build/synth/kgen_top/netlist.v]
set sdc_file        [setting TOP_SDC           $root/constraints/kgen_top_func.sdc]
set partition_lef   [setting PARTITION_LEF     $root/build/views/kgen_partition.lef]
set partition_lib   [setting PARTITION_LIB     $root/build/views/kgen_partition_ss.lib]
set phy_lef         [setting PHY_LEF           $root/macros/lookaside_phy/lookaside_phy.lef]
set phy_lib         [setting PHY_LIB           $root/macros/lookaside_phy/lookaside_phy_ss.lib]

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

set threads             4
set corner_tag          SS
set vt_order            {LVT RVT SLVT}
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
set tap_cell            TAPCELL_ASAP7_75t_L
set tap_distance        25
set pin_layer           M5
set pin_spacing         3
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
set m9_width            6.0
set m9_spacing          1.0
set m9_target_pitch     17.5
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
# A partition draws about what its placed database gives at TT, SRAMs
# included, until its routed run gives its own figure.
set partition_power_mw  14.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density       0.60
set layer_adjustment    0.25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# clock   scan ports of its chains
set scan_domains {
    clk   {32 33 34 35 36 37 38}
    pclk  {39}
}
