# =============================================================================
# kgen_top.toml: sign-off configuration of the top level
# =============================================================================

include = "signoff/kgen_top.limits.toml"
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
