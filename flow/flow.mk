# ============================================================================
# flow.mk: layout stages from netlist to placed database
# ============================================================================

ifeq ($(PNR_RUN),)
include tools/pnr.mk
endif

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTH_DIR    ?= build/synth
PICTURE_DIR  := build/pics$(SPEED_SUFFIX)
FLOW_COMMON  := flow/common.tcl flow/geometry.tcl flow/%.tcl

# The partition's settings, which a grade's own file reads and changes
PARTITION_SETTINGS := flow/kgen_partition.tcl$(if $(SPEED_GRADE), flow/$(PARTITION_LEVEL).tcl)

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# A stage reruns only when the content of its inputs or the router changed:
# its stamp holds their sums and is rewritten only when one of them differs.
define layout_stamp
	@mkdir -p $(@D)
	@{ $(PNR_VERSION); echo '$(PNR_OPTIONS_$(basename $(@F)))'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A grade's settings source the 1.0 GHz grade's and change what differs, so
# its stamps hold both. Its rule has the shorter stem and wins.
# $(1) stage, $(2) script, $(3) inputs beside the scripts and settings, $(4)
# inputs of a grade alone
define layout_stage
.PRECIOUS: build/%/stamps/$(1).sha256 build/%/$(1).odb build/%/$(1).def build/%/$(1).v

build/%/stamps/$(1).sha256: flow/$(2).tcl $(FLOW_COMMON) $(3) $(4) FORCE
	$$(layout_stamp)
$(foreach grade,$(filter-out $(OUTLINES),$(GRADES)),
.PRECIOUS: build/%_$(grade)/stamps/$(1).sha256
build/%_$(grade)/stamps/$(1).sha256: flow/$(2).tcl $(FLOW_COMMON) flow/%_$(grade).tcl $(subst %,%_$(grade),$(3)) $(4) FORCE
	$$(layout_stamp)
)

build/%/$(1).def build/%/$(1).v: build/%/$(1).odb ;

build/%/$(1).odb: build/%/stamps/$(1).sha256
	@echo "$(1) of $$*"
	@mkdir -p build/$$*/logs
	@LEVEL=$$* STAGE=$(1) BUILD_DIR=build/$$* PLATFORM_DIR=$(PLATFORM_DIR) \
	    NETLIST=$(SYNTH_DIR)/$$*/netlist.v SDC=constraints/$$*_func.sdc PNR_OPTIONS='$(PNR_OPTIONS_$(1))' \
	    $(PNR_RUN) flow/$(2).tcl > build/$$*/logs/$(1).log 2>&1 \
	    || { tail -20 build/$$*/logs/$(1).log; exit 1; }
	@cat build/$$*/reports/$(1).figures 2>/dev/null || true
endef

$(eval $(call layout_stage,1_floorplan,floorplan,$(SYNTH_DIR)/%/netlist.v,flow/pins/kgen_partition.tcl))
$(eval $(call layout_stage,2_grid,grid,build/%/1_floorplan.odb))
$(eval $(call layout_stage,3_scan_swap,scan_swap,build/%/2_grid.odb))
$(eval $(call layout_stage,4_global_place,global_place,constraints/%_func.sdc build/%/3_scan_swap.odb))
$(eval $(call layout_stage,5_scan_stitch,scan_stitch,constraints/%_func.sdc build/%/4_global_place.odb))
$(eval $(call layout_stage,5_spare_cells,spare_cells,flow/spares/insert.tcl flow/spares/mix.tcl flow/spares/sites_%.tcl build/%/5_scan_stitch.odb))
$(eval $(call layout_stage,6_detail_place,detail_place,constraints/%_func.sdc build/%/5_spare_cells.odb))
$(eval $(call layout_stage,7_clock_tree,clock_tree,constraints/%_func.sdc build/%/6_detail_place.odb))
$(eval $(call layout_stage,8_global_route,global_route,constraints/%_func.sdc build/%/7_clock_tree.odb))
$(eval $(call layout_stage,9_detail_route,detail_route,constraints/%_func.sdc build/%/8_global_route.odb))

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------

# The ECO stage's database is the final one. Its GDS takes each standard
# cell's layout from the kit; the SRAMs stay black boxes.
.PRECIOUS: build/%/final.odb build/%/final.def build/%/final.v build/%/final.gds

build/%/final.odb: build/%/10_eco.odb
	cp $< $@

build/%/final.def: build/%/10_eco.def
	cp $< $@

build/%/final.v: build/%/10_eco.v
	cp $< $@

build/%/final.gds: build/%/final.def flow/stream_gds.py
	@$(call STREAM_RUN,flow/stream_gds.py,$<,$@,$(PLATFORM_DIR)) > build/$*/logs/final_gds.log 2>&1 \
	    || { tail -20 build/$*/logs/final_gds.log; exit 1; }
	@tail -1 build/$*/logs/final_gds.log

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

$(PICTURE_DIR)/%_floorplan.png: build/%/1_floorplan.def flow/picture.tcl
	@mkdir -p $(@D)
	@LEVEL=$* PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE=$@ PICTURE_SUPPLY=1 \
	    $(VIEW_RUN) flow/picture.tcl > build/$*/logs/$(@F).log 2>&1 \
	    || { tail -20 build/$*/logs/$(@F).log; exit 1; }

$(PICTURE_DIR)/%_placed.png: build/%/6_detail_place.def flow/picture.tcl
	@mkdir -p $(@D)
	@LEVEL=$* PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE=$@ PICTURE_SUPPLY=0 \
	    $(VIEW_RUN) flow/picture.tcl > build/$*/logs/$(@F).log 2>&1 \
	    || { tail -20 build/$*/logs/$(@F).log; exit 1; }

$(PICTURE_DIR)/%_routed.png: build/%/final.def flow/picture.tcl
	@mkdir -p $(@D)
	@LEVEL=$* PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE=$@ PICTURE_SUPPLY=0 \
	    $(VIEW_RUN) flow/picture.tcl > build/$*/logs/$(@F).log 2>&1 \
	    || { tail -20 build/$*/logs/$(@F).log; exit 1; }

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: floorplan-partition global-place-partition place-partition \
        clock-tree-partition global-route-partition route-partition final-partition \
        pictures-partition check-floorplan-partition check-outline-partition

floorplan-partition: build/$(PARTITION_LEVEL)/2_grid.odb
global-place-partition: build/$(PARTITION_LEVEL)/4_global_place.odb
place-partition: build/$(PARTITION_LEVEL)/6_detail_place.odb
clock-tree-partition: build/$(PARTITION_LEVEL)/7_clock_tree.odb
global-route-partition: build/$(PARTITION_LEVEL)/8_global_route.odb
route-partition: build/$(PARTITION_LEVEL)/9_detail_route.odb
final-partition: $(foreach file,odb def v gds,build/$(PARTITION_LEVEL)/final.$(file))
pictures-partition: $(PICTURE_DIR)/$(PARTITION_LEVEL)_floorplan.png \
                    $(PICTURE_DIR)/$(PARTITION_LEVEL)_placed.png \
                    $(PICTURE_DIR)/$(PARTITION_LEVEL)_routed.png

# The scan netlist on the floorplan is held to the starting utilization, and
# the placed database to every target.
check-floorplan-partition: build/$(PARTITION_LEVEL)/3_scan_swap.odb build/$(PARTITION_LEVEL)/6_detail_place.odb
	@for check in 3_scan_swap:floorplan 6_detail_place:placed; do \
	    echo "$${check%:*}"; \
	    CHECK_LAYOUT=build/$(PARTITION_LEVEL)/$${check%:*}.odb CHECK_STAGE=$${check#*:} \
	    CHECK_SETTINGS=flow/$(PARTITION_LEVEL).tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_RUN) scripts/check_floorplan.tcl > build/$(PARTITION_LEVEL)/logs/check_$${check%:*}.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL) |passed, ' build/$(PARTITION_LEVEL)/logs/check_$${check%:*}.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done
	@echo "6_detail_place against release 1.2"
	@$(call outline_check,build/$(PARTITION_LEVEL)/6_detail_place.def,kgen_partition)

# ----------------------------------------------------------------------------
# Outline and pins of release 1.2
# ----------------------------------------------------------------------------

# A grade keeps release 1.2's die, core, macro places and pins, which the
# lists in flow/pins hold. The layout is read, not made, so that the check
# never starts a layout stage and a missing layout fails.
# $(1) DEF, $(2) list name, $(3) the lists' source if not release 1.2
outline_check = python3 scripts/check_outline.py --def $(1) --pins flow/pins/$(2).tcl \
                    --outline flow/pins/$(2)_outline.tcl --reference "$(or $(3),release 1.2)"

OUTLINE_PARTITION_DEF ?= build/$(PARTITION_LEVEL)/final.def

check-outline-partition:
	@echo "Outline and pins of $(PARTITION_LEVEL) against release 1.2"
	@$(call outline_check,$(OUTLINE_PARTITION_DEF),kgen_partition)

# The outline lists are written with the pin lists, make pin-lists
# PIN_REFERENCE=DIR, from the same DEFs.
ifneq ($(PIN_REFERENCE),)
flow/pins/%_outline.tcl: $(PIN_REFERENCE)/%/final.def scripts/pin_places.py
	@python3 scripts/pin_places.py --def $< --outline $@ \
	    --source "the final DEF of release 1.2 (commit 09edc8e)"

pin-lists: flow/pins/kgen_partition_outline.tcl flow/pins/kgen_top_outline.tcl
endif
