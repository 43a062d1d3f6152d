# =============================================================================
# scan.mk: scan shift, capture and target checks of both levels
# =============================================================================

FLOW_HOME    ?= /opt/orfs/flow
SCAN_OUT     ?= build/scan$(GRADE_SUFFIX)
SCAN_THREADS ?= 4
SCAN_SEED    ?= 1
SCAN_BENCH   := scripts/scan_shift
SCAN_KIT     := $(FLOW_HOME)/platforms/asap7

.PHONY: scan-sim-partition scan-sim-top capture-check-partition capture-check-top \
        check-targets-partition check-targets-top scan-checks

scan-checks: scan-sim-partition scan-sim-top capture-check-partition capture-check-top \
             check-targets-partition check-targets-top

# -----------------------------------------------------------------------------
# Layouts
# -----------------------------------------------------------------------------

# The final layout of a level, else the newest stage from the scan stitch on.
# $(call scan_layout,LEVEL,EXTENSION,STAGES)
scan_layout = $(or $(wildcard build/$(1)/final.$(2)), \
                   $(firstword $(shell ls -t $(foreach stage,$(3),build/$(1)/$(stage).$(2)) 2>/dev/null)))

SCAN_STITCHED := 5_scan_stitch 6_detail_place 7_clock_tree 8_global_route 9_detail_route
SCAN_PLACED   := 6_detail_place 7_clock_tree 8_global_route 9_detail_route

SCAN_PARTITION_NETLIST ?= $(call scan_layout,$(PARTITION_LEVEL),v,$(SCAN_STITCHED))
SCAN_TOP_DEF           ?= $(call scan_layout,$(TOP_LEVEL),def,$(SCAN_STITCHED))
SCAN_PARTITION_CHAINS  ?= build/$(PARTITION_LEVEL)/scan_chains.txt
SCAN_TOP_CHAINS        ?= build/$(TOP_LEVEL)/scan_chains.txt
SCAN_PARTITION_LEF     ?= build/views$(SPEED_SUFFIX)/kgen_partition.lef

# The top's netlist is written from its DEF, since its flow writes none,
# and again at every run, because the newest stage may be an older file.
$(SCAN_OUT)/top/kgen_top.v: $(SCAN_TOP_DEF) $(SCAN_BENCH)/write_netlist.tcl FORCE
	@test -n "$(SCAN_TOP_DEF)" || { echo "FAIL: no stitched layout of $(TOP_LEVEL)"; exit 1; }
	@mkdir -p $(@D)
	@PLATFORM_DIR=$(SCAN_KIT) NETLIST_DEF=$< NETLIST_OUT=$@ \
	    NETLIST_LEFS="$(SCAN_PARTITION_LEF) macros/lookaside_phy/lookaside_phy.lef" \
	    $(PNR_RUN) $(SCAN_BENCH)/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	    || { tail -5 $(@D)/netlist.log; exit 1; }

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# Functional models of every cell flavour, made from the kit's Liberty at run
# time. The clock gates, which this leaves out, are in the bench.
SCAN_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
                    $(firstword $(wildcard $(SCAN_KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*))))

$(SCAN_OUT)/cells/asap7_cells.v:
	@mkdir -p $(@D)
	@test $(words $(SCAN_LIBERTY)) -eq 15 || { echo "FAIL: kit Liberty not found"; exit 1; }
	@yosys -q -l $(@D)/yosys.log \
	    -p '$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@' \
	    > /dev/null || { tail -5 $(@D)/yosys.log; exit 1; }

# -----------------------------------------------------------------------------
# Simulations
# -----------------------------------------------------------------------------

SCAN_CHAINS_partition := --partition $(SCAN_PARTITION_CHAINS)
SCAN_CHAINS_top       := --partition $(SCAN_PARTITION_CHAINS) --top $(SCAN_TOP_CHAINS)

SCAN_FILES_partition = $(SCAN_OUT)/cells/asap7_cells.v $(SCAN_BENCH)/scan_cell_models.sv \
                       $(SCAN_PARTITION_NETLIST) \
                       $(SCAN_BENCH)/scan_sequencer.sv $(SCAN_BENCH)/scan_partition_tb.sv
SCAN_FILES_top       = $(SCAN_OUT)/cells/asap7_cells.v $(SCAN_BENCH)/scan_cell_models.sv \
                       macros/lookaside_phy/lookaside_phy_stub.sv \
                       $(SCAN_PARTITION_NETLIST) $(SCAN_OUT)/top/kgen_top.v \
                       $(SCAN_BENCH)/scan_sequencer.sv $(SCAN_BENCH)/scan_top_tb.sv

POPPY_SCAN = poppy sim --timescale 1ns/1ps --threads $(SCAN_THREADS)

# $(call scan_run,LEVEL,TEST,PLUSARGS)
# Poppy simulates in four states, so the PHY stub's undriven outputs and the
# SRAM models' read data stay unknown. The verdict needs exit 0 from the
# simulator and a pass of every chain from the judge.
define scan_run
	@test -n "$(SCAN_PARTITION_NETLIST)" || { echo "FAIL: no stitched netlist of $(PARTITION_LEVEL)"; exit 1; }
	@mkdir -p $(SCAN_OUT)/$(1)
	@$(SCAN_BENCH)/scan_chains.py table $(SCAN_CHAINS_$(1)) --output $(SCAN_OUT)/$(1)/chains.hex \
	    > $(SCAN_OUT)/$(1)/chains.txt
	@printf '%s\n' $(SCAN_FILES_$(1)) > $(SCAN_OUT)/$(1)/files.f
	@echo "$(2) of $(1) on $(filter build/kgen_%,$(SCAN_FILES_$(1)))$(if $(filter top,$(1)), (top from $(SCAN_TOP_DEF)))"
	@start=$$(date +%s); \
	$(POPPY_SCAN) -f $(SCAN_OUT)/$(1)/files.f --top scan_$(1)_tb --seed $(SCAN_SEED) \
	    +chains=$(SCAN_OUT)/$(1)/chains.hex +test=$(2) +seed=$(SCAN_SEED) $(3) \
	    > $(SCAN_OUT)/$(1)/$(2).log 2>&1; \
	status=$$?; \
	[ $$status -eq 0 ] || grep -v '^SCAN' $(SCAN_OUT)/$(1)/$(2).log | grep -v warning | tail -5; \
	$(SCAN_BENCH)/scan_chains.py judge $(SCAN_CHAINS_$(1)) --log $(SCAN_OUT)/$(1)/$(2).log; \
	verdict=$$?; \
	echo "$(2) of $(1) took $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && [ $$verdict -eq 0 ]
endef

scan-sim-partition: $(SCAN_OUT)/cells/asap7_cells.v
	$(call scan_run,partition,shift)

capture-check-partition: $(SCAN_OUT)/cells/asap7_cells.v
	$(call scan_run,partition,capture,$(SCAN_CAPTURE_ARGS))

scan-sim-top: $(SCAN_OUT)/cells/asap7_cells.v $(SCAN_OUT)/top/kgen_top.v
	$(call scan_run,top,shift)

capture-check-top: $(SCAN_OUT)/cells/asap7_cells.v $(SCAN_OUT)/top/kgen_top.v
	$(call scan_run,top,capture,$(SCAN_CAPTURE_ARGS))

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

# FIGURES is a sign-off report.json or a folder of bench logs.
TARGET_LEFS := $(SCAN_KIT)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(SCAN_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(SCAN_KIT)/lef/fakeram_256x64.lef $(SCAN_KIT)/lef/fakeram_256x128.lef

FIGURES_partition ?= build/signoff/$(PARTITION_LEVEL)/report.json
FIGURES_top       ?= build/signoff/$(TOP_LEVEL)/report.json

SCAN_PLACED_PARTITION = $(or $(call scan_layout,$(PARTITION_LEVEL),def,$(SCAN_PLACED)),build/$(PARTITION_LEVEL)/6_detail_place.def)
SCAN_PLACED_TOP       = $(or $(call scan_layout,$(TOP_LEVEL),def,$(SCAN_PLACED)),build/$(TOP_LEVEL)/6_detail_place.def)

# A speed grade's bench figures are held to its own throughput.
TARGET_GRADE = $(if $(GRADE), --mkeys-min $(GRADE_MKEYS_PER_S))

check-targets-partition:
	@scripts/check_targets.py --def $(SCAN_PLACED_PARTITION) --start-def build/$(PARTITION_LEVEL)/3_scan_swap.def \
	    --lef $(TARGET_LEFS) --figures $(FIGURES_partition)$(TARGET_GRADE)

check-targets-top:
	@scripts/check_targets.py --def $(SCAN_PLACED_TOP) --partition-def $(SCAN_PLACED_PARTITION) \
	    --figures $(FIGURES_top)$(TARGET_GRADE)
