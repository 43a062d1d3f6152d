# ============================================================================
# mix.tcl: spare-cell mix, names and ties of both levels
# ============================================================================

# Every spare carries this prefix and its cluster's number, such as
# spare_c07_xnor2_1. A tie cell adds the input pin that it holds, such as
# spare_c07_xnor2_1_tie_B, and drives the net spare_c07_xnor2_1_low_B.
set spare_prefix       spare_

# The top's logic is spread along the port band and the channels, so it
# needs more clusters than its area alone would, and each holds one NOR2,
# one inverter and one buffer fewer. The 1.25 GHz grade's synthesized
# netlists use every kind within 15% as often as the 1.0 GHz grade's (XOR2
# aside, with 16 uses in the partition against 4), so its levels keep the
# same mix.
# kind     cell                       kgen_partition  kgen_top  kgen_partition_1g25  kgen_top_1g25
set spare_mix {
    nand2  NAND2x1_ASAP7_75t_R        2               2         2                    2
    nor2   NOR2xp33_ASAP7_75t_R       2               1         2                    1
    inv    INVx1_ASAP7_75t_R          2               1         2                    1
    buf    BUFx2_ASAP7_75t_R          2               1         2                    1
    ao21   AO21x1_ASAP7_75t_R         1               1         1                    1
    oai22  OAI22xp33_ASAP7_75t_R      2               2         2                    2
    xnor2  XNOR2xp5_ASAP7_75t_R       2               2         2                    2
    xor2   XOR2xp5_ASAP7_75t_R        1               1         1                    1
    flop   SDFHx1_ASAP7_75t_R         2               2         2                    2
    icg    ICGx1_ASAP7_75t_R          1               1         1                    1
}
set spare_mix_levels   {kgen_partition kgen_top kgen_partition_1g25 kgen_top_1g25}

# Each input gets a tie cell of its own, as the flow's tie repair gives
# every functional load. A spare flop's clock pin stays on the register
# tree, so that a fix never adds a sink to the tree; all other inputs,
# the clock gate's clock included, are tied low.
set spare_tie_cell     TIELOx1_ASAP7_75t_R
set spare_tie_pin      L
set spare_clock_pin    CLK
set spare_flop_kind    flop
