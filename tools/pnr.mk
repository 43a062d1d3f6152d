# ============================================================================
# pnr.mk: router and layout viewer invocations
# ============================================================================

PNR         ?= laypnr
PNR_RUN      = $(PNR) -no_init -no_splash -exit
PNR_VERSION  = $(PNR) -version

# The router draws no pictures, so the open viewer reads the stage DEF.
VIEWER      ?= openroad
VIEW_RUN     = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit
