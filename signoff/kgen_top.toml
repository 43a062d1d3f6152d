# =============================================================================
# kgen_top.toml: sign-off configuration of the top level
# =============================================================================

include = ["signoff/kgen_top.limits.toml", "signoff/kgen_top_power.toml"]
design  = "design.json"

# PHY macro, a black box with views of its own
[[macro]]
name  = "lookaside_phy"
lef   = "macros/lookaside_phy/lookaside_phy.lef"
lib   = { slow = "macros/lookaside_phy/lookaside_phy_ss.lib", typical = "macros/lookaside_phy/lookaside_phy_tt.lib", fast = "macros/lookaside_phy/lookaside_phy_ff.lib" }
model = ["macros/lookaside_phy/lookaside_phy_bench_pkg.sv", "macros/lookaside_phy/lookaside_phy_model.sv"]

# Partition SRAMs, from the kit
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# -----------------------------------------------------------------------------
# Implementation
# -----------------------------------------------------------------------------

[files]
synth = "build/synth/kgen_top/netlist.v"
def   = "build/kgen_top/final.def"
gds   = "build/kgen_top/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/kgen_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kgen_top_shift.sdc"]

# Hardened partition, from its own run
[[macro]]
name = "kgen_partition"
lef  = "build/views/kgen_partition.lef"
gds  = "build/kgen_partition/final.gds"
lib  = { slow = "build/views/kgen_partition_ss.lib", typical = "build/views/kgen_partition_tt.lib", fast = "build/views/kgen_partition_ff.lib" }

# Scan flops and chains are put in by the layout flow
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous resets of the two domains, each into its own synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "the same synchronizers in scan shift; the resets have no bypass in test mode"

[[crossing]]
scheme = "synchroniser"
from   = ["u_spine.u_apb.request", "u_spine.u_twr.acknowledge"]
reason = "table-write handshake request and acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_spine.u_apb.launch_table", "u_spine.u_apb.launch_index", "u_spine.u_apb.launch_data"]
reason = "launch copy of the staged table write, loaded only as the request rises and stable while the request is high and for a pclk cycle after it falls, longer than the synchronized request that qualifies it lags"

# -----------------------------------------------------------------------------
# Scan port budgets in functional mode
# -----------------------------------------------------------------------------

[[timing.port]]
name     = ["scan_in[39]"]
modes    = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name      = ["scan_out[39]"]
modes     = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.5]

# -----------------------------------------------------------------------------
# PHY views against their generator
# -----------------------------------------------------------------------------

# make phy-views writes them into the build folder from gen_views.py
[[rebuilt]]
committed = "macros/lookaside_phy/lookaside_phy.lef"
built     = "build/phy/views/lookaside_phy.lef"

[[rebuilt]]
committed = "macros/lookaside_phy/lookaside_phy_*.lib"
built     = "build/phy/views/lookaside_phy_*.lib"

# -----------------------------------------------------------------------------
# Bench run beyond the design file's twelve
# -----------------------------------------------------------------------------

# The design file's bench holds the twelve runs that the command allows, so
# the run of table writes across both resets stands here, as a bench of
# its own with the same top and files, which coverage and mutants run.
[[extra_bench]]
top       = "kgen_tb"
files     = ["model/kgen_model_pkg.sv", "tb/kgen_bench_if.sv", "tb/kgen_env_pkg.sv", "tb/kgen_test_pkg.sv", "tb/kgen_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=twr_resets"]

# -----------------------------------------------------------------------------
# Faults planted in the project's own checks
# -----------------------------------------------------------------------------

# VDD bumps missing above the west partitions. The drop analysis of the top
# runs again in its own folder, because a copy of the project holds no drop
# maps of earlier runs. Its own ir check fails on this fault as well, so the
# command goes on past that verdict to let the sum of both levels judge.
[[fault]]
patch   = "tests/cases/faults/west_vdd_bumps_missing.patch"
command = "signoff run signoff/kgen_top.toml --only ir -j 2 --out build/faults/top_ir || true; tclsh scripts/ir_levels.tcl build/signoff/kgen_partition build/faults/top_ir"
says    = "sums over 3.0 %"
needs   = ["build/synth/kgen_top/netlist.v", "build/kgen_top/final.def", "build/kgen_top/final.gds",
           "build/kgen_partition/final.gds", "build/views/kgen_partition_ss.lib",
           "build/views/kgen_partition_tt.lib", "build/views/kgen_partition_ff.lib"]

# Partition report of another GDS than the top instantiates, as after a
# partition rerun without its own sign-off; the summed drop must refuse it
[[fault]]
name    = "partition_report_other_gds"
build   = "python3 tests/cases/faults/partition_report_other_gds.py"
command = "signoff run signoff/kgen_top.toml --only ir -j 2 --out build/faults/top_ir_gds || true; tclsh scripts/ir_levels.tcl build/signoff/kgen_partition build/faults/top_ir_gds"
says    = "another partition GDS"
needs   = ["build/synth/kgen_top/netlist.v", "build/kgen_top/final.def", "build/kgen_top/final.gds",
           "build/kgen_partition/final.gds", "build/views/kgen_partition_ss.lib",
           "build/views/kgen_partition_tt.lib", "build/views/kgen_partition_ff.lib"]

# Far partition's key bus extracted as ten times its length, timed flat at
# SS in the functional mode alone
[[fault]]
name    = "slow_key_bus"
build   = "python3 tests/cases/faults/slow_key_bus.py"
command = "make flat-timing FLAT_RUNS=func_ss"
says    = "Flat func  SS: setup -"
needs   = ["build/kgen_top/final.v", "build/kgen_partition/final.v",
           "build/kgen_top/final.spef", "build/kgen_partition/10_eco.slow.spef"]

# Tuple input budget of the partition cut below what the top uses. The flat
# sessions are not rerun, since the partition's constraints are no input
# of theirs.
[[fault]]
patch   = "tests/cases/faults/tuple_budget_short.patch"
command = "make budget-check"
says    = "(input -max 450)"
needs   = ["build/kgen_top/final.v", "build/kgen_partition/final.v",
           "build/kgen_top/final.spef", "build/kgen_partition/10_eco.slow.spef"]

# Key outputs' hold budget loosened by 25 ps, which some copies meet on their
# own clock and miss only against the earliest of the four copies' clocks.
# In the flat timing of the top laid out at the table-write reset change,
# 25 ps leaves 78 key figures of the functional mode beyond it at FF, 60 of
# them within on their own clock. No value leaves only such figures, since
# u_part0, whose clock is the earliest, has a figure of 12.9 ps. A new top
# layout may need another value.
[[fault]]
patch   = "tests/cases/faults/key_hold_budget_spread.patch"
command = "make budget-check"
says    = "within on its own clock"
needs   = ["build/kgen_top/final.v", "build/kgen_partition/final.v",
           "build/kgen_top/final.spef", "build/kgen_partition/10_eco.slow.spef"]
