# ============================================================================
# Makefile: build, check and sign-off targets of Falster-KGEN
# ============================================================================

.DELETE_ON_ERROR:
.PHONY: all synth equiv flow flow-partition flow-top views signoff signoff-partition signoff-top clean

all: synth

# Tool layer and flow stages
include tools/synth.mk
-include tools/pnr.mk tools/sim.mk flow/flow.mk flow/top.mk

# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------

synth: synth-partition synth-top
equiv: equiv-partition equiv-top

# The last stage that the flow has for each level
flow-partition: place-partition
flow-top: place-top
flow: flow-partition flow-top

views: views-partition

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# One sign-off run at a time, since each takes most of the memory.
signoff: signoff-partition signoff-top

signoff-partition: flow-partition
	signoff run signoff/kgen_partition.toml

signoff-top: flow-top | signoff-partition
	signoff run signoff/kgen_top.toml

clean:
	rm -rf $(wildcard build/*)
