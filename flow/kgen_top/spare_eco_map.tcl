# ============================================================================
# spare_eco_map.tcl: spares and nets of the refused-bit change
# ============================================================================

# The change of release 1.2 at the top: TWR_STATUS bit 1 (refused) and
# KGEN_ID 0x4B470101, made from the spares of clusters c19 and c18 beside
# the APB registers, on release 1.1's routed database. Net names are those of
# release 1.1's netlist.

# Release 1.1's top DEF, from its hand-off manifest. The stage stops unless
# the base that it opens was written as this file.
set eco_base_def_sha256 3515bc9fbbe18df9872c440284f04b2335b60921f11e32eb197cb7c0474a2a74

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# Every pin of a used spare is listed. An input leaves its tie net for the
# net given; the tie cell stays where it is, with its output open.
#   function               spare               pin  net
set eco_spares {
    refused_register       spare_c19_flop_1    CLK  clknet_leaf_7_pclk
    refused_register       spare_c19_flop_1    D    eco_refused_next
    refused_register       spare_c19_flop_1    SE   net2023
    refused_register       spare_c19_flop_1    SI   _00113_
    refused_register       spare_c19_flop_1    QN   eco_refused_n
    refused_error          spare_c19_oai22_1   A1   _03573_
    refused_error          spare_c19_oai22_1   A2   _05522_
    refused_error          spare_c19_oai22_1   B1   _03573_
    refused_error          spare_c19_oai22_1   B2   net5110
    refused_error          spare_c19_oai22_1   Y    eco_refused_error
    refused_access         spare_c18_nand2_1   A    net14
    refused_access         spare_c18_nand2_1   B    net13
    refused_access         spare_c18_nand2_1   Y    eco_refused_access_n
    refused_ready_write    spare_c18_nand2_2   A    net1398
    refused_ready_write    spare_c18_nand2_2   B    net47
    refused_ready_write    spare_c18_nand2_2   Y    eco_refused_write_n
    refused_transfer_end   spare_c18_nor2_1    A    eco_refused_access_n
    refused_transfer_end   spare_c18_nor2_1    B    eco_refused_write_n
    refused_transfer_end   spare_c18_nor2_1    Y    eco_refused_end
    refused_set            spare_c19_nand2_1   A    eco_refused_end
    refused_set            spare_c19_nand2_1   B    eco_refused_error
    refused_set            spare_c19_nand2_1   Y    eco_refused_set_n
    refused_next           spare_c19_oai22_2   A1   eco_refused_n
    refused_next           spare_c19_oai22_2   A2   net7283
    refused_next           spare_c19_oai22_2   B1   eco_refused_set_n
    refused_next           spare_c19_oai22_2   B2   eco_refused_set_n
    refused_next           spare_c19_oai22_2   Y    eco_refused_next
    status_refused_read    spare_c19_nor2_1    A    net7296
    status_refused_read    spare_c19_nor2_1    B    eco_refused_n
    status_refused_read    spare_c19_nor2_1    Y    eco_refused_read
    read_data_bit1         spare_c19_xor2_1    A    net7310
    read_data_bit1         spare_c19_xor2_1    B    eco_refused_read
    read_data_bit1         spare_c19_xor2_1    Y    eco_prdata1_next
    id_bit0_select         spare_c19_xnor2_1   A    _05539_
    id_bit0_select         spare_c19_xnor2_1   B    _05601_
    id_bit0_select         spare_c19_xnor2_1   Y    eco_id_select
    scan_polarity          spare_c19_inv_1     A    eco_refused_n
    scan_polarity          spare_c19_inv_1     Y    eco_refused_scan
}

# ----------------------------------------------------------------------------
# Existing pins moved
# ----------------------------------------------------------------------------

# Each pin is checked on its old net before it moves.
#   instance                                 pin  old net   new net
set eco_moves {
    {u_spine.u_apb.apb_prdata[1]$_SDFF_PP0_}  D    net7310   eco_prdata1_next
    _10923_                                   A2   _05539_   eco_id_select
    {u_spine.u_apb.data_words[50]$_DFFE_PP_}  SI   _00113_   eco_refused_scan
}

# Scan chain 39 (pclk) takes the new register between these two flops. Its
# inverter keeps the chain's polarity: every SDFH inverts, and a chain must
# shift from port to port without inversion.
set eco_chain        39
set eco_chain_after  {u_spine.u_apb.data_words[48]$_DFFE_PP_}
set eco_chain_before {u_spine.u_apb.data_words[50]$_DFFE_PP_}
