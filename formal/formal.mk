# =============================================================================
# formal.mk: partition proofs on mutants and the slot schedule
# =============================================================================

FORMAL_OUT     := build/formal
FORMAL_SBY     := formal/kgen_partition_miter.sby
FORMAL_HARNESS := $(FORMAL_SBY) formal/sources.f formal/kgen_partition_miter.sv \
                  formal/kgen_formal_clock.sv tests/cases/models/asap7_icg_model.sv formal/sram_boxes.v
FORMAL_RTL     := rtl/kgen_clock_gate.sv rtl/kgen_context_store.sv rtl/kgen_exact_lookup.sv \
                  rtl/kgen_nh_map.sv rtl/kgen_partition.sv rtl/kgen_prefix_lookup.sv \
                  rtl/kgen_range_search.sv rtl/kgen_slot_sequencer.sv rtl/kgen_sram_256x128.sv \
                  rtl/kgen_sram_256x64.sv rtl/kgen_sram_capture.sv rtl/kgen_table_write.sv \
                  rtl/kgen_xor_fold.sv

.PHONY: formal formal-reach formal-mutant-3 formal-mutant-17 formal-mutant-29 formal-mutant-99
.PHONY: formal-controls formal-control-3 formal-control-17 formal-control-99
.PHONY: formal-mutant-3-1g25 formal-control-3-1g25
.PHONY: formal-observe-1g25 formal-observe-28-1g25 formal-observe-14-1g25

formal: formal-reach formal-mutant-3 formal-mutant-17 formal-mutant-29 formal-mutant-99 formal-schedule \
        formal-mutant-3-1g25

# -----------------------------------------------------------------------------
# Mutant copies of the partition RTL
# -----------------------------------------------------------------------------

# The patched copy gets its modules renamed, so that the original and the
# mutant elaborate side by side in one harness.
$(FORMAL_OUT)/mutants/%/mutant_rtl.sv: tests/cases/mutants/%.patch $(FORMAL_RTL)
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	cp $(FORMAL_RTL) $(@D)/rtl/
	cd $(@D) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$<
	cd $(@D) && sed 's/\bkgen_/mutant_kgen_/g' $(FORMAL_RTL) > mutant_rtl.sv.part
	mv $@.part $@

# -----------------------------------------------------------------------------
# Proofs
# -----------------------------------------------------------------------------

# A proof passes only on the solver's own report of a closed induction.
# Every other outcome, a time-out included, exits nonzero.
formal_prove = sby -f -d $(FORMAL_OUT)/$(1) $(FORMAL_SBY) $(1) > $(FORMAL_OUT)/$(1).log 2>&1 \
	|| { tail -n 20 $(FORMAL_OUT)/$(1).log; exit 1; }; \
	grep -q 'successful proof by k-induction' $(FORMAL_OUT)/$(1)/logfile.txt \
	|| { echo "FAIL  $(1): no closed induction"; exit 1; }; \
	echo "PASS  $(1): $$(grep -o 'Elapsed clock time.*' $(FORMAL_OUT)/$(1)/logfile.txt | tail -n 1)"

formal-mutant-3: $(FORMAL_OUT)/mutants/nh_entry_88_falling_edge/mutant_rtl.sv $(FORMAL_HARNESS) $(FORMAL_RTL)
	$(call formal_prove,mutant_3)

formal-mutant-17: $(FORMAL_OUT)/mutants/slot_open_write_term_17/mutant_rtl.sv $(FORMAL_HARNESS) $(FORMAL_RTL)
	$(call formal_prove,mutant_17)

formal-mutant-29: $(FORMAL_OUT)/mutants/slot_open_write_term_29/mutant_rtl.sv $(FORMAL_HARNESS) $(FORMAL_RTL)
	$(call formal_prove,mutant_29)

formal-mutant-99: $(FORMAL_OUT)/mutants/range_read_done_stuck_1/mutant_rtl.sv $(FORMAL_HARNESS) $(FORMAL_RTL)
	$(call formal_prove,mutant_99)

# The 1.25 GHz grade's mutant 3 is the same change, so the patch is shared
formal-mutant-3-1g25: $(FORMAL_OUT)/mutants/nh_entry_88_falling_edge/mutant_rtl.sv $(FORMAL_HARNESS) $(FORMAL_RTL)
	$(call formal_prove,mutant_3_1g25)

# The interface rules leave a table write and a tuple through after a reset
formal-reach: $(FORMAL_OUT)/mutants/slot_open_write_term_17/mutant_rtl.sv $(FORMAL_HARNESS) $(FORMAL_RTL)
	sby -f -d $(FORMAL_OUT)/reach $(FORMAL_SBY) reach > $(FORMAL_OUT)/reach.log 2>&1 \
	|| { tail -n 20 $(FORMAL_OUT)/reach.log; exit 1; }
	test $$(grep -c 'Reached cover statement' $(FORMAL_OUT)/reach/logfile.txt) -eq 2 \
	|| { echo "FAIL  reach: not both covers reached"; exit 1; }
	echo "PASS  reach: $$(grep -o 'Reached cover statement in step [0-9]*' $(FORMAL_OUT)/reach/logfile.txt | tr '\n' ' ')"

# -----------------------------------------------------------------------------
# Controls: each harness fails once on a bad input
# -----------------------------------------------------------------------------

# Only a failed assertion passes here. A time-out or an error does not.
formal_refute = status=0; \
	sby -f -d $(FORMAL_OUT)/$(1) $(FORMAL_SBY) $(1) > $(FORMAL_OUT)/$(1).log 2>&1 || status=$$?; \
	test $$status -eq 2 || { tail -n 20 $(FORMAL_OUT)/$(1).log; echo "FAIL  $(1): status $$status, not a failed assertion"; exit 1; }; \
	echo "PASS  $(1) fails as it must: $$(grep -m 1 -o 'failed assertion .*' $(FORMAL_OUT)/$(1)/logfile.txt)"

# The trace run keeps the invariant as a first-step assumption only, so its
# first failure must be at an output or an SRAM pin.
formal_trace = status=0; \
	sby -f -d $(FORMAL_OUT)/$(1) $(FORMAL_SBY) $(1) > $(FORMAL_OUT)/$(1).log 2>&1 || status=$$?; \
	test $$status -eq 2 || { tail -n 20 $(FORMAL_OUT)/$(1).log; echo "FAIL  $(1): status $$status, not a failed assertion"; exit 1; }; \
	grep -q 'Assert failed in kgen_partition_miter: \(output\|sram\)_' $(FORMAL_OUT)/$(1)/logfile.txt \
	|| { echo "FAIL  $(1): the first failure is not at an output or SRAM pin"; exit 1; }; \
	echo "PASS  $(1) differs at the pins: $$(grep -m 1 -o 'failed assertion .*' $(FORMAL_OUT)/$(1)/logfile.txt)"

formal-controls: formal-control-3 formal-control-17 formal-control-99

formal-control-3: $(FORMAL_OUT)/mutants/nh_entry_88_falling_edge/mutant_rtl.sv $(FORMAL_HARNESS) $(FORMAL_RTL)
	$(call formal_refute,mutant_3_scan)
	$(call formal_trace,mutant_3_scan_trace)

formal-control-17: $(FORMAL_OUT)/mutants/slot_open_write_term_17/mutant_rtl.sv $(FORMAL_HARNESS) $(FORMAL_RTL)
	$(call formal_refute,mutant_17_free)
	$(call formal_trace,mutant_17_free_trace)

formal-control-99: $(FORMAL_OUT)/mutants/range_read_done_stuck_0/mutant_rtl.sv $(FORMAL_HARNESS) $(FORMAL_RTL)
	$(call formal_refute,mutant_99_stuck_0)
	$(call formal_trace,mutant_99_stuck_0_trace)

formal-control-3-1g25: $(FORMAL_OUT)/mutants/nh_entry_88_falling_edge/mutant_rtl.sv $(FORMAL_HARNESS) $(FORMAL_RTL)
	$(call formal_refute,mutant_3_1g25_scan)

# -----------------------------------------------------------------------------
# Observable survivors of the 1.25 GHz grade
# -----------------------------------------------------------------------------

# A bounded run from reset that passes only when the first failed assertion
# is at an output of the partition
formal_observe = status=0; \
	sby -f -d $(FORMAL_OUT)/$(1) $(FORMAL_SBY) $(1) > $(FORMAL_OUT)/$(1).log 2>&1 || status=$$?; \
	test $$status -eq 2 || { tail -n 20 $(FORMAL_OUT)/$(1).log; echo "FAIL  $(1): status $$status, not a failed assertion"; exit 1; }; \
	grep -q 'Assert failed in kgen_partition_miter: output_' $(FORMAL_OUT)/$(1)/logfile.txt \
	|| { grep 'Assert failed' $(FORMAL_OUT)/$(1)/logfile.txt; echo "FAIL  $(1): the first failure is not at an output"; exit 1; }; \
	echo "PASS  $(1) differs at an output: $$(grep -m 1 -o 'failed assertion .*' $(FORMAL_OUT)/$(1)/logfile.txt)"

formal-observe-1g25: formal-observe-28-1g25 formal-observe-14-1g25

formal-observe-28-1g25: $(FORMAL_OUT)/mutants/source_root_bit_59_1g25/mutant_rtl.sv $(FORMAL_HARNESS) $(FORMAL_RTL)
	$(call formal_observe,mutant_28_observe_1g25)

formal-observe-14-1g25: $(FORMAL_OUT)/mutants/source_port_bit_2_1g25/mutant_rtl.sv $(FORMAL_HARNESS) $(FORMAL_RTL)
	$(call formal_observe,mutant_14_observe_1g25)

# -----------------------------------------------------------------------------
# Slot schedule of the 1.25 GHz grade
# -----------------------------------------------------------------------------

SCHEDULE_OUT     := build/formal_schedule
SCHEDULE_SBY     := formal/kgen_schedule.sby
SCHEDULE_HARNESS := $(SCHEDULE_SBY) formal/schedule_sources.f formal/kgen_schedule_check.sv \
                    formal/kgen_schedule_order.sv formal/kgen_formal_clock.sv \
                    tests/cases/models/asap7_icg_model.sv formal/sram_boxes.v

.PHONY: formal-schedule formal-schedule-range formal-schedule-order formal-schedule-reach
.PHONY: formal-schedule-controls formal-schedule-control-grid formal-schedule-control-write

formal-schedule: formal-schedule-range formal-schedule-order formal-schedule-reach

# The wrong schedules are patches on a copy of the grade's RTL
$(SCHEDULE_OUT)/%/rtl/kgen_slot_sequencer.sv: tests/cases/schedule/%.patch $(FORMAL_RTL)
	rm -rf $(SCHEDULE_OUT)/$*/rtl
	mkdir -p $(SCHEDULE_OUT)/$*/rtl
	cp $(FORMAL_RTL) $(SCHEDULE_OUT)/$*/rtl/
	cd $(SCHEDULE_OUT)/$* && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$<

# A proof passes only on a closed induction, as above
schedule_prove = mkdir -p $(SCHEDULE_OUT); \
	sby -f -d $(SCHEDULE_OUT)/$(1) $(SCHEDULE_SBY) $(1) > $(SCHEDULE_OUT)/$(1).log 2>&1 \
	|| { tail -n 20 $(SCHEDULE_OUT)/$(1).log; exit 1; }; \
	grep -q 'successful proof by k-induction' $(SCHEDULE_OUT)/$(1)/logfile.txt \
	|| { echo "FAIL  $(1): no closed induction"; exit 1; }; \
	echo "PASS  $(1): $$(grep -o 'Elapsed clock time.*' $(SCHEDULE_OUT)/$(1)/logfile.txt | tail -n 1)"

# A control passes only when the proof ends with a failed assertion of the
# property that the wrong schedule breaks
schedule_refute = status=0; \
	sby -f -d $(SCHEDULE_OUT)/$(1) $(SCHEDULE_SBY) $(1) > $(SCHEDULE_OUT)/$(1).log 2>&1 || status=$$?; \
	test $$status -eq 2 || { tail -n 20 $(SCHEDULE_OUT)/$(1).log; echo "FAIL  $(1): status $$status, not a failed assertion"; exit 1; }; \
	grep -Eq 'failed assertion [^ ]*($(2)) at .* step [0-9]+' $(SCHEDULE_OUT)/$(1)/logfile.txt \
	|| { grep 'failed assertion' $(SCHEDULE_OUT)/$(1)/logfile.txt; echo "FAIL  $(1): not a failure of $(2)"; exit 1; }; \
	echo "PASS  $(1) fails as it must: $$(grep -m 1 -o 'failed assertion .*' $(SCHEDULE_OUT)/$(1)/logfile.txt)"

formal-schedule-range: $(SCHEDULE_HARNESS) $(FORMAL_RTL)
	$(call schedule_prove,range_access)

formal-schedule-order: $(SCHEDULE_HARNESS) $(FORMAL_RTL)
	$(call schedule_prove,table_order)

# The write rules leave the tightest order of the grid reachable: a table
# write with a key accepted four edges before its slot still in flight
formal-schedule-reach: $(SCHEDULE_HARNESS) $(FORMAL_RTL)
	mkdir -p $(SCHEDULE_OUT)
	sby -f -d $(SCHEDULE_OUT)/reach $(SCHEDULE_SBY) reach > $(SCHEDULE_OUT)/reach.log 2>&1 \
	|| { tail -n 20 $(SCHEDULE_OUT)/reach.log; exit 1; }
	test $$(grep -c 'reached cover statement' $(SCHEDULE_OUT)/reach/logfile.txt) -eq 2 \
	|| { echo "FAIL  schedule reach: not both covers reached"; exit 1; }
	echo "PASS  schedule reach: $$(grep -o 'reached cover statement .* step [0-9]*' $(SCHEDULE_OUT)/reach/logfile.txt | grep -o 'step [0-9]*' | tr '\n' ' ')"

formal-schedule-controls: formal-schedule-control-grid formal-schedule-control-write

formal-schedule-control-grid: $(SCHEDULE_OUT)/slot_grid_three/rtl/kgen_slot_sequencer.sv $(SCHEDULE_HARNESS)
	$(call schedule_refute,range_access_slot_grid_three,range_single_access)

formal-schedule-control-write: $(SCHEDULE_OUT)/write_first_edge/rtl/kgen_slot_sequencer.sv $(SCHEDULE_HARNESS)
	$(call schedule_refute,table_order_write_first_edge,order_earlier|order_later)
