# ============================================================================
# eco.mk: ECO stage of both levels on their routed databases
# ============================================================================

# Read after flow.mk and top.mk, whose router calls, platform, top inputs
# and FORCE it takes.
ECO_PARTITION_DIR ?= build/$(PARTITION_LEVEL)
ECO_TOP_DIR       ?= $(TOP_DIR)

.PHONY: eco-partition eco-top

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------

# As at the other stages, the stamp holds the router's version, its options
# for this stage and the sums of the inputs, and is rewritten only when one
# of them differs.
define eco_stamp
	@mkdir -p $(@D)
	@{ $(PNR_VERSION); echo '$(PNR_OPTIONS_10_eco)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1) level, $(2) build folder, $(3) script, $(4) its inputs beside the
# round and the routed database, $(5) outputs beyond the database and DEF,
# $(6) the script's environment
define eco_stage
.PRECIOUS: $(2)/stamps/10_eco.sha256 $(2)/10_eco.odb $(2)/10_eco.def $(5)

$(2)/stamps/10_eco.sha256: $(3) flow/eco.tcl $(4) $(2)/9_detail_route.odb FORCE
	$$(eco_stamp)

$(2)/10_eco.odb $(2)/10_eco.def $(5) &: $(2)/stamps/10_eco.sha256
	@echo "10_eco of $(1)"
	@mkdir -p $(2)/logs
	@$(6) PLATFORM_DIR=$(PLATFORM_DIR) PNR_OPTIONS='$(PNR_OPTIONS_10_eco)' \
	    $(PNR_RUN) $(3) > $(2)/logs/10_eco.log 2>&1 \
	    || { tail -20 $(2)/logs/10_eco.log; exit 1; }
	@cat $(2)/reports/10_eco.rpt
endef

$(eval $(call eco_stage,$(PARTITION_LEVEL),$(ECO_PARTITION_DIR),flow/eco.tcl, \
    flow/common.tcl flow/geometry.tcl $(PARTITION_SETTINGS) constraints/$(PARTITION_LEVEL)_func.sdc, \
    $(ECO_PARTITION_DIR)/10_eco.v, \
    LEVEL=$(PARTITION_LEVEL) STAGE=10_eco BUILD_DIR=$(ECO_PARTITION_DIR) SDC=constraints/$(PARTITION_LEVEL)_func.sdc))

$(eval $(call eco_stage,$(TOP_LEVEL),$(ECO_TOP_DIR),flow/kgen_top/eco.tcl, \
    $(TOP_COMMON) $(TOP_FAST) $(TOP_FUNC_SDC),, \
    TOP_BUILD_DIR=$(ECO_TOP_DIR)$(if $(GRADE), TOP_GRADE=$(GRADE))))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

eco-partition: $(ECO_PARTITION_DIR)/10_eco.odb
eco-top: $(ECO_TOP_DIR)/10_eco.odb

# Each top's scan stitch writes the chain list beside its final layout.
$(TOP_DIR)/scan_chains.txt: $(TOP_DIR)/5_scan_stitch.odb ;
