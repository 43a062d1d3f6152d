# =============================================================================
# sim.mk: testbench runs in Verilator and Poppy
# =============================================================================

# Another copy of the RTL, a broken one for example, goes in SIM_RTL_DIR
# with a SIM_OUT of its own. A speed grade runs the bench at its own clock
# period, on the RTL that its defines select, with the runs of its design
# file.
SIM_OUT      ?= build/tb$(GRADE_SUFFIX)
SIM_RTL_DIR  ?= rtl
SIM_JOBS     ?= 4
SIM_PERIOD   ?= $(GRADE_PERIOD_NS)
SIM_DESIGN   ?= $(if $(GRADE),designs/$(TOP_LEVEL).json,design.json)
SIM_DEFINES  ?= $(GRADE_DEFINES)
SIM_KIT_RAMS ?= $(FLOW_HOME)/platforms/asap7/verilog

SIM_RTL   := $(sort $(wildcard $(SIM_RTL_DIR)/*.sv))
SIM_PHY   := macros/lookaside_phy/lookaside_phy_bench_pkg.sv \
             macros/lookaside_phy/lookaside_phy_model.sv
SIM_BENCH := model/kgen_model_pkg.sv tb/kgen_bench_if.sv tb/kgen_env_pkg.sv \
             tb/kgen_test_pkg.sv tb/kgen_tb.sv
SIM_RAMS  := $(SIM_OUT)/fakeram/fakeram_256x64.v $(SIM_OUT)/fakeram/fakeram_256x128.v
SIM_FILES  = tests/cases/models/asap7_icg_model.sv $(SIM_RAMS) $(SIM_PHY) $(SIM_RTL) $(SIM_BENCH)

SIM_SIGNOFF  ?= signoff/$(TOP_LEVEL).toml

# The design file's runs, then those of the sign-off configuration's extra
# benches, which hold the runs beyond the twelve that a design file may list
SIM_DESIGN_RUNS := python3 -c 'import json, tomllib; \
    runs = json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]; \
    runs += [run for bench in tomllib.load(open("$(SIM_SIGNOFF)", "rb")).get("extra_bench", []) for run in bench["plusargs"]]; \
    print("\n".join(runs))'

POPPY_FLAGS := --timescale 1ns/1ps --top kgen_tb --threads 1$(foreach define,$(SIM_DEFINES), +define+$(define))

.PHONY: sim sim-4state xcheck $(SIM_OUT)/poppy/files.f

# -----------------------------------------------------------------------------
# Run judge
# -----------------------------------------------------------------------------

# $(call sim_runs,RUN LIST COMMAND,SIMULATOR COMMAND,LOG FOLDER,JOBS)
# A run passes when it exits 0, prints no simulator error and ends on
# BENCH PASS; the simulators' own closing lines are skipped.
define sim_runs
	@mkdir -p $(3)
	@start=$$(date +%s); \
	$(1) | xargs -P $(4) -I{} sh -c ' \
	    name=$$(echo "{}" | tr -d "+" | tr " " ","); \
	    log=$(3)/$$name.log; \
	    $(2) {} +period_ns=$(SIM_PERIOD) > $$log 2>&1; code=$$?; \
	    last=$$(grep -v -e "^- " -e "^warning" $$log | tail -n 1); \
	    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e "^%Error" -e "^ERROR:" $$log; \
	    then echo "PASS $$name"; \
	    else echo "FAIL $$name: $$(grep -m 1 -e ERROR -e %Error $$log)"; fi' \
	| sort > $(3)/summary.txt; \
	cat $(3)/summary.txt; \
	echo "$$(grep -c ^PASS $(3)/summary.txt) passed, $$(grep -c ^FAIL $(3)/summary.txt) failed ($$(( $$(date +%s) - start )) s)"; \
	! grep -q ^FAIL $(3)/summary.txt
endef

# -----------------------------------------------------------------------------
# Kit SRAM models
# -----------------------------------------------------------------------------

# The kit's model ORs each write into the old row. The copy overwrites the
# row as the macro does, because the testbench rewrites rows.
$(SIM_OUT)/fakeram/%.v: $(SIM_KIT_RAMS)/%.v
	@mkdir -p $(@D)
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

# -----------------------------------------------------------------------------
# Verilator
# -----------------------------------------------------------------------------

$(SIM_OUT)/verilator/Vkgen_tb: $(SIM_FILES)
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-ZERODLY -Wno-TIMESCALEMOD --top-module kgen_tb -Mdir $(@D) -j $(SIM_JOBS)$(foreach define,$(SIM_DEFINES), +define+$(define)) \
	    $(SIM_FILES) > $(SIM_OUT)/verilator.log 2>&1 \
	    || (grep -m 20 %Error $(SIM_OUT)/verilator.log; exit 1)

sim: $(SIM_OUT)/verilator/Vkgen_tb
	$(call sim_runs,$(SIM_DESIGN_RUNS),$<,$(SIM_OUT)/logs/verilator,$(SIM_JOBS))

# -----------------------------------------------------------------------------
# Poppy, four states
# -----------------------------------------------------------------------------

$(SIM_OUT)/poppy/files.f: $(SIM_FILES)
	@mkdir -p $(@D)
	printf '%s\n' $(SIM_FILES) > $@

# Runs go one at a time, because they share the compile cache.
sim-4state: $(SIM_OUT)/poppy/files.f
	$(call sim_runs,$(SIM_DESIGN_RUNS),poppy sim -f $< $(POPPY_FLAGS) --cache $(SIM_OUT)/poppy/cache,$(SIM_OUT)/logs/poppy,1)

xcheck: $(SIM_OUT)/poppy/files.f
	$(call sim_runs,echo +test=xcheck,poppy sim -f $< $(POPPY_FLAGS) --cache $(SIM_OUT)/poppy/cache,$(SIM_OUT)/logs/xcheck,1)
