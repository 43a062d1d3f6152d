// ============================================================================
// schedule_sources.f: sources of the schedule checks, in elaboration order
// ============================================================================

asap7_icg_model.sv
rtl/kgen_clock_gate.sv
rtl/kgen_context_store.sv
rtl/kgen_exact_lookup.sv
rtl/kgen_nh_map.sv
rtl/kgen_partition.sv
rtl/kgen_prefix_lookup.sv
rtl/kgen_range_search.sv
rtl/kgen_slot_sequencer.sv
rtl/kgen_sram_256x128.sv
rtl/kgen_sram_256x64.sv
rtl/kgen_sram_capture.sv
rtl/kgen_table_write.sv
rtl/kgen_xor_fold.sv
kgen_schedule_order.sv
kgen_schedule_check.sv
