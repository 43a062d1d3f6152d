# ============================================================================
# releases.mk: built files of each release against its sums
# ============================================================================

# Kept for the record and not included by the Makefile: since the
# table-write reset change no grade builds to release 1.2's or 2.0's bytes.
# These checks run at commit ac84391, with flow/release_1_2.mk included there.

.PHONY: check-release-1-2-sums check-release-2-0-sums

# Each grade must build to its release's bytes: netlists, layouts, views and
# parasitics against a list that scripts/release_sums.py wrote from the
# release's build. In the default build folder the grade's targets first
# build every file that the list names, and a stage reruns only when its
# inputs changed. SUMS_BUILD names another build folder to check, such as a
# scratch copy, which is never built. A missing file fails.
SUMS_BUILD ?= build

# The default folder is also recognized under another path, such as its link
sums_folder   = $(or $(realpath $(1)),$(abspath $(1)))
SUMS_IN_BUILD := $(filter $(call sums_folder,build),$(call sums_folder,$(SUMS_BUILD)))

# $(1) release, $(2) list, $(3) grade if not 1.0 GHz
sums_check = cd $(SUMS_BUILD) || exit 1; \
    result=$$(sha256sum --strict -c $(CURDIR)/$(2) 2>&1); status=$$?; \
    printf '%s\n' "$$result" | grep -v ': OK$$'; \
    echo "$$(printf '%s\n' "$$result" | grep -c ': OK$$') of $$(grep -c '^[0-9a-f]' $(CURDIR)/$(2)) files of $(SUMS_BUILD) as in release $(1)$(if $(3), at $(3))"; \
    if [ $$status -eq 0 ]; then echo "PASS release $(1) sums$(if $(3), at $(3))"; \
    else echo "FAIL release $(1) sums$(if $(3), at $(3))"; exit 1; fi

# ----------------------------------------------------------------------------
# Release 1.2, the 1.0 GHz grade
# ----------------------------------------------------------------------------

RELEASE_1_2_SUMS    := tests/cases/release_1_2.sha256
RELEASE_1_2_LAYOUTS := synth-partition synth-top synth-top-base final-partition views-partition \
                       base-top final-top spare-eco-top

# The top's views come from a second make, after the layouts, because their
# rules wait only for a missing layout, not for an outdated one. GRADE is
# given on each command line, since a grade's make passes its own down.
check-release-1-2-sums:
ifneq ($(SUMS_IN_BUILD),)
	@$(MAKE) --no-print-directory GRADE= $(RELEASE_1_2_LAYOUTS) && $(MAKE) --no-print-directory GRADE= views-top \
	    || { echo "FAIL release 1.2 sums: the files of $(SUMS_BUILD) could not be built"; exit 1; }
endif
	@$(call sums_check,1.2,$(RELEASE_1_2_SUMS))

# ----------------------------------------------------------------------------
# Release 2.0, the 1.25 GHz grade
# ----------------------------------------------------------------------------

# Release 2.0 builds the 1.0 GHz grade as release 1.2, which the target
# above checks.
RELEASE_2_0_SUMS    := tests/cases/release_2_0_1g25.sha256
RELEASE_2_0_LAYOUTS := synth-partition synth-top final-partition views-partition final-top

check-release-2-0-sums:
ifneq ($(SUMS_IN_BUILD),)
	@$(MAKE) --no-print-directory GRADE=1g25 $(RELEASE_2_0_LAYOUTS) && $(MAKE) --no-print-directory GRADE=1g25 views-top \
	    || { echo "FAIL release 2.0 sums: the files of $(SUMS_BUILD) could not be built"; exit 1; }
endif
	@$(call sums_check,2.0,$(RELEASE_2_0_SUMS),1.25 GHz)
