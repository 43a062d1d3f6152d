# ============================================================================
# top.mk: layout stages and partition views of kgen_top
# ============================================================================

ifeq ($(PNR_RUN),)
include tools/pnr.mk
endif

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOP_DIR      := build/$(TOP_LEVEL)
TOP_NETLIST  := build/synth/$(TOP_SYNTH_LEVEL)/netlist.v
TOP_FUNC_SDC := constraints/$(TOP_SYNTH_LEVEL)_func.sdc
TOP_FLOW     := flow/kgen_top
VIEW_DIR     := build/views$(SPEED_SUFFIX)
TOP_PICTURES := build/pics$(GRADE_SUFFIX)
KLAYOUT      ?= klayout
GDS_RUN       = $(KLAYOUT) -zz

.PHONY: FORCE floorplan-top place-top clock-tree-top route-top final-top pictures-top ir-top views-partition \
        flat-timing ir-levels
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

# The views come from the partition's final database, which the partition's
# own flow builds first. A view of an earlier stage, to start the top before
# the partition is routed, is asked for with PARTITION_DB on the command
# line.
PARTITION_DB ?= build/$(PARTITION_LEVEL)/final.odb
PARTITION_VIEWS := $(VIEW_DIR)/kgen_partition.lef \
                   $(foreach corner,ss tt ff,$(VIEW_DIR)/kgen_partition_$(corner).lib)

$(VIEW_DIR)/stamps/%.sha256: flow/views/write_views.tcl flow/views/view_session.tcl \
                             constraints/$(PARTITION_LEVEL)_func.sdc $(PARTITION_DB) FORCE
	$(write_stamp)

# One session for each view, so that each corner's view has that corner
# alone loaded.
# $(1) view, $(2) file
define partition_view
$(VIEW_DIR)/$(2): $(VIEW_DIR)/stamps/$(1).sha256
	@echo "view $(2) from $(PARTITION_DB)"
	@mkdir -p $(VIEW_DIR)/logs
	@VIEW=$(1) VIEW_DIR=$(VIEW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_DB=$(PARTITION_DB) \
	    PARTITION_SDC=constraints/$(PARTITION_LEVEL)_func.sdc \
	    $(PNR_RUN) flow/views/write_views.tcl > $(VIEW_DIR)/logs/$(1).log 2>&1 \
	    || { tail -20 $(VIEW_DIR)/logs/$(1).log; exit 1; }
endef

$(eval $(call partition_view,lef,kgen_partition.lef))
$(foreach corner,ss tt ff,$(eval $(call partition_view,$(corner),kgen_partition_$(corner).lib)))

views-partition: $(PARTITION_VIEWS)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# A variant's stages read its own settings after the 1.0 GHz grade's. An
# outline variant has scripts of its own for the stages that its outline
# changes, such as floorplan_2x2.tcl.
TOP_SETTINGS := $(TOP_FLOW)/settings.tcl$(if $(GRADE), $(TOP_FLOW)/settings_$(GRADE).tcl)
top_script    = $(firstword $(if $(OUTLINE),$(wildcard $(TOP_FLOW)/$(1)_$(OUTLINE).tcl)) $(TOP_FLOW)/$(1).tcl)
TOP_ENV      := PLATFORM_DIR=$(PLATFORM_DIR) TOP_BUILD_DIR=$(TOP_DIR)$(if $(GRADE), TOP_GRADE=$(GRADE))

TOP_COMMON := $(TOP_SETTINGS) $(TOP_FLOW)/session.tcl \
              $(VIEW_DIR)/kgen_partition.lef $(VIEW_DIR)/kgen_partition_ss.lib \
              macros/lookaside_phy/lookaside_phy.lef macros/lookaside_phy/lookaside_phy_ss.lib

# $(1) stage, $(2) script, $(3) inputs beside the scripts, views and PHY
define top_stage
$(TOP_DIR)/stamps/$(1).sha256: $(call top_script,$(2)) $(TOP_COMMON) $(3) FORCE
	$$(write_stamp)

$(TOP_DIR)/$(1).odb $(TOP_DIR)/$(1).def &: $(TOP_DIR)/stamps/$(1).sha256
	@echo "$(1) of kgen_top"
	@mkdir -p $(TOP_DIR)/logs
	@$(TOP_ENV) $(PNR_RUN) $(call top_script,$(2)) \
	    > $(TOP_DIR)/logs/$(1).log 2>&1 || { tail -20 $(TOP_DIR)/logs/$(1).log; exit 1; }
	@grep -E "^(Outline|Macro|Channels|Straps|Scan flops|Chain|Spare|Setup at|Hold at|Clock|    u_|    port|Design area)" $(TOP_DIR)/logs/$(1).log || true
endef

$(eval $(call top_stage,1_floorplan,floorplan,$(TOP_NETLIST) $(TOP_FUNC_SDC) flow/pins/kgen_top.tcl))
$(eval $(call top_stage,2_grid,power_grid,$(TOP_DIR)/1_floorplan.odb))
$(eval $(call top_stage,3_scan_swap,scan_swap,$(TOP_DIR)/2_grid.odb))
$(eval $(call top_stage,4_global_place,global_place,$(TOP_FUNC_SDC) $(TOP_DIR)/3_scan_swap.odb))
$(eval $(call top_stage,5_scan_stitch,scan_stitch,$(TOP_FUNC_SDC) $(TOP_DIR)/4_global_place.odb))
$(eval $(call top_stage,5_spare_cells,spare_cells,flow/spares/insert.tcl flow/spares/mix.tcl $(wildcard flow/spares/mix_$(TOP_LEVEL).tcl) flow/spares/sites_$(TOP_LEVEL).tcl $(TOP_DIR)/5_scan_stitch.odb))
$(eval $(call top_stage,6_detail_place,detail_place,$(TOP_FUNC_SDC) $(TOP_DIR)/5_spare_cells.odb))

# From the clock tree on, each session holds the SS and FF corners.
TOP_FAST := $(VIEW_DIR)/kgen_partition_ff.lib macros/lookaside_phy/lookaside_phy_ff.lib

$(eval $(call top_stage,7_clock_tree,clock_tree,$(TOP_FAST) $(TOP_FUNC_SDC) $(TOP_DIR)/6_detail_place.odb))
$(eval $(call top_stage,8_global_route,global_route,$(TOP_FAST) $(TOP_FUNC_SDC) $(TOP_DIR)/7_clock_tree.odb))
$(eval $(call top_stage,9_detail_route,detail_route,$(TOP_FAST) $(TOP_FUNC_SDC) $(TOP_DIR)/8_global_route.odb))

# Fill, then the final database, DEF, netlist and parasitics
$(TOP_DIR)/stamps/final.sha256: $(TOP_FLOW)/final.tcl $(TOP_COMMON) $(TOP_FAST) $(TOP_FUNC_SDC) \
                                     $(TOP_DIR)/10_eco.odb FORCE
	$(write_stamp)

$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef &: \
        $(TOP_DIR)/stamps/final.sha256
	@echo "final of $(TOP_LEVEL)"
	@mkdir -p $(TOP_DIR)/logs
	@$(TOP_ENV) $(PNR_RUN) $(TOP_FLOW)/final.tcl \
	    > $(TOP_DIR)/logs/final.log 2>&1 || { tail -20 $(TOP_DIR)/logs/final.log; exit 1; }
	@grep -E "^(Setup at|Hold at|Design area)" $(TOP_DIR)/logs/final.log || true

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The kit's cell layouts and the partition's own GDS go into the top's. The
# PHY is a black box.
PARTITION_GDS := build/$(PARTITION_LEVEL)/final.gds
TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(VIEW_DIR)/kgen_partition.lef macros/lookaside_phy/lookaside_phy.lef
TOP_GDS_SOURCES := $(PARTITION_GDS) $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_BLACK_BOXES := lookaside_phy

$(TOP_DIR)/stamps/gds.sha256: $(TOP_FLOW)/write_gds.py $(TOP_DIR)/final.def $(TOP_LEFS) $(TOP_GDS_SOURCES) FORCE
	$(write_stamp)

$(TOP_DIR)/final.gds: $(TOP_DIR)/stamps/gds.sha256
	@echo "GDS of kgen_top, black boxes: $(TOP_BLACK_BOXES)"
	@$(GDS_RUN) -rd def=$(TOP_DIR)/final.def -rd "lefs=$(TOP_LEFS)" -rd "gds=$(TOP_GDS_SOURCES)" \
	    -rd out=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd "black_boxes=$(TOP_BLACK_BOXES)" \
	    -r $(TOP_FLOW)/write_gds.py > $(TOP_DIR)/logs/gds.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(TOP_DIR)/logs/gds.log

# The drop estimate reads the placed top with its bumps; it is a report, so
# no stage waits for it.
$(TOP_DIR)/reports/6_detail_place.ir.rpt: $(TOP_DIR)/6_detail_place.odb $(TOP_FLOW)/ir_estimate.tcl \
                                              $(TOP_SETTINGS)
	@$(TOP_ENV) $(PNR_RUN) $(TOP_FLOW)/ir_estimate.tcl \
	    > $(TOP_DIR)/logs/ir_estimate.log 2>&1 || { tail -20 $(TOP_DIR)/logs/ir_estimate.log; exit 1; }
	@cat $@

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# $(1) picture, $(2) layout without its extension
define top_picture
$(TOP_PICTURES)/kgen_top_$(1).png: $(2).def $(TOP_FLOW)/picture.tcl
	@mkdir -p $$(@D) $(TOP_DIR)/logs
	@PICTURE_KIND=$(1) PICTURE_DEF=$(2).def PICTURE=$$@ PLATFORM_DIR=$(PLATFORM_DIR)$(if $(GRADE), TOP_GRADE=$(GRADE)) \
	    $(VIEW_RUN) $(TOP_FLOW)/picture.tcl > $(TOP_DIR)/logs/$$(@F).log 2>&1 \
	    || { tail -20 $(TOP_DIR)/logs/$$(@F).log; exit 1; }
endef

$(eval $(call top_picture,floorplan,$(TOP_DIR)/2_grid))
$(eval $(call top_picture,placed,$(TOP_DIR)/6_detail_place))
$(eval $(call top_picture,routed,$(TOP_DIR)/final))
$(eval $(call top_picture,routed_small,$(TOP_DIR)/final))
$(eval $(call top_picture,band,$(TOP_DIR)/final))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

floorplan-top: $(TOP_DIR)/2_grid.odb
place-top: $(TOP_DIR)/6_detail_place.odb
clock-tree-top: $(TOP_DIR)/7_clock_tree.odb
route-top: $(TOP_DIR)/9_detail_route.odb
final-top: $(TOP_DIR)/final.gds
pictures-top: $(TOP_PICTURES)/kgen_top_floorplan.png $(TOP_PICTURES)/kgen_top_placed.png \
              $(TOP_PICTURES)/kgen_top_routed.png $(TOP_PICTURES)/kgen_top_routed_small.png \
              $(TOP_PICTURES)/kgen_top_band.png
ir-top: $(TOP_DIR)/reports/6_detail_place.ir.rpt

# Outline, macro places and pins of a strip against release 1.2, as the
# partition's, or an outline variant's against its own lists
OUTLINE_TOP_DEF ?= $(TOP_DIR)/final.def

.PHONY: check-outline-top
check-outline-top:
	@echo "Outline and pins of $(TOP_LEVEL) against $(if $(OUTLINE),its frozen outline,release 1.2)"
	@$(call outline_check,$(OUTLINE_TOP_DEF),$(if $(OUTLINE),$(TOP_LEVEL),kgen_top),$(if $(OUTLINE),its frozen outline))

# An outline variant's grid and placed stages are held to its floorplan
# targets, both stages even when the first fails. The databases are read,
# not made, so that a missing one fails.
.PHONY: check-floorplan-top
ifneq ($(OUTLINE),)
check-floorplan-top:
	@mkdir -p $(TOP_DIR)/logs; status=0; \
	for stage in 2_grid 6_detail_place; do \
	    echo "$$stage of $(TOP_LEVEL)"; \
	    log=$(TOP_DIR)/logs/check_floorplan_$$stage.log; \
	    CHECK_LAYOUT=$(TOP_DIR)/$$stage.odb CHECK_SETTINGS=$(TOP_FLOW)/settings.tcl $(TOP_ENV) \
	    $(PNR_RUN) scripts/check_floorplan_top.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL) |passed, ' $$log; \
	    grep -qE '^[0-9]+ passed, 0 failed$$' $$log || status=1; \
	done; exit $$status
else
check-floorplan-top:
	@echo "FAIL check-floorplan-top holds an outline variant's top, such as check-floorplan-top-2x2"; exit 1
endif

# Once an outline variant's outline is frozen, its pin and outline lists are
# written once from a named layout and committed, for check-outline-top:
# make outline-lists-2x2 OUTLINE_LAYOUT=DEF. The layout is read, not made.
# OUTLINE_SOURCE names it in the lists, by default as a final DEF at the
# checkout's commit.
OUTLINE_TITLE_2x2 := near-square top
OUTLINE_COMMIT    ?= $(shell git rev-parse --short HEAD)
OUTLINE_SOURCE    ?= the final DEF of the $(OUTLINE_TITLE_$(OUTLINE)) at commit $(OUTLINE_COMMIT)

.PHONY: outline-lists
ifneq ($(and $(OUTLINE),$(OUTLINE_LAYOUT)),)
outline-lists:
	@test -f $(OUTLINE_LAYOUT) || { echo "FAIL $(OUTLINE_LAYOUT) can't be read"; exit 1; }
	@python3 scripts/pin_places.py --def $(OUTLINE_LAYOUT) --out flow/pins/$(TOP_LEVEL).tcl \
	    --outline flow/pins/$(TOP_LEVEL)_outline.tcl --source "$(OUTLINE_SOURCE)"
else
outline-lists:
	@echo "FAIL outline-lists needs an outline variant and OUTLINE_LAYOUT, the DEF of its frozen outline"; exit 1
endif

# Signal wiring of the routed top over its partitions, a report that reads
# the final DEF and builds nothing
.PHONY: crossing-report-top
crossing-report-top:
	@python3 scripts/crossing_report.py --def $(TOP_DIR)/final.def --lef $(VIEW_DIR)/kgen_partition.lef \
	    --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Slew at the south row's crossing pins at SS, from the final database
.PHONY: crossing-slew-top
crossing-slew-top:
	@$(TOP_ENV) $(PNR_RUN) scripts/crossing_slew.tcl > $(TOP_DIR)/logs/crossing_slew.log 2>&1 \
	    || { tail -5 $(TOP_DIR)/logs/crossing_slew.log; exit 1; }
	@sed -n '/^partition/,$$p' $(TOP_DIR)/logs/crossing_slew.log | grep -v '^\['

# Bump feed points of the top's sign-off, from the drop estimate's sources.
# The speed grades share the strip's bumps, and an outline has its own.
TOP_POWER_TOML := signoff/$(if $(OUTLINE),$(TOP_LEVEL),kgen_top)_power.toml

.PHONY: power-sources-top
power-sources-top: $(TOP_DIR)/reports/6_detail_place.ir.rpt
	@python3 scripts/write_power_sources.py $(TOP_DIR)/reports $(TOP_POWER_TOML)
