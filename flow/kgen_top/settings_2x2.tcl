# ============================================================================
# settings_2x2.tcl: settings of the near-square top level
# ============================================================================

# Read at the end of settings.tcl. The level places the 1.0 GHz partition
# and the strip's synthesized top in two rows of two, so its inputs, outline,
# pins and grid differ and the rest is the strip's.

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set level           kgen_top_2x2
set build_dir       [setting TOP_BUILD_DIR     $root/build/kgen_top_2x2]
set netlist         [setting TOP_NETLIST       $root/build/synth/kgen_top/netlist.v]
set sdc_file        [setting TOP_SDC           $root/constraints/kgen_top_func.sdc]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Columns: partition, channel, spine, channel, partition. The spine holds
# the PHY and its keep-out (38 um) with a 6 um corridor on each side.
set spine_width         50.0
# Rows: south row on the south edge, a channel of 30 rows, north row, then
# the port band. The band holds the strip band's buffer density over the
# shorter edge, 3.24 um x 436 um over 233 um.
set row_channel_rows    30
set port_rows           22
# West to east: ports of u_part0, u_part1, the spine, u_part2 and u_part3,
# each group in the strip's order, alternating between both pin layers.
set pin_layers          {M5 M7}
set pin_edge_margin     0.2
set strip_pin_list      $root/flow/pins/kgen_top.tcl
# Partition places by row and column
# instance  row    column  orientation
set partition_places {
    u_part0   south  west    MY
    u_part1   north  west    MY
    u_part2   north  east    R0
    u_part3   south  east    R0
}

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The south row's tuple, ready and scan nets run about 100 um over the north
# row with no repeater. A strong driver takes each of them: at the port for
# an input, at the partition pin for an output.
set crossing_buffer     BUFx6f_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The band's rule holds at every partition's north edge: no M6 strap within
# this distance of one, and an M6 pair just above it.
set north_edge_clearance 1.0
