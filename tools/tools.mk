# TOOLS
SYNTHESIS   := gatesyn
ROUTER      := laypnr
SIMULATOR   := poppy
EQUIVALENCE := eqcheck

# STEPS
RUN_SYNTHESIS := $(SYNTHESIS) tools/synth.tcl
RUN_ROUTER     = $(ROUTER) -threads $(THREADS) -no_splash -exit

# HOOKS
# Sourced by flow/common.tcl: options of the router's own, kept out of flow/.
ROUTER_HOOKS := $(CURDIR)/tools/router_hooks.tcl
export ROUTER_HOOKS
