# ============================================================================
# levels.mk: flat timing, partition budgets and drop of both levels
# ============================================================================

.PHONY: FORCE flat-timing flat-sessions budget-check ir-levels
FORCE:

STA          ?= sta
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Each may be set from the environment, so that a hand-off folder is timed
# with the same rules. The partition's final database is a copy of its last
# stage, whose extraction stands beside it; ASAP7 has one set of rules, so
# the slow corner's file serves every corner.
FLAT_PARTITION_STAGES  := $(foreach stage,final 10_eco.slow 9_detail_route,build/$(PARTITION_LEVEL)/$(stage).spef)
FLAT_TOP_NETLIST       ?= build/$(TOP_LEVEL)/final.v
FLAT_PARTITION_NETLIST ?= build/$(PARTITION_LEVEL)/final.v
FLAT_TOP_SPEF          ?= build/$(TOP_LEVEL)/final.spef
FLAT_PARTITION_SPEF    ?= $(firstword $(wildcard $(FLAT_PARTITION_STAGES)) $(FLAT_PARTITION_STAGES))
FLAT_FUNC_SDC          ?= constraints/$(TOP_SYNTH_LEVEL)_func.sdc
FLAT_SHIFT_SDC         ?= constraints/$(TOP_SYNTH_LEVEL)_shift.sdc
FLAT_PHY_LIB_DIR       ?= macros/lookaside_phy
FLAT_OUT_DIR           ?= build/flat$(GRADE_SUFFIX)
FLAT_THREADS           ?= 4

BUDGET_FUNC_SDC        ?= constraints/$(PARTITION_LEVEL)_func.sdc
BUDGET_SHIFT_SDC       ?= constraints/$(PARTITION_LEVEL)_shift.sdc
BUDGET_OUT_DIR         ?= build/budgets$(GRADE_SUFFIX)

FLAT_INPUTS := scripts/flat_timing.tcl scripts/check_common.tcl \
               $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PARTITION_SPEF) \
               $(FLAT_FUNC_SDC) $(FLAT_SHIFT_SDC) \
               $(foreach corner,ss ff tt,$(FLAT_PHY_LIB_DIR)/lookaside_phy_$(corner).lib)
FLAT_ENV    := PLATFORM_DIR=$(PLATFORM_DIR) FLAT_THREADS=$(FLAT_THREADS) FLAT_OUT_DIR=$(FLAT_OUT_DIR) \
               FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
               FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
               FLAT_FUNC_SDC=$(FLAT_FUNC_SDC) FLAT_SHIFT_SDC=$(FLAT_SHIFT_SDC) FLAT_PHY_LIB_DIR=$(FLAT_PHY_LIB_DIR)
FLAT_RUNS   := func_ss func_ff func_tt shift_ss shift_ff shift_tt
FLAT_PORTS  := $(foreach run,$(FLAT_RUNS),$(FLAT_OUT_DIR)/$(run).ports.tsv)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# The layouts are summed, not made prerequisites, so that no flat run ever
# starts a layout stage. A session reruns when any input differs.
$(FLAT_OUT_DIR)/stamps/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(FLAT_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One mode and corner a session. A session with negative slack keeps its
# port times; one that could not be timed whole leaves none.
$(FLAT_OUT_DIR)/%.ports.tsv: $(FLAT_OUT_DIR)/stamps/inputs.sha256
	@rm -f $@
	@$(FLAT_ENV) FLAT_MODE=$(firstword $(subst _, ,$*)) FLAT_CORNER=$(lastword $(subst _, ,$*)) \
	    $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_OUT_DIR)/$*.log 2>&1; \
	    status=$$?; grep -a -E "^(Setup|Hold|FAIL) " $(FLAT_OUT_DIR)/$*.log; \
	    test $$status -le 1 -a -s $@

# Sessions run one at a time, each with its own threads.
.NOTPARALLEL: flat-sessions
flat-sessions: $(FLAT_PORTS)

# A layout rewritten while the sessions ran fails the run, since the
# sessions may then have read different layouts.
FLAT_SAME_INPUTS = { sha256sum --quiet -c $(FLAT_OUT_DIR)/stamps/inputs.sha256 \
                   || { echo "FAIL flat inputs changed during the run"; false; }; }

# Runs in one output folder wait for each other, since they share its files.
FLAT_LOCK = { mkdir -p $(FLAT_OUT_DIR) && exec 9> $(FLAT_OUT_DIR)/.lock && flock 9; } || exit 1

flat-timing:
	@$(FLAT_LOCK); \
	$(MAKE) --no-print-directory -k flat-sessions; status=$$?; failed=0; \
	$(FLAT_SAME_INPUTS) || failed=1; \
	for run in $(FLAT_RUNS); do \
	    line=$$(grep -a -h "^Flat " $(FLAT_OUT_DIR)/$$run.log 2>/dev/null | tail -1); \
	    test -f $(FLAT_OUT_DIR)/$$run.ports.tsv -a -n "$$line" || line="Flat $$run: no result: FAIL"; \
	    echo "$$line"; \
	    case "$$line" in *": PASS") ;; *) failed=1 ;; esac; \
	done; \
	if [ $$status -ne 0 -o $$failed -ne 0 ]; then echo "FAIL flat timing of both levels"; exit 1; fi; \
	echo "PASS flat timing of both levels"

# ----------------------------------------------------------------------------
# Partition budgets
# ----------------------------------------------------------------------------

# The flat port times of both modes against the partition's budgets
budget-check:
	@$(FLAT_LOCK); \
	$(MAKE) --no-print-directory flat-sessions && $(FLAT_SAME_INPUTS) && \
	BUDGET_FIGURES_DIR=$(FLAT_OUT_DIR) BUDGET_OUT_DIR=$(BUDGET_OUT_DIR) \
	    BUDGET_FUNC_SDC=$(BUDGET_FUNC_SDC) BUDGET_SHIFT_SDC=$(BUDGET_SHIFT_SDC) \
	    tclsh scripts/check_budgets.tcl

# ----------------------------------------------------------------------------
# Drop
# ----------------------------------------------------------------------------

# The drop of both levels is summed from their sign-off runs, which name
# the partition's GDS.
ir-levels:
	@tclsh scripts/ir_levels.tcl$(if $(GRADE), build/signoff/$(PARTITION_LEVEL) build/signoff/$(TOP_LEVEL) build/$(PARTITION_LEVEL)/final.gds)
