# ============================================================================
# write_netlist.tcl: Verilog netlist of a layout DEF
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(NETLIST_LEFS) {
    read_lef $lef
}

read_def $::env(NETLIST_DEF)

# Taps, fill and decaps carry no logic and have no model.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
