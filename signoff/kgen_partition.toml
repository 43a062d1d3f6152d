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
model = ["macros/lookaside_phy/lookaside_phy_bench_pkg.sv", "macros/lookaside_phy/lookaside_phy_model.sv"]
