# ============================================================================
# grades.mk: speed grades and the level names they give
# ============================================================================

# GRADE is empty for the 1.0 GHz grade, 1g25 for the 1.25 GHz grade and
# 2x2 for the near-square outline. A variant's levels, folders and files
# carry its suffix; the modules keep their names, and a speed grade's define
# selects its RTL. An outline variant is a top level alone: it places the
# partition of the 1.0 GHz grade as that grade builds it, and synthesizes
# and constrains its top as the strip does.
GRADES   ?= 1g25 2x2
OUTLINES := 2x2
GRADE    ?=

# A grade's define, clk period and throughput of a partition
GRADE_DEFINES_1g25     := KGEN_GRADE_1G25
GRADE_PERIOD_NS_1g25   := 0.8
GRADE_MKEYS_PER_S_1g25 := 312.5

comma             := ,
GRADE_SUFFIX      := $(if $(GRADE),_$(GRADE))
GRADE_DEFINES     := $(GRADE_DEFINES_$(GRADE))
GRADE_PERIOD_NS   := $(or $(GRADE_PERIOD_NS_$(GRADE)),1.0)
GRADE_MKEYS_PER_S := $(or $(GRADE_MKEYS_PER_S_$(GRADE)),250.0)
SPEED_GRADE       := $(filter-out $(OUTLINES),$(GRADE))
SPEED_SUFFIX      := $(if $(SPEED_GRADE),_$(SPEED_GRADE))
OUTLINE           := $(filter $(OUTLINES),$(GRADE))
PARTITION_LEVEL   := kgen_partition$(SPEED_SUFFIX)
TOP_LEVEL         := kgen_top$(GRADE_SUFFIX)
# The level whose synthesis and constraints the top takes
TOP_SYNTH_LEVEL   := kgen_top$(SPEED_SUFFIX)

ifneq ($(GRADE),)
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is none of the grades $(GRADES))
endif
endif

# Grade, module and defines of a level name, such as kgen_partition_1g25
level_grade   = $(firstword $(foreach grade,$(GRADES),$(if $(filter %_$(grade),$(1)),$(grade))))
level_module  = $(patsubst %_$(call level_grade,$(1)),%,$(1))
level_defines = $(GRADE_DEFINES_$(call level_grade,$(1)))

# ----------------------------------------------------------------------------
# Pin places
# ----------------------------------------------------------------------------

# The 1.25 GHz grade keeps release 1.2's pins. Their lists are written once
# from a build folder of release 1.2 (commit 09edc8e) and committed, with
# make pin-lists PIN_REFERENCE=DIR.
.PHONY: pin-lists

ifneq ($(PIN_REFERENCE),)
flow/pins/%.tcl: $(PIN_REFERENCE)/%/final.def scripts/pin_places.py
	@python3 scripts/pin_places.py --def $< --out $@ \
	    --source "the final DEF of release 1.2 (commit 09edc8e)"

pin-lists: flow/pins/kgen_partition.tcl flow/pins/kgen_top.tcl
else
pin-lists:
	@echo "FAIL PIN_REFERENCE names no build folder of release 1.2"; exit 1
endif

# ----------------------------------------------------------------------------
# Targets of a grade
# ----------------------------------------------------------------------------

# TARGET-1g25 makes TARGET with GRADE=1g25, for every target of the build.
# The rule stands inside a grade's make too, because the sign-off command's
# faults call such targets from make signoff-1g25, whose GRADE their make
# inherits.
define grade_target
%-$(1): FORCE
	@$$(MAKE) --no-print-directory GRADE=$(1) $$*
endef
$(foreach grade,$(GRADES),$(eval $(call grade_target,$(grade))))

.PHONY: FORCE
FORCE:
