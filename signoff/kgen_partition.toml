# =============================================================================
# kgen_partition.toml: sign-off configuration of the partition
# =============================================================================

include = "signoff/kgen_partition.limits.toml"
design  = "designs/kgen_partition.json"

# SRAMs, from the kit
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# PHY macro of the top-level testbench
[[macro]]
name  = "lookaside_phy"
lef   = "macros/lookaside_phy/lookaside_phy.lef"
lib   = { slow = "macros/lookaside_phy/lookaside_phy_ss.lib", typical = "macros/lookaside_phy/lookaside_phy_tt.lib", fast = "macros/lookaside_phy/lookaside_phy_ff.lib" }
model = ["macros/lookaside_phy/lookaside_phy_bench_pkg.sv", "macros/lookaside_phy/lookaside_phy_model.sv"]

# -----------------------------------------------------------------------------
# Implementation
# -----------------------------------------------------------------------------

[files]
synth = "build/synth/kgen_partition/netlist.v"
def   = "build/kgen_partition/final.def"
gds   = "build/kgen_partition/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/kgen_partition_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kgen_partition_shift.sdc"]

# Scan flops and chains are put in by the layout flow
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

# -----------------------------------------------------------------------------
# Port budgets of the partition, derived in the specification
# -----------------------------------------------------------------------------

[[timing.port]]
name     = ["tuple_valid", "tuple_data*", "scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name     = ["twr_valid", "twr_table*", "twr_index*", "twr_data*"]
modes    = ["func"]
input_ns = [0.0, 0.7]

[[timing.port]]
name     = ["key_ready", "rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name      = ["tuple_ready", "scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name      = ["key_valid", "key_data*", "twr_done"]
modes     = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name    = ["*"]
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
output_ns = [0.0, 3.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name     = ["tuple_valid", "tuple_data*", "key_ready", "rst_n", "twr_valid", "twr_table*", "twr_index*", "twr_data*"]
modes    = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name     = ["scan_en", "scan_in*"]
modes    = ["shift"]
input_ns = [0.0, 5.0]

# -----------------------------------------------------------------------------
# Bench run beyond the design file's twelve
# -----------------------------------------------------------------------------

# The design file's bench holds the twelve runs that the command allows, so
# the run of table writes across both resets stands here, as a bench of
# its own with the same top and files, which coverage and mutants run.
[[extra_bench]]
top       = "kgen_tb"
files     = ["rtl/kgen_apb_regs.sv", "rtl/kgen_key_arbiter.sv", "rtl/kgen_phy_boundary.sv", "rtl/kgen_reset_sync.sv", "rtl/kgen_result_return.sv", "rtl/kgen_skid_buffer.sv", "rtl/kgen_spine.sv", "rtl/kgen_sync_bit.sv", "rtl/kgen_top.sv", "rtl/kgen_twr_bridge.sv", "macros/lookaside_phy/lookaside_phy_stub.sv", "model/kgen_model_pkg.sv", "tb/kgen_bench_if.sv", "tb/kgen_env_pkg.sv", "tb/kgen_test_pkg.sv", "tb/kgen_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=twr_resets"]

# -----------------------------------------------------------------------------
# Faults planted in the project's own checks
# -----------------------------------------------------------------------------

# The partition places every pin from release 1.2's list, so a scan pin on
# the wrong edge is an entry of that list moved there, rebuilt through
# detailed placement.
[[fault]]
patch   = "tests/cases/faults/scan_pins_west.patch"
command = "make check-floorplan-partition"
says    = "FAIL  pins scan_in[0]"
needs   = ["build/synth/kgen_partition/netlist.v",
           "build/kgen_partition/1_floorplan.odb", "build/kgen_partition/2_grid.odb",
           "build/kgen_partition/3_scan_swap.odb", "build/kgen_partition/4_global_place.odb",
           "build/kgen_partition/5_scan_stitch.odb", "build/kgen_partition/5_spare_cells.odb",
           "build/kgen_partition/6_detail_place.odb"]

# Starting utilization off the specification, floorplan to scan swap. The
# bench's figures come from its own runs, since the sign-off run that would
# hold them is the one under way.
[[fault]]
patch   = "tests/cases/faults/utilization_high.patch"
build   = "make build/kgen_partition/3_scan_swap.odb"
command = "make sim SIM_OUT=build/faults/targets_bench && make check-targets-partition FIGURES_partition=build/faults/targets_bench/logs/verilator"
says    = "FAIL  starting_utilization"
needs   = ["build/synth/kgen_partition/netlist.v",
           "build/kgen_partition/1_floorplan.odb", "build/kgen_partition/2_grid.odb",
           "build/kgen_partition/3_scan_swap.odb", "build/kgen_partition/3_scan_swap.def",
           "build/kgen_partition/final.def"]

# Inverting scan chains, stitched again and placed. The shift runs on the
# placed netlist, because the changed end cells leave global routing with an
# overflow that stops the flow before a routed netlist is written.
[[fault]]
patch   = "tests/cases/faults/scan_chain_inverts.patch"
build   = "make build/kgen_partition/6_detail_place.odb"
command = "make scan-sim-partition SCAN_PARTITION_NETLIST=build/kgen_partition/6_detail_place.v"
says    = "the chain inverts"
needs   = ["build/synth/kgen_partition/netlist.v",
           "build/kgen_partition/1_floorplan.odb", "build/kgen_partition/2_grid.odb",
           "build/kgen_partition/3_scan_swap.odb", "build/kgen_partition/4_global_place.odb",
           "build/kgen_partition/6_detail_place.v"]

# A spare that the flow dropped from the netlist, and a spare input left
# floating, each against the map of the final layout
[[fault]]
name    = "spare_dropped"
build   = "python3 tests/cases/faults/spare_dropped.py"
command = "make check-spares-partition"
says    = "spare_c07_xnor2_1 is missing from the netlist"
needs   = ["build/kgen_partition/final.def", "build/kgen_partition/final.v"]

[[fault]]
name    = "spare_input_floating"
build   = "python3 tests/cases/faults/spare_input_floating.py"
command = "make check-spares-partition"
says    = "spare_c07_xnor2_1/B floating"
needs   = ["build/kgen_partition/final.def", "build/kgen_partition/final.v"]
