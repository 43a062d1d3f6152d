# ============================================================================
# plan.mk: spare cluster sites from the layouts of release 1.0.1
# ============================================================================

# The sites are planned once, from a build folder of release 1.0.1 (commit
# cfde9e4), and the lists are committed, so that no later layout moves them.
# make spare-sites PLAN_REFERENCE=DIR writes them again from such a folder.
# Another variant's sites come from a layout of its own built without
# spares, with make spare-sites-1g25 PLAN_REFERENCE=DIR PLAN_SOURCE=TEXT.
# PLAN_LAYOUT names the placed stage to read, such as 6_detail_place for a
# layout that was taken only as far as global routing.

.PHONY: spare-sites

PLAN_DIR     := build/spare_plan$(GRADE_SUFFIX)
PLAN_SOURCE  ?= the final placement and the global route of release 1.0.1 (commit cfde9e4)
PLAN_LEFS    := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# level   signal layers          bound, um   keep-out
PLAN_ARGS_kgen_partition      := --layers M2 M3 M4 M5 --bound 25
PLAN_ARGS_kgen_top            := --layers M2 M3 M4 M5 M6 M7 --bound 30 --keepout u_phy 4
PLAN_ARGS_kgen_partition_1g25 := $(PLAN_ARGS_kgen_partition)
PLAN_ARGS_kgen_top_1g25       := $(PLAN_ARGS_kgen_top)
# The near-square top's cluster fills under 3 um of each of its rows, which
# leaves its flop no room past the end cap where a site lies near a row end.
PLAN_ARGS_kgen_top_2x2        := $(PLAN_ARGS_kgen_top) --row-margin 4
PLAN_LAYOUT                   ?= final

# A level with a mix of its own has it in mix_LEVEL.tcl.
spare_mix_file = $(or $(wildcard flow/spares/mix_$(1).tcl),flow/spares/mix.tcl)

# The rules stand only when a folder is named, so that no other target can
# ever write the committed lists.
ifneq ($(PLAN_REFERENCE),)

# $(1) level
define plan_rule
$(PLAN_DIR)/$(1)/layout.tsv: flow/spares/dump_layout.tcl FORCE
	@mkdir -p $$(@D)
	@PLAN_DB=$(PLAN_REFERENCE)/$(1)/$(PLAN_LAYOUT).odb PLAN_PART=layout PLAN_OUT_DIR=$$(@D) \
	    $(PNR_RUN) flow/spares/dump_layout.tcl > $$(@D)/layout.log 2>&1 || { tail -5 $$(@D)/layout.log; exit 1; }
	@PLAN_DB=$(PLAN_REFERENCE)/$(1)/8_global_route.odb PLAN_PART=demand PLAN_OUT_DIR=$$(@D) \
	    $(PNR_RUN) flow/spares/dump_layout.tcl > $$(@D)/demand.log 2>&1 || { tail -5 $$(@D)/demand.log; exit 1; }

flow/spares/sites_$(1).tcl: $(PLAN_DIR)/$(1)/layout.tsv flow/spares/plan_sites.py $(call spare_mix_file,$(1))
	@python3 flow/spares/plan_sites.py --level $(1) --dump $(PLAN_DIR)/$(1) --mix $(call spare_mix_file,$(1)) \
	    --lef $(PLAN_LEFS) $(PLAN_ARGS_$(1)) --source "$(PLAN_SOURCE)" --out $$@ | tee $(PLAN_DIR)/$(1)/plan.txt
endef

$(foreach level,$(PARTITION_LEVEL) $(TOP_LEVEL),$(eval $(call plan_rule,$(level))))

spare-sites: flow/spares/sites_$(PARTITION_LEVEL).tcl flow/spares/sites_$(TOP_LEVEL).tcl

else

spare-sites:
	@echo "FAIL PLAN_REFERENCE names no build folder to plan from"; exit 1

endif
