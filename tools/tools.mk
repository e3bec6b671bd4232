# TOOLS
SYNTHESIS   := gatesyn
ROUTER      := laypnr
SIMULATOR   := poppy
EQUIVALENCE := eqcheck

# STEPS
RUN_SYNTHESIS := $(SYNTHESIS) tools/synth.tcl
RUN_ROUTER     = $(ROUTER) -threads $(THREADS) -no_splash -exit
