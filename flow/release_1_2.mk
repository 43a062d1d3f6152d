# ============================================================================
# release_1_2.mk: metal-only change of release 1.2 on release 1.1's top
# ============================================================================

# Kept for the record and not included by the Makefile: the 1.0 GHz top is
# laid out from its own stages since the table-write reset change, which no
# metal-only change could carry. These rules build at commit ac84391, whose
# Makefile includes them from flow/eco.mk.

SPARE_ECO_DIR  := build/kgen_top
SPARE_ECO_BASE := build/kgen_top_base
BASE_RTL_DIR   ?= build/base/rtl

.PHONY: base-rtl spare-eco-top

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

# ----------------------------------------------------------------------------
# Picture of the used spares
# ----------------------------------------------------------------------------

SPARE_USED_kgen_top := flow/kgen_top/spare_eco_used.tsv

# The part of the top around clusters c18 and c19, whose spares took the
# change of release 1.2, in um
SPARE_USED_WINDOW := 190 60 240 100.44

$(SPARE_PICTURE_DIR)/kgen_top_spares_used.png: $(SPARE_BUILD_kgen_top)/final.def flow/spares/picture.py $(SPARE_USED_kgen_top)
	@mkdir -p $(@D)
	@python3 flow/spares/picture.py --def $< --lef $(SPARE_PICTURE_LEFS_kgen_top) --width 1200 --out $@ \
	    --used $(SPARE_USED_kgen_top) --window $(SPARE_USED_WINDOW)
