# ============================================================================
# mix_kgen_top_2x2.tcl: spare-cell mix of the near-square top
# ============================================================================

# The cells, names and ties are those of mix.tcl; only the cluster differs.
# The near-square top's own logic uses the kinds as the strip top's does
# (its final netlist without spares: 57 NAND2, 44 NOR2, 2,678 INV, 10,948
# BUF, 1 AO21, 1,692 OAI22, 113 XNOR2, 12 XOR2, 3,596 flops, 9 clock
# gates), but spreads over a spine twice as tall as the strip's, a band and
# the channel between the rows. It needs 27 clusters for the distance bound
# against the strip top's 26 over 2,242 um2 of own cells against 3,171, so
# a cluster of the strip top's mix would put the spares and ties at 4.2% of
# that area. Its cluster leaves out the kinds that its logic uses least: the
# AO21, the XOR2 (an XNOR2 and an inverter serve), the clock gate, one NAND2
# and one XNOR2.
set spare_prefix       spare_

# kind     cell                       kgen_top_2x2
set spare_mix {
    nand2  NAND2x1_ASAP7_75t_R        1
    nor2   NOR2xp33_ASAP7_75t_R       1
    inv    INVx1_ASAP7_75t_R          1
    buf    BUFx2_ASAP7_75t_R          1
    ao21   AO21x1_ASAP7_75t_R         0
    oai22  OAI22xp33_ASAP7_75t_R      2
    xnor2  XNOR2xp5_ASAP7_75t_R       1
    xor2   XOR2xp5_ASAP7_75t_R        0
    flop   SDFHx1_ASAP7_75t_R         2
    icg    ICGx1_ASAP7_75t_R          0
}
set spare_mix_levels   {kgen_top_2x2}

set spare_tie_cell     TIELOx1_ASAP7_75t_R
set spare_tie_pin      L
set spare_clock_pin    CLK
set spare_flop_kind    flop
