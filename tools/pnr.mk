# ============================================================================
# pnr.mk: router and layout viewer invocations
# ============================================================================

PNR         ?= laypnr
PNR_RUN      = $(PNR) -no_init -no_splash -exit
PNR_VERSION  = $(PNR) -version

# The router draws no pictures, so the open viewer reads the stage DEF.
VIEWER      ?= openroad
VIEW_RUN     = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit

# The layout editor streams the final GDS:
# $(call STREAM_RUN,script,def,gds,platform)
STREAMER    ?= klayout
STREAM_RUN   = QT_QPA_PLATFORM=offscreen $(STREAMER) -zz -rd def_file=$(2) -rd gds_file=$(3) \
               -rd platform_dir=$(4) -r $(1)

# Options of the router's own for single stages. The tree's skew is bounded,
# or the builder spends it on data paths, and its sink slew is held under
# the sign-off limit on register clock pins.
PNR_OPTIONS_7_clock_tree = -max_skew 20 -max_sink_slew 60

# The ECO stage pads only the hold ends that miss the margin; by default the
# router's hold repair pads every end it can reach, which added about 1,500
# cells to a top that missed at one.
PNR_OPTIONS_10_eco = -hold_missed_only

# Commands of the router's own for the sessions that write timing views. Its
# timer takes the inputs of a gate that carry one net as switching together,
# and sign-off and flat timing (OpenSTA) take each alone; on the refused
# bit's next-state gate of release 1.2 (OAI22 with B1 and B2 on one net) that
# put 12 ps of hold between the top's view and flat timing at SS. The top's
# view is written as they time.
PNR_VIEW_TCL = set_joint_inputs 0
