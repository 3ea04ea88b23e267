# metal-only change, synthesis onto the spare kinds: $(call synth_metal_run,LOG)
synth_metal_run = $(SYNTH) --run-record $(basename $(1)).record tools/synth_metal.tcl > $(1) 2>&1
SYNTH_METAL_FILES := tools/metal.mk tools/synth_metal.tcl
