# ============================================================================
# spares.mk: spare-cell maps and spare check of both levels
# ============================================================================

FLOW_HOME       ?= /opt/orfs/flow
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
PARTITION_BUILD ?= build/$(PARTITION_LEVEL)
TOP_BUILD       ?= build/$(TOP_LEVEL)
VIEW_DIR        ?= build/views$(SPEED_SUFFIX)
SPARE_MAP_DIR   ?= build/spares$(GRADE_SUFFIX)
SPARE_PHY_LEF   := macros/lookaside_phy/lookaside_phy.lef

.PHONY: FORCE spare-maps check-spares check-spares-partition check-spares-top
FORCE:

# Maps and rules go by module, since a grade has folders of its own.
SPARE_BUILD_kgen_partition := $(PARTITION_BUILD)
SPARE_BUILD_kgen_top       := $(TOP_BUILD)

# ----------------------------------------------------------------------------
# Maps
# ----------------------------------------------------------------------------

# The layout is summed, not made a prerequisite, so that writing a map never
# starts a layout stage and a missing layout fails. A map is written again
# when the sum differs.
SPARE_SOURCE ?= commit $(or $(shell git rev-parse --short=12 HEAD 2>/dev/null),unknown)

# $(1) level
define spare_map_rule
$(SPARE_MAP_DIR)/stamps/$(1).sha256: scripts/spare_map.py $(SPARE_USED_$(1)) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) $(SPARE_BUILD_$(1))/final.def > $$@.new \
	    || { rm -f $$@.new; echo "FAIL no layout $(SPARE_BUILD_$(1))/final.def for the $(1) map"; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(SPARE_MAP_DIR)/$(1).tsv: $(SPARE_MAP_DIR)/stamps/$(1).sha256
	@PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/spare_map.py $(SPARE_BUILD_$(1))/final.def \
	    --source "$(SPARE_SOURCE)" --out $$@ $(if $(SPARE_USED_$(1)),--used $(SPARE_USED_$(1)))
endef

$(foreach level,kgen_partition kgen_top,$(eval $(call spare_map_rule,$(level))))

spare-maps: $(SPARE_MAP_DIR)/kgen_partition.tsv $(SPARE_MAP_DIR)/kgen_top.tsv

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# SPARE_CHECK_DIR names a hand-off folder to check in place of the build
# folders; its maps are taken as they stand.
SPARE_CHECK_DIR ?=

ifeq ($(SPARE_CHECK_DIR),)
spare_map     = $(SPARE_MAP_DIR)/$(1).tsv
spare_layout  = $(SPARE_BUILD_$(1))/final
SPARE_BLOCKS := $(VIEW_DIR)/kgen_partition.lef $(SPARE_PHY_LEF)
else
spare_map     = $(SPARE_CHECK_DIR)/$(1)/$(1)_spares.tsv
spare_layout  = $(SPARE_CHECK_DIR)/$(1)/$(1)
SPARE_BLOCKS := $(SPARE_CHECK_DIR)/kgen_partition/kgen_partition.lef \
                $(SPARE_CHECK_DIR)/lookaside_phy/lookaside_phy.lef
endif

# Base areas are the own placed standard-cell area of release 1.0.1, before
# any spare was added, of the 1.25 GHz grade's layouts that its sites were
# planned from, built without spares from the RTL of commit c87be0f, and of
# the near-square top's placement that its sites were planned from, built
# without spares at commit cb63d03.
# level                          bound (um)  base area (um2)
SPARE_BOUND_kgen_partition      := 25
SPARE_BASE_kgen_partition       := 2217.9
SPARE_BOUND_kgen_top            := 30
SPARE_BASE_kgen_top             := 3171.2
SPARE_BASE_kgen_partition_1g25  := 2324.7
SPARE_BASE_kgen_top_1g25        := 3174.6
SPARE_BASE_kgen_top_2x2         := 2242.3

# A level's base area and mix, which a level with a mix of its own has in
# mix_LEVEL.tcl
SPARE_LEVEL_kgen_partition := $(PARTITION_LEVEL)
SPARE_LEVEL_kgen_top       := $(TOP_LEVEL)
SPARE_MIX_kgen_partition   := $(or $(wildcard flow/spares/mix_$(PARTITION_LEVEL).tcl),flow/spares/mix.tcl)
SPARE_MIX_kgen_top         := $(or $(wildcard flow/spares/mix_$(TOP_LEVEL).tcl),flow/spares/mix.tcl)

# A grade's check takes its level's column of the mix.
SPARE_OPTIONS_kgen_partition := $(if $(SPEED_GRADE),--level $(PARTITION_LEVEL))
SPARE_OPTIONS_kgen_top       := --lef $(SPARE_BLOCKS) --keepout u_phy 4 \
                                --level $(TOP_LEVEL)

# $(1) level, $(2) target suffix
define spare_check_rule
check-spares-$(2): $(if $(SPARE_CHECK_DIR),,$(call spare_map,$(1)))
	@echo "Spare check of $(1)"
	@PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_spares.py --map $(call spare_map,$(1)) \
	    --netlist $(call spare_layout,$(1)).v --def $(call spare_layout,$(1)).def \
	    --mix $(SPARE_MIX_$(1)) --bound $(SPARE_BOUND_$(1)) --base-area $(SPARE_BASE_$(SPARE_LEVEL_$(1))) \
	    $(SPARE_OPTIONS_$(1))
endef

$(eval $(call spare_check_rule,kgen_partition,partition))
$(eval $(call spare_check_rule,kgen_top,top))

# Both levels are checked even when the first fails.
check-spares:
	@status=0; \
	for level in partition top; do \
	    $(MAKE) --no-print-directory check-spares-$$level || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

SPARE_PICTURE_DIR := build/pics$(GRADE_SUFFIX)
SPARE_KIT_LEFS    := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_PICTURE_LEFS_kgen_partition := $(SPARE_KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                                     $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SPARE_PICTURE_LEFS_kgen_top       := $(SPARE_KIT_LEFS) $(VIEW_DIR)/kgen_partition.lef $(SPARE_PHY_LEF)

.PHONY: pictures-spares

# $(1) level
define spare_picture_rule
$(SPARE_PICTURE_DIR)/$(1)_spares.png: $(SPARE_BUILD_$(1))/final.def flow/spares/picture.py
	@mkdir -p $$(@D)
	@python3 flow/spares/picture.py --def $$< --lef $(SPARE_PICTURE_LEFS_$(1)) --width 1600 --out $$@ \
	    $(if $(SPARE_USED_$(1)),--used $(SPARE_USED_$(1)))
endef

$(foreach level,kgen_partition kgen_top,$(eval $(call spare_picture_rule,$(level))))

pictures-spares: $(SPARE_PICTURE_DIR)/kgen_partition_spares.png $(SPARE_PICTURE_DIR)/kgen_top_spares.png
