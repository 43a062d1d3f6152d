# ============================================================================
# top.mk: layout stages and partition views of kgen_top
# ============================================================================

ifeq ($(PNR_RUN),)
include tools/pnr.mk
endif

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOP_DIR      := build/kgen_top
TOP_FLOW     := flow/kgen_top
VIEW_DIR     := build/views
TOP_PICTURES := build/pics

.PHONY: FORCE floorplan-top place-top pictures-top ir-top views-partition
FORCE:

.PRECIOUS: $(TOP_DIR)/%.odb $(TOP_DIR)/%.def $(TOP_DIR)/stamps/%.sha256 $(VIEW_DIR)/stamps/%.sha256

# A stamp holds the sums of a step's inputs and is rewritten only when one
# of them differs, so that a step reruns on content, not on dates.
define write_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# The views come from the partition's final database, or until it stands
# from its latest stage.
PARTITION_DB ?= $(or $(wildcard build/kgen_partition/final.odb), \
                     $(lastword $(shell ls build/kgen_partition/[0-9]*_*.odb 2>/dev/null | sort -V)), \
                     build/kgen_partition/6_detail_place.odb)
PARTITION_VIEWS := $(VIEW_DIR)/kgen_partition.lef \
                   $(foreach corner,ss tt ff,$(VIEW_DIR)/kgen_partition_$(corner).lib)

# The partition's own flow builds its database. Once one stands, its content
# goes into the stamp without a prerequisite, so that asking for the views
# never starts a partition stage.
$(VIEW_DIR)/stamps/%.sha256: flow/views/write_views.tcl constraints/kgen_partition_func.sdc \
                             $(if $(wildcard $(PARTITION_DB)),,$(PARTITION_DB)) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(if $(wildcard $(PARTITION_DB)),$(PARTITION_DB)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One session for each view, so that each corner's view has that corner
# alone loaded.
# $(1) view, $(2) file
define partition_view
$(VIEW_DIR)/$(2): $(VIEW_DIR)/stamps/$(1).sha256
	@echo "view $(2) from $(PARTITION_DB)"
	@mkdir -p $(VIEW_DIR)/logs
	@VIEW=$(1) VIEW_DIR=$(VIEW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_DB=$(PARTITION_DB) \
	    PARTITION_SDC=constraints/kgen_partition_func.sdc \
	    $(PNR_RUN) flow/views/write_views.tcl > $(VIEW_DIR)/logs/$(1).log 2>&1 \
	    || { tail -20 $(VIEW_DIR)/logs/$(1).log; exit 1; }
endef

$(eval $(call partition_view,lef,kgen_partition.lef))
$(foreach corner,ss tt ff,$(eval $(call partition_view,$(corner),kgen_partition_$(corner).lib)))

views-partition: $(PARTITION_VIEWS)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

TOP_COMMON := $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/session.tcl \
              $(VIEW_DIR)/kgen_partition.lef $(VIEW_DIR)/kgen_partition_ss.lib \
              macros/lookaside_phy/lookaside_phy.lef macros/lookaside_phy/lookaside_phy_ss.lib

# $(1) stage, $(2) script, $(3) inputs beside the scripts, views and PHY
define top_stage
$(TOP_DIR)/stamps/$(1).sha256: $(TOP_FLOW)/$(2).tcl $(TOP_COMMON) $(3) FORCE
	$$(write_stamp)

$(TOP_DIR)/$(1).odb $(TOP_DIR)/$(1).def &: $(TOP_DIR)/stamps/$(1).sha256
	@echo "$(1) of kgen_top"
	@mkdir -p $(TOP_DIR)/logs
	@PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) $(TOP_FLOW)/$(2).tcl > $(TOP_DIR)/logs/$(1).log 2>&1 \
	    || { tail -20 $(TOP_DIR)/logs/$(1).log; exit 1; }
	@grep -E "^(Outline|Macro|Channels|Straps|Scan flops|Chain|Setup at|Design area)" $(TOP_DIR)/logs/$(1).log || true
endef

$(eval $(call top_stage,1_floorplan,floorplan,build/synth/kgen_top/netlist.v constraints/kgen_top_func.sdc))
$(eval $(call top_stage,2_grid,power_grid,$(TOP_DIR)/1_floorplan.odb))
$(eval $(call top_stage,3_scan_swap,scan_swap,$(TOP_DIR)/2_grid.odb))
$(eval $(call top_stage,4_global_place,global_place,constraints/kgen_top_func.sdc $(TOP_DIR)/3_scan_swap.odb))
$(eval $(call top_stage,5_scan_stitch,scan_stitch,constraints/kgen_top_func.sdc $(TOP_DIR)/4_global_place.odb))
$(eval $(call top_stage,6_detail_place,detail_place,constraints/kgen_top_func.sdc $(TOP_DIR)/5_scan_stitch.odb))

# The drop estimate reads the placed top with its bumps; it is a report, so
# no stage waits for it.
$(TOP_DIR)/reports/6_detail_place.ir.rpt: $(TOP_DIR)/6_detail_place.odb $(TOP_FLOW)/ir_estimate.tcl $(TOP_FLOW)/settings.tcl
	@PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) $(TOP_FLOW)/ir_estimate.tcl > $(TOP_DIR)/logs/ir_estimate.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/logs/ir_estimate.log; exit 1; }
	@cat $@

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# $(1) picture, $(2) stage
define top_picture
$(TOP_PICTURES)/kgen_top_$(1).png: $(TOP_DIR)/$(2).def $(TOP_FLOW)/picture.tcl
	@mkdir -p $$(@D)
	@PICTURE_KIND=$(1) PICTURE_DEF=$(TOP_DIR)/$(2).def PICTURE=$$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(VIEW_RUN) $(TOP_FLOW)/picture.tcl > $(TOP_DIR)/logs/$$(@F).log 2>&1 \
	    || { tail -20 $(TOP_DIR)/logs/$$(@F).log; exit 1; }
endef

$(eval $(call top_picture,floorplan,2_grid))
$(eval $(call top_picture,placed,6_detail_place))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

floorplan-top: $(TOP_DIR)/2_grid.odb
place-top: $(TOP_DIR)/6_detail_place.odb
pictures-top: $(TOP_PICTURES)/kgen_top_floorplan.png $(TOP_PICTURES)/kgen_top_placed.png
ir-top: $(TOP_DIR)/reports/6_detail_place.ir.rpt
