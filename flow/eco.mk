# ============================================================================
# eco.mk: ECO stage of both levels on their routed databases
# ============================================================================

# Read after flow.mk and top.mk, whose router calls, platform, top inputs
# and FORCE it takes.
ECO_PARTITION_DIR ?= build/$(PARTITION_LEVEL)
ECO_TOP_DIR       ?= $(TOP_BASE_DIR)
SPARE_ECO_DIR     := build/kgen_top
SPARE_ECO_BASE    := $(ECO_TOP_DIR)
BASE_RTL_DIR      ?= build/base/rtl

.PHONY: eco-partition eco-top base-rtl spare-eco-top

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

# A grade other than 1.0 GHz has no base and no metal-only change: its top's
# scan stitch writes the chain list beside the final layout.
ifneq ($(GRADE),)
$(TOP_DIR)/scan_chains.txt: $(TOP_DIR)/5_scan_stitch.odb ;
else
base-rtl: $(BASE_RTL_DIR)/sources.sha256
spare-eco-top: $(SPARE_ECO_DIR)/final.def $(SPARE_ECO_DIR)/final.spef

# ----------------------------------------------------------------------------
# Release 1.1's design
# ----------------------------------------------------------------------------

# rtl/ holds the design with release 1.2's change. The top's base layout is
# release 1.1's, so its synthesis reads a copy of rtl/ with the change's
# patch taken out. The copy is made again only when a sum differs.
BASE_PATCHES := eco/refused_bit.patch

$(BASE_RTL_DIR)/sources.sha256: $(BASE_PATCHES) $(wildcard rtl/*.sv) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	    rm -f $(@D)/*.sv && cp rtl/*.sv $(@D)/ \
	    && for patch in $(BASE_PATCHES); do patch -R -p1 -s -d $(@D)/.. < $$patch || exit 1; done \
	    && mv $@.new $@ && echo "release 1.1 design in $(@D)"; fi

# ----------------------------------------------------------------------------
# Metal-only change of the top
# ----------------------------------------------------------------------------

# The spares of release 1.1's routed top take the change that
# flow/kgen_top/spare_eco_map.tcl maps. The first stage makes the
# connections and routes them, the second extracts and times the result in
# both modes, and the GDS rule of top.mk streams its DEF.
.PRECIOUS: $(SPARE_ECO_DIR)/stamps/11_spare_eco.sha256 $(SPARE_ECO_DIR)/stamps/12_eco_timing.sha256

# The base's scan stitch writes its chain list beside its database.
$(SPARE_ECO_BASE)/scan_chains.txt: $(SPARE_ECO_BASE)/5_scan_stitch.odb ;

$(SPARE_ECO_DIR)/stamps/11_spare_eco.sha256: flow/kgen_top/spare_eco.tcl flow/kgen_top/spare_eco_map.tcl \
        flow/kgen_top/spare_eco_used.tsv flow/kgen_top/eco_wire_diff.py flow/spares/mix.tcl $(TOP_COMMON) \
        $(SPARE_ECO_BASE)/final.odb $(SPARE_ECO_BASE)/final.def $(SPARE_ECO_BASE)/scan_chains.txt FORCE
	$(eco_stamp)

$(SPARE_ECO_DIR)/11_spare_eco.odb $(SPARE_ECO_DIR)/final.odb $(SPARE_ECO_DIR)/final.def $(SPARE_ECO_DIR)/final.v \
        $(SPARE_ECO_DIR)/scan_chains.txt &: $(SPARE_ECO_DIR)/stamps/11_spare_eco.sha256
	@echo "11_spare_eco of kgen_top"
	@mkdir -p $(SPARE_ECO_DIR)/logs
	@PLATFORM_DIR=$(PLATFORM_DIR) TOP_BUILD_DIR=$(SPARE_ECO_DIR) TOP_BASE_DIR=$(SPARE_ECO_BASE) \
	    $(PNR_RUN) flow/kgen_top/spare_eco.tcl > $(SPARE_ECO_DIR)/logs/11_spare_eco.log 2>&1 \
	    || { tail -20 $(SPARE_ECO_DIR)/logs/11_spare_eco.log; exit 1; }
	@cat $(SPARE_ECO_DIR)/reports/11_spare_eco.rpt
	@python3 flow/kgen_top/eco_wire_diff.py $(SPARE_ECO_BASE)/final.def $(SPARE_ECO_DIR)/final.def \
	    > $(SPARE_ECO_DIR)/reports/11_spare_eco.wires.rpt || { cat $(SPARE_ECO_DIR)/reports/11_spare_eco.wires.rpt; exit 1; }
	@cat $(SPARE_ECO_DIR)/reports/11_spare_eco.wires.rpt

# One session for each mode, with the three corners of sign-off
$(SPARE_ECO_DIR)/stamps/12_eco_timing.sha256: flow/kgen_top/eco_timing.tcl flow/kgen_top/spare_eco_map.tcl \
        $(TOP_COMMON) $(TOP_FAST) macros/lookaside_phy/lookaside_phy_tt.lib $(VIEW_DIR)/kgen_partition_tt.lib \
        constraints/kgen_top_func.sdc constraints/kgen_top_shift.sdc $(SPARE_ECO_DIR)/final.odb FORCE
	$(eco_stamp)

$(SPARE_ECO_DIR)/final.spef $(SPARE_ECO_DIR)/reports/12_eco_timing.rpt &: $(SPARE_ECO_DIR)/stamps/12_eco_timing.sha256
	@echo "12_eco_timing of kgen_top"
	@for mode in func shift; do \
	    PLATFORM_DIR=$(PLATFORM_DIR) TOP_BUILD_DIR=$(SPARE_ECO_DIR) ECO_MODE=$$mode \
	    $(PNR_RUN) flow/kgen_top/eco_timing.tcl > $(SPARE_ECO_DIR)/logs/12_eco_timing_$$mode.log 2>&1 \
	    || { tail -20 $(SPARE_ECO_DIR)/logs/12_eco_timing_$$mode.log; exit 1; }; done
	@cat $(SPARE_ECO_DIR)/reports/12_eco_timing_func.rpt $(SPARE_ECO_DIR)/reports/12_eco_timing_shift.rpt \
	    > $(SPARE_ECO_DIR)/reports/12_eco_timing.rpt
	@cat $(SPARE_ECO_DIR)/reports/12_eco_timing.rpt

endif
