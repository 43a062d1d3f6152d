# ============================================================================
# synth.mk: synthesis and equivalence rules of both levels
# ============================================================================

SYNTH_DIR := build/synth

# Clocks that the equivalence check ticks, by level
EQUIV_CLOCKS_kgen_partition := clk
EQUIV_CLOCKS_kgen_top       := clk pclk

.PHONY: synth-partition synth-top equiv-partition equiv-top FORCE
FORCE:

synth-partition: $(SYNTH_DIR)/$(PARTITION_LEVEL)/netlist.v
synth-top: $(SYNTH_DIR)/$(TOP_SYNTH_LEVEL)/netlist.v

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

synth_inputs = tools/synth.tcl $(wildcard rtl/*.sv) constraints/$(1)_func.sdc \
    $(if $(filter kgen_top,$(call level_module,$(1))),$(wildcard macros/lookaside_phy/lookaside_phy_stub.sv macros/lookaside_phy/lookaside_phy_ss.lib))

# A grade's level names its module and defines to the script, and its stamp
# holds them, such as kgen_partition_1g25 for kgen_partition with
# KGEN_GRADE_1G25.
synth_env = $(if $(call level_grade,$(1)),SYNTH_MODULE=$(call level_module,$(1)) SYNTH_DEFINES='$(call level_defines,$(1))' )
synth_stamp_words = $(if $(call level_grade,$(1)),echo "$(strip $(call synth_env,$(1)))"; )

# The stamp is rewritten only when a sum, a file name or the tool's version
# changes, so an edit that leaves the content as it was synthesizes nothing.
.PRECIOUS: $(SYNTH_DIR)/%/inputs.sha256
$(SYNTH_DIR)/%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ gatesyn --version; $(call synth_stamp_words,$*)sha256sum $(call synth_inputs,$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# gatesyn only warns of an SDC line that it cannot run (SDC-002), such as an
# exception whose registers were renamed; the rule fails on it instead.
$(SYNTH_DIR)/%/netlist.v $(SYNTH_DIR)/%/cells.rpt $(SYNTH_DIR)/%/timing.rpt $(SYNTH_DIR)/%/reference.args: $(SYNTH_DIR)/%/inputs.sha256
	@echo "synthesis of $*"
	@$(call synth_env,$*)gatesyn tools/synth.tcl $* $(@D) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@! grep "SDC-002" $(@D)/synth.log
	@grep -E "FLOW-04[012]" $(@D)/synth.log || true
	@cat $(@D)/cells.rpt

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The synthesized netlist is proved by default; the flow's placed netlist is
# proved with EQUIV_NETLIST=FILE. Only exit 0 of eqcheck is a pass. A
# variant's levels are proved against the synthesis folders they take.
EQUIV_LEVEL_partition := $(PARTITION_LEVEL)
EQUIV_LEVEL_top       := $(TOP_SYNTH_LEVEL)

equiv-partition: $(SYNTH_DIR)/$(EQUIV_LEVEL_partition)/netlist.v
equiv-top: $(SYNTH_DIR)/$(EQUIV_LEVEL_top)/netlist.v

equiv-partition equiv-top: equiv-%:
	@job=$$(tclsh tools/eqcheck/write_job.tcl $(SYNTH_DIR)/$(EQUIV_LEVEL_$*) $(or $(EQUIV_NETLIST),$<) \
	    $(SYNTH_DIR)/equiv/$(EQUIV_LEVEL_$*) $(EQUIV_CLOCKS_kgen_$*)) || exit 1; \
	cd $$job || exit 1; \
	eqcheck --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; grep Verdict eqcheck.out; exit $$status
