# ============================================================================
# Makefile: build, check and sign-off targets of Falster-KGEN
# ============================================================================

.DELETE_ON_ERROR:
.PHONY: all synth equiv flow flow-partition flow-top views signoff signoff-partition signoff-top own-checks ci clean

all: synth

# Speed grades, then the tool layer and flow stages
include flow/grades.mk tools/synth.mk
-include tools/pnr.mk tools/sim.mk tools/scan.mk flow/flow.mk flow/top.mk macros/lookaside_phy/views.mk flow/levels.mk flow/eco.mk flow/spares/plan.mk flow/spares/spares.mk flow/handoff.mk formal/formal.mk

# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------

synth: synth-partition synth-top
equiv: equiv-partition equiv-top

# Each level to its final layout; the partition's views feed the top.
flow-partition: final-partition views-partition
flow-top: final-top
flow: flow-partition flow-top

views: views-partition

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# One sign-off run at a time, since each takes most of the memory.
# SIGNOFF_FLAGS passes options to each run, such as --record after a change
# that moves the recorded figures. The
# partition goes first, because the top's levels check reads its report.
# An outline variant places the 1.0 GHz partition and signs off its top
# alone, after make signoff has signed off that partition.
signoff: $(if $(OUTLINE),,signoff-partition) signoff-top own-checks

signoff-partition: flow-partition
	signoff run signoff/$(PARTITION_LEVEL).toml -j 8 $(SIGNOFF_FLAGS)

ifeq ($(OUTLINE),)
signoff-top: flow-top phy-views synth-top | signoff-partition
	signoff run signoff/$(TOP_LEVEL).toml -j 8 $(SIGNOFF_FLAGS)
else
signoff-top: flow-top phy-views synth-top
	@python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' \
	    build/signoff/$(PARTITION_LEVEL)/report.json 2>/dev/null || { echo "FAIL $(TOP_LEVEL) places $(PARTITION_LEVEL), which has no passing sign-off run: make signoff first"; exit 1; }
	signoff run signoff/$(TOP_LEVEL).toml -j 8 $(SIGNOFF_FLAGS)
endif

# The project's own checks of what the sign-off command does not judge:
# reset states, scan, flat timing and the partition budgets against it, the
# summed drop, the top's timing view against flat timing, and the spares.
# Each top is also held to its outline and pin lists: release 1.2's for a
# strip, its own for an outline variant, whose grid and placement are also
# held to its floorplan targets.
own-checks: | signoff-top
	$(MAKE) -k xcheck scan-checks flat-timing budget-check ir-levels check-top-view check-spares check-outline-top$(if $(OUTLINE), check-floorplan-top)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Function, bench, coverage and mutants of the whole design, function and
# bench of the partition where it stands, the bench of the 1.25 GHz grade
# at its clock, the four-state reset check, the partition flow to detailed
# placement with its floorplan check and equivalence proof, and the early
# constraint checks of both levels and of the near-square top.
CI_PARTITION_PLACED := build/kgen_partition/6_detail_place

ci:
	@scripts/run_steps.sh \
	    "top_function=signoff run signoff/kgen_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/top_function" \
	    "partition_function=signoff run signoff/kgen_partition.toml --only lock,design,bench -j 8 --out build/ci/partition_function" \
	    "top_1g25_function=signoff run signoff/kgen_top_1g25.toml --only lock,design,bench -j 8 --out build/ci/top_1g25_function" \
	    "reset_xcheck=$(MAKE) xcheck" \
	    "partition_place=$(MAKE) place-partition" \
	    "partition_floorplan_check=$(MAKE) check-floorplan-partition" \
	    "partition_equiv=$(MAKE) equiv-partition EQUIV_NETLIST=$(CI_PARTITION_PLACED).v" \
	    "partition_early=signoff run signoff/kgen_partition.toml --early $(CI_PARTITION_PLACED).def --out build/ci/partition_early" \
	    "top_synth=$(MAKE) synth-top" \
	    "top_early=signoff run signoff/kgen_top.toml --early build/synth/kgen_top/netlist.v --out build/ci/top_early" \
	    "top_2x2_early=signoff run signoff/kgen_top_2x2.toml --early build/synth/kgen_top/netlist.v --out build/ci/top_2x2_early"

clean:
	rm -rf $(wildcard build/*)
