# ============================================================================
# handoff.mk: top views, their check, hand-off folder, exit run
# ============================================================================

ifeq ($(PNR_RUN),)
include tools/pnr.mk
endif

FLOW_HOME       ?= /opt/orfs/flow
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
STA             ?= sta
VIEW_DIR        ?= build/views$(SPEED_SUFFIX)
TOP_BUILD       ?= build/$(TOP_LEVEL)
PARTITION_BUILD ?= build/$(PARTITION_LEVEL)
TOP_VIEW_DIR    ?= build/top_views$(GRADE_SUFFIX)
TOP_VIEW_DB     ?= $(TOP_BUILD)/final.odb
TOP_VIEW_SPEF   ?= $(TOP_BUILD)/final.spef
PHY_DIR         := macros/lookaside_phy

.PHONY: FORCE views-top check-top-view check-top-view-ss check-top-view-ff handoff exit-run
FORCE:

.PRECIOUS: $(TOP_VIEW_DIR)/stamps/%.sha256

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------

# Files that other stages build enter a stamp by content and become
# prerequisites only while missing, so that asking for the top's views never
# starts a layout stage.
# $(1) view, $(2) file, $(3) committed inputs, $(4) built inputs
define top_view
$(TOP_VIEW_DIR)/stamps/$(1).sha256: flow/views/write_top_views.tcl flow/views/view_session.tcl $(3) \
                                    $(foreach file,$(4),$(if $(wildcard $(file)),,$(file))) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) $$(wildcard $(4)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(TOP_VIEW_DIR)/$(2): $(TOP_VIEW_DIR)/stamps/$(1).sha256
	@echo "view $(2) from $(TOP_VIEW_DB)"
	@mkdir -p $(TOP_VIEW_DIR)/logs
	@VIEW=$(1) VIEW_DIR=$(TOP_VIEW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) TOP_DB=$(TOP_VIEW_DB) \
	    TOP_SPEF=$(TOP_VIEW_SPEF) TOP_SDC=constraints/$(TOP_SYNTH_LEVEL)_func.sdc PARTITION_VIEW_DIR=$(VIEW_DIR) \
	    PHY_DIR=$(PHY_DIR) TOP_POWER_SOURCES=$(TOP_POWER_TOML) VIEW_TCL='$(PNR_VIEW_TCL)' \
	    $(PNR_RUN) flow/views/write_top_views.tcl > $(TOP_VIEW_DIR)/logs/$(1).log 2>&1 \
	    || { tail -20 $(TOP_VIEW_DIR)/logs/$(1).log; exit 1; }
	@grep -E "^(PHY column|Supply|Abstract)" $(TOP_VIEW_DIR)/logs/$(1).log || true
endef

$(eval $(call top_view,lef,kgen_top.lef,$(TOP_POWER_TOML),$(TOP_VIEW_DB)))
$(foreach corner,ss tt ff,$(eval $(call top_view,$(corner),kgen_top_$(corner).lib,\
    constraints/$(TOP_SYNTH_LEVEL)_func.sdc $(PHY_DIR)/lookaside_phy_$(corner).lib tools/pnr.mk,\
    $(TOP_VIEW_DB) $(TOP_VIEW_SPEF) $(VIEW_DIR)/kgen_partition_$(corner).lib)))

TOP_VIEWS := $(TOP_VIEW_DIR)/kgen_top.lef $(foreach corner,ss tt ff,$(TOP_VIEW_DIR)/kgen_top_$(corner).lib)

views-top: $(TOP_VIEWS)

# ----------------------------------------------------------------------------
# View check
# ----------------------------------------------------------------------------

# Flat timing gives the figures at every port once for each layout, and the
# chip run with the view is compared with them each time. CHECK_VIEW_LIB
# names another view to compare, for one corner at a time.
TOP_CHECK_DIR := $(TOP_VIEW_DIR)/check

# The check reads the 1.0 GHz grade's constraints unless told otherwise.
CHECK_GRADE_SDC := $(if $(GRADE), CHECK_SDC=constraints/$(TOP_SYNTH_LEVEL)_func.sdc)
FLAT_BUILT     = $(TOP_BUILD)/final.v $(PARTITION_BUILD)/final.v $(TOP_BUILD)/final.spef \
                 $(VIEW_DIR)/kgen_partition_$(1).spef

# $(1) corner
define view_check
$(TOP_CHECK_DIR)/stamps/flat_$(1).sha256: scripts/check_top_view.tcl scripts/check_common.tcl \
        constraints/$(TOP_SYNTH_LEVEL)_func.sdc \
        $(PHY_DIR)/lookaside_phy_$(1).lib \
        $(foreach file,$(call FLAT_BUILT,$(1)),$(if $(wildcard $(file)),,$(file))) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) $$(wildcard $(call FLAT_BUILT,$(1))) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(TOP_CHECK_DIR)/flat_$(1).txt: $(TOP_CHECK_DIR)/stamps/flat_$(1).sha256
	@echo "flat figures at $(1)"
	@CHECK_SIDE=flat CHECK_CORNER=$(1) CHECK_DIR=$(TOP_CHECK_DIR) PLATFORM_DIR=$(PLATFORM_DIR)$(CHECK_GRADE_SDC) \
	    FLAT_TOP_NETLIST=$(TOP_BUILD)/final.v FLAT_PARTITION_NETLIST=$(PARTITION_BUILD)/final.v \
	    FLAT_TOP_SPEF=$(TOP_BUILD)/final.spef FLAT_PARTITION_SPEF=$(VIEW_DIR)/kgen_partition_$(1).spef \
	    $(STA) -no_init -no_splash -exit scripts/check_top_view.tcl > $(TOP_CHECK_DIR)/flat_$(1).log 2>&1 \
	    || { tail -20 $(TOP_CHECK_DIR)/flat_$(1).log; exit 1; }

# A layout rewritten while the figures were taken fails the check, since
# the two runs may then have read different layouts.
check-top-view-$(1): $(TOP_CHECK_DIR)/flat_$(1).txt $(TOP_VIEW_DIR)/kgen_top_$(1).lib
	@CHECK_SIDE=view CHECK_CORNER=$(1) CHECK_DIR=$(TOP_CHECK_DIR) PLATFORM_DIR=$(PLATFORM_DIR)$(CHECK_GRADE_SDC) \
	    CHECK_VIEW_LIB=$$(or $$(CHECK_VIEW_LIB),$(TOP_VIEW_DIR)/kgen_top_$(1).lib) \
	    $(STA) -no_init -no_splash -exit scripts/check_top_view.tcl > $(TOP_CHECK_DIR)/view_$(1).log 2>&1; \
	    status=$$$$?; grep -E "^(View|PASS|FAIL)" $(TOP_CHECK_DIR)/view_$(1).log; \
	    sha256sum --quiet -c $(TOP_CHECK_DIR)/stamps/flat_$(1).sha256 $(TOP_VIEW_DIR)/stamps/$(1).sha256 \
	        || { echo "FAIL layout changed while the view was checked"; exit 1; }; \
	    exit $$$$status
endef

$(foreach corner,ss ff,$(eval $(call view_check,$(corner))))

check-top-view: check-top-view-ss check-top-view-ff

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------

# Each entry is the file in the folder and its source. ASAP7 has one set of
# extraction rules, so one SPEF a level serves every corner. The SRAMs stay
# in the kit and are named in the manifest.
HANDOFF_DIR   := build/handoff$(GRADE_SUFFIX)
BUDGET_DIR    ?= build/budgets$(GRADE_SUFFIX)
SPARE_MAP_DIR ?= build/spares$(GRADE_SUFFIX)
HANDOFF_SRAMS := fakeram_256x64 fakeram_256x128

# The files are named by module, with the speed grade's own constraints.
# $(1) level, $(2) its layout folder, $(3) its views folder
handoff_level = $(1)/$(1).gds=$(2)/final.gds $(1)/$(1).v=$(2)/final.v $(1)/$(1).odb=$(2)/final.odb \
                $(1)/$(1).def=$(2)/final.def $(1)/$(1).lef=$(3)/$(1).lef \
                $(1)/$(1)_spares.tsv=$(SPARE_MAP_DIR)/$(1).tsv \
                $(foreach corner,ss tt ff,$(1)/$(1)_$(corner).lib=$(3)/$(1)_$(corner).lib)

HANDOFF_BUILT := \
    $(call handoff_level,kgen_top,$(TOP_BUILD),$(TOP_VIEW_DIR)) \
    kgen_top/kgen_top.spef=$(TOP_BUILD)/final.spef \
    $(call handoff_level,kgen_partition,$(PARTITION_BUILD),$(VIEW_DIR)) \
    kgen_partition/kgen_partition.spef=$(VIEW_DIR)/kgen_partition_ss.spef \
    $(foreach file,$(wildcard $(BUDGET_DIR)/*.rpt),budgets/$(notdir $(file))=$(file))
HANDOFF_COMMITTED := \
    $(foreach level,kgen_top kgen_partition,$(foreach mode,func shift,\
        $(level)/$(level)_$(mode).sdc=constraints/$(level)$(SPEED_SUFFIX)_$(mode).sdc)) \
    $(foreach file,$(wildcard $(PHY_DIR)/*),lookaside_phy/$(notdir $(file))=$(file))
HANDOFF_FILES   := $(HANDOFF_BUILT) $(HANDOFF_COMMITTED)
HANDOFF_SOURCES := $(foreach entry,$(HANDOFF_FILES),$(lastword $(subst =, ,$(entry))))
HANDOFF_STAMPS   = $(wildcard build/synth/$(TOP_SYNTH_LEVEL)/inputs.sha256 build/synth/$(PARTITION_LEVEL)/inputs.sha256 \
                              $(TOP_BUILD)/stamps/*.sha256 \
                              $(PARTITION_BUILD)/stamps/*.sha256 \
                              $(VIEW_DIR)/stamps/*.sha256 $(TOP_VIEW_DIR)/stamps/*.sha256 \
                              $(SPARE_MAP_DIR)/stamps/*.sha256)

# The layouts and the partition's views are taken as they stand, and are
# built only where missing. The top's views go out only once they agree
# with flat timing. The folder is written afresh each time.
handoff: check-top-view $(TOP_VIEWS) scripts/write_manifest.py \
         $(foreach file,$(filter-out $(TOP_VIEWS),$(HANDOFF_SOURCES)),$(if $(wildcard $(file)),,$(file)))
	@rm -rf $(HANDOFF_DIR)
	@for entry in $(HANDOFF_FILES); do \
	    copy=$(HANDOFF_DIR)/$${entry%%=*}; mkdir -p $$(dirname $$copy) && cp $${entry#*=} $$copy || exit 1; \
	done
	@python3 scripts/write_manifest.py $(HANDOFF_DIR) $(addprefix --file ,$(HANDOFF_FILES)) \
	    $(foreach sram,$(HANDOFF_SRAMS),--kit $(sram)=$(PLATFORM_DIR)/lef/$(sram).lef \
	                                    --kit $(sram)=$(PLATFORM_DIR)/lib/NLDM/$(sram).lib) \
	    --stamps $(HANDOFF_STAMPS) \
	    --run "make handoff from $(TOP_BUILD), $(PARTITION_BUILD), $(VIEW_DIR) and $(TOP_VIEW_DIR)"

# ----------------------------------------------------------------------------
# Exit run
# ----------------------------------------------------------------------------

# Flat timing of both modes from the hand-off folder alone, as a chip team
# receives it: the folder must first match its own sums.
EXIT_DIR ?= $(TOP_VIEW_DIR)/exit_run

exit-run:
	@test -f $(HANDOFF_DIR)/SHA256SUMS || { echo "FAIL no hand-off folder in $(HANDOFF_DIR)"; exit 1; }
	@cd $(HANDOFF_DIR) && sha256sum --quiet -c SHA256SUMS \
	    || { echo "FAIL $(HANDOFF_DIR) differs from its manifest"; exit 1; }
	@$(MAKE) --no-print-directory flat-timing FLAT_OUT_DIR=$(EXIT_DIR) \
	    FLAT_TOP_NETLIST=$(HANDOFF_DIR)/kgen_top/kgen_top.v \
	    FLAT_PARTITION_NETLIST=$(HANDOFF_DIR)/kgen_partition/kgen_partition.v \
	    FLAT_TOP_SPEF=$(HANDOFF_DIR)/kgen_top/kgen_top.spef \
	    FLAT_PARTITION_SPEF=$(HANDOFF_DIR)/kgen_partition/kgen_partition.spef \
	    FLAT_FUNC_SDC=$(HANDOFF_DIR)/kgen_top/kgen_top_func.sdc \
	    FLAT_SHIFT_SDC=$(HANDOFF_DIR)/kgen_top/kgen_top_shift.sdc \
	    FLAT_PHY_LIB_DIR=$(HANDOFF_DIR)/lookaside_phy
