# ============================================================================
# kgen_partition.tcl: partition floorplan, grid, scan and placement settings
# ============================================================================

set design             kgen_partition
set threads            8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set vt_flavours        {R L SL}
set sram_masters       {fakeram_256x64 fakeram_256x128}
set dont_use_cells     {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL*}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Starting utilization is the scan netlist's cell area over the core less
# the macros and their halos.
set utilization        0.53
set utilization_margin 0.01
set placed_utilization_max 0.60

set die_height         106.0
set core_margin        1.08
set rail_clearance     0.108
set spine_width        72.0
set channel_max        12.0
set channel_planned    8.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# name     master            wrapper   orientation
set srams {
    range  fakeram_256x128   u_range   R0
    exact  fakeram_256x128   u_exact   MY
    prefix fakeram_256x64    u_prefix  R0
}
set sram_channel       12.0

# The halo covers the pin side and the top. The back sides need none, since
# no pin or wire reaches them.
set sram_halo_pin      2.16
set sram_halo_top      1.08

# The band in front of each pin edge stays at most this full, which leaves
# room for the hold buffers of the SRAM inputs.
set pin_band_width     3.24
set pin_band_density   70

# All wiring between the west half and the channel crosses the band above
# the exact-match SRAM and the channel, so cells there stay at half density.
set wiring_band_density 50

# A gap between macros narrower than this gets a hard blockage.
set sliver_max         8.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# edge   layer  from   to     pins, in order along the edge (south to north,
#                             west to east), as glob patterns; buses by index
# The west edge beside the prefix SRAM carries no pins, because the SRAM
# leaves no room there for the logic behind them.
set pin_groups {
    west   M4   0.44   0.74   {key_data[*] key_valid key_ready}
    west   M4   0.75   0.80   {rst_n clk}
    west   M4   0.82   0.99   {twr_done twr_valid twr_table[*] twr_index[*] twr_data[*]}
    north  M5   0.02   0.62   {tuple_valid tuple_ready tuple_data[*]}
    north  M5   0.63   0.66   {test_mode scan_en}
}
set pin_min_distance   2

# Chain i takes the i-th pair of slots from the west in this span.
set scan_pins          {scan_in scan_out}
set scan_pin_edge      north
set scan_pin_span      {0.67 0.98}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set power_net          VDD
set ground_net         VSS
set supply_voltage     0.63
set rail_width         0.018
set strap_layer        M5
set strap_width        0.12
set strap_spacing      0.072
set strap_pitch        2.16
set strap_offset       0.54

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_distance       25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains        8
set scan_chain_max     600
set scan_enable_port   scan_en
set scan_clock         clk
set scan_enable_fanout 32

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

set signal_layers      M2-M5
set clock_layers       M4-M5
set top_layer          M5
set place_density      0.60
set layer_adjustment   0.25
