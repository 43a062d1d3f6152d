# ============================================================================
# views.mk: lookaside_phy views rebuilt from their generator
# ============================================================================

PHY_SOURCE := macros/lookaside_phy
PHY_BUILD  := build/phy/views
PHY_VIEWS  := $(PHY_BUILD)/lookaside_phy.lef \
              $(foreach corner,ss tt ff,$(PHY_BUILD)/lookaside_phy_$(corner).lib)

.PHONY: phy-views
phy-views: $(PHY_VIEWS)

# The generator writes beside itself, so a copy of it runs in the build
# folder and the committed views stay untouched for sign-off to compare.
$(PHY_VIEWS) &: $(PHY_SOURCE)/gen_views.py
	@mkdir -p $(PHY_BUILD)
	@cp $< $(PHY_BUILD)/gen_views.py
	@python3 $(PHY_BUILD)/gen_views.py > $(PHY_BUILD)/gen_views.log 2>&1 \
	    || { cat $(PHY_BUILD)/gen_views.log; exit 1; }
	@echo "lookaside_phy views in $(PHY_BUILD)"
