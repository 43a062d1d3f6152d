# ============================================================================
# release_1_2.mk: synthesis of release 1.1's top for release 1.2's change
# ============================================================================

# Kept for the record beside flow/release_1_2.mk and, like it, not included
# by the Makefile. These rules build at commit ac84391, whose tools/synth.mk
# holds them.

.PHONY: synth-top-base

synth-top-base: $(SYNTH_DIR)/kgen_top_base/netlist.v

# The top's base layout is release 1.1's, synthesized from the copy of rtl/
# that flow/eco.mk makes with the change's patch taken out. The explicit
# rules below take the folder from the level's pattern rules.
BASE_RTL_DIR ?= build/base/rtl

.PRECIOUS: $(SYNTH_DIR)/kgen_top_base/inputs.sha256
$(SYNTH_DIR)/kgen_top_base/inputs.sha256: $(BASE_RTL_DIR)/sources.sha256 FORCE
	@mkdir -p $(@D)
	@{ gatesyn --version; sha256sum tools/synth.tcl $(BASE_RTL_DIR)/*.sv constraints/kgen_top_func.sdc \
	    macros/lookaside_phy/lookaside_phy_stub.sv macros/lookaside_phy/lookaside_phy_ss.lib; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/kgen_top_base/netlist.v $(SYNTH_DIR)/kgen_top_base/cells.rpt: $(SYNTH_DIR)/kgen_top_base/inputs.sha256
	@echo "synthesis of kgen_top from $(BASE_RTL_DIR)"
	@SYNTH_RTL_DIR=$(BASE_RTL_DIR) gatesyn tools/synth.tcl kgen_top $(@D) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@! grep "SDC-002" $(@D)/synth.log
	@cat $(@D)/cells.rpt
