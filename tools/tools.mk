SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQCHECK := eqcheck

# synthesis: $(call synth_run,LOG)
synth_run = $(SYNTH) --run-record $(basename $(1)).record tools/synth.tcl > $(1) 2>&1

# layout stage: $(call pnr_run,SCRIPT,LOG)
pnr_run = $(PNR) -no_init -no_splash -threads $(THREADS) -log $(2) -exit $(1) > /dev/null 2>&1

# Layout tool additions sourced by flow/lib/common.tcl
export PNR_HOOKS := tools/pnr_hooks.tcl

TOOL_FILES := tools/tools.mk tools/synth.tcl tools/pnr_hooks.tcl
