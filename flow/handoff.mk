# ============================================================================
# handoff.mk: top views, their check, hand-off folder, exit run
# ============================================================================

ifeq ($(PNR_RUN),)
include tools/pnr.mk
endif

FLOW_HOME       ?= /opt/orfs/flow
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
STA             ?= sta
VIEW_DIR        ?= build/views
TOP_BUILD       ?= build/kgen_top
PARTITION_BUILD ?= build/kgen_partition
TOP_VIEW_DIR    ?= build/top_views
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
$(TOP_VIEW_DIR)/stamps/$(1).sha256: flow/views/write_top_views.tcl $(3) \
                                    $(foreach file,$(4),$(if $(wildcard $(file)),,$(file))) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) $$(wildcard $(4)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(TOP_VIEW_DIR)/$(2): $(TOP_VIEW_DIR)/stamps/$(1).sha256
	@echo "view $(2) from $(TOP_VIEW_DB)"
	@mkdir -p $(TOP_VIEW_DIR)/logs
	@VIEW=$(1) VIEW_DIR=$(TOP_VIEW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) TOP_DB=$(TOP_VIEW_DB) \
	    TOP_SPEF=$(TOP_VIEW_SPEF) TOP_SDC=constraints/kgen_top_func.sdc PARTITION_VIEW_DIR=$(VIEW_DIR) \
	    PHY_DIR=$(PHY_DIR) TOP_POWER_SOURCES=signoff/kgen_top_power.toml \
	    $(PNR_RUN) flow/views/write_top_views.tcl > $(TOP_VIEW_DIR)/logs/$(1).log 2>&1 \
	    || { tail -20 $(TOP_VIEW_DIR)/logs/$(1).log; exit 1; }
	@grep -E "^(PHY column|Supply|Abstract)" $(TOP_VIEW_DIR)/logs/$(1).log || true
endef

$(eval $(call top_view,lef,kgen_top.lef,signoff/kgen_top_power.toml,$(TOP_VIEW_DB)))
$(foreach corner,ss tt ff,$(eval $(call top_view,$(corner),kgen_top_$(corner).lib,\
    constraints/kgen_top_func.sdc $(PHY_DIR)/lookaside_phy_$(corner).lib,\
    $(TOP_VIEW_DB) $(TOP_VIEW_SPEF) $(VIEW_DIR)/kgen_partition_$(corner).lib)))

TOP_VIEWS := $(TOP_VIEW_DIR)/kgen_top.lef $(foreach corner,ss tt ff,$(TOP_VIEW_DIR)/kgen_top_$(corner).lib)

views-top: $(TOP_VIEWS)
