# ============================================================================
# settings_1g25.tcl: settings of the 1.25 GHz top level
# ============================================================================

# Read at the end of settings.tcl. The grade keeps release 1.2's outline,
# macro places, pins, port band and grid, so only its inputs and the drop
# estimate's powers differ.

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set level           kgen_top_1g25
set build_dir       [setting TOP_BUILD_DIR     $root/build/kgen_top_1g25]
set netlist         [setting TOP_NETLIST       $root/build/synth/kgen_top_1g25/netlist.v]
set sdc_file        [setting TOP_SDC           $root/constraints/kgen_top_1g25_func.sdc]
set view_dir        [setting VIEW_DIR          $root/build/views_1g25]
set partition_lef   $view_dir/kgen_partition.lef
set partition_libs  {}
foreach corner {ss tt ff} {
    dict set partition_libs $corner $view_dir/kgen_partition_$corner.lib
}

# ----------------------------------------------------------------------------
# Drop estimate
# ----------------------------------------------------------------------------

# Both powers scale with the clock until the grade's own sign-off gives the
# partition's
set phy_power_mw        56.25
set partition_power_mw  24.4
