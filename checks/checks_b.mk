include tools/checks_tools.mk

CHECKS_B ?= build/checks_b
CHECK_CASES_B := tests/cases/checks_b

.PHONY: checks-b check-flat-timing check-skew-hier check-scan-shift check-xprop-reset check-saturate-ports check-stored-sets \
	check-equiv check-selftest-b

checks-b:
	$(MAKE) -k check-flat-timing check-skew-hier check-scan-shift check-xprop-reset check-saturate-ports check-stored-sets check-equiv

# FLAT TIMING AND SKEW ACROSS THE HIERARCHY
FLAT_TOP_NETLIST ?= build/ssa_engine/final.v
FLAT_TILE_NETLIST ?= build/ssa_tile/final.v
FLAT_TOP_SPEF ?= build/ssa_engine/ssa_engine.spef
FLAT_TILE_SPEF ?= build/ssa_tile/ssa_tile.spef
FLAT_SDC ?= constraints/ssa_engine_func.sdc

flat_corner = FLAT_CORNER=$(2) FLAT_OUT=$(CHECKS_B)/flat FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
	FLAT_SDC=$(FLAT_SDC) $(FLAT_STA) checks/$(1).tcl > $(CHECKS_B)/$(1)_$(2).log 2>&1

# $(call flat_check,SCRIPT) runs the script at SS and FF side by side. Each corner passes only
# with exit 0 and its own PASS line.
flat_check = mkdir -p $(CHECKS_B); \
	( $(call flat_corner,$(1),SS) ) & slow=$$!; \
	( $(call flat_corner,$(1),FF) ); fast=$$?; \
	wait $$slow; slow=$$?; \
	grep -h -e '^$(1)' -e '^Error' $(CHECKS_B)/$(1)_SS.log $(CHECKS_B)/$(1)_FF.log; \
	[ $$slow -eq 0 ] && [ $$fast -eq 0 ] && grep -q '^$(1) SS: PASS' $(CHECKS_B)/$(1)_SS.log && \
	grep -q '^$(1) FF: PASS' $(CHECKS_B)/$(1)_FF.log

check-flat-timing:
	@$(call flat_check,flat_timing)

check-skew-hier:
	@$(call flat_check,skew_hier)

# SCAN SHIFT THROUGH THE FINAL NETLISTS
SCAN_LEVELS ?= ssa_tile ssa_engine
SCAN_NETLISTS_ssa_tile ?= build/ssa_tile/final.v
SCAN_NETLISTS_ssa_engine ?= build/ssa_engine/final.v build/ssa_tile/final.v
SCAN_MODELS_ssa_engine := tb/ssa_backdoor_pkg.sv sim/fakeram7_256x256.v sim/fakeram_256x64.v sim/fakeregfile_128x64.v
SCAN_DEFINES_ssa_engine := -DSCAN_ENGINE

# The kit ships cell models for RVT only. Run-time copies take the LVT and SLVT names, and the
# second copy leaves out the primitives, which may be defined once.
KIT_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS := $(sort $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)) $(KIT_MODEL_DIR)/empty.v
CELL_MODELS := $(CHECKS_B)/cells/asap7_L.v $(CHECKS_B)/cells/asap7_SL.v

$(CHECKS_B)/cells/asap7_L.v: $(KIT_MODELS)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $^ > $@

$(CHECKS_B)/cells/asap7_SL.v: $(KIT_MODELS)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $^ | awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' > $@

# $(call scan_level,LEVEL) finds the chains in the netlist, then shifts a pattern through them.
scan_level = folder=$(CHECKS_B)/scan_$(1); mkdir -p $$folder && \
	python3 checks/scan_chains.py --top $(1) --svh $$folder/scan_chains.svh $(SCAN_NETLISTS_$(1)) && \
	{ $(call check_sim,scan_shift_tb,$(NETLIST_SIM_OPTIONS) $(SCAN_DEFINES_$(1)) -I $$folder $(CELL_MODELS) \
		$(SCAN_MODELS_$(1)) $(SCAN_NETLISTS_$(1)) checks/scan_shift_tb.sv,$$folder/sim.log); code=$$?; \
	grep -h '^scan_shift' $$folder/sim.log | sed 's/^/$(1) /'; \
	[ $$code -eq 0 ] && grep -q '^scan_shift: PASS' $$folder/sim.log; }

check-scan-shift: $(CELL_MODELS)
	@status=0; $(foreach level,$(SCAN_LEVELS),( $(call scan_level,$(level)) ) || status=1;) exit $$status

# FOUR-STATE RESET OF THE RTL AND OF THE FINAL NETLISTS
XPROP_FILES ?= tb/ssa_backdoor_pkg.sv $(sort $(wildcard rtl/*.v)) $(sort $(wildcard sim/*.v))
XPROP_NETLISTS ?= build/ssa_engine/final.v build/ssa_tile/final.v
XPROP_NETLIST_FILES ?= $(NETLIST_SIM_OPTIONS) $(CELL_MODELS) $(SCAN_MODELS_ssa_engine) $(XPROP_NETLISTS)

# $(call xprop_run,NAME,FILES) runs the reset check on one view of the engine.
xprop_run = mkdir -p $(CHECKS_B)/xprop_$(1); \
	$(call check_sim,xprop_reset_tb,$(2) checks/xprop_reset_tb.sv,$(CHECKS_B)/xprop_$(1)/sim.log); code=$$?; \
	grep -h '^xprop_reset' $(CHECKS_B)/xprop_$(1)/sim.log | sed 's/^/$(1) /'; \
	[ $$code -eq 0 ] && grep -q '^xprop_reset: PASS' $(CHECKS_B)/xprop_$(1)/sim.log

check-xprop-reset: $(CELL_MODELS)
	@status=0; ( $(call xprop_run,rtl,$(XPROP_FILES)) ) || status=1; \
	( $(call xprop_run,netlist,$(XPROP_NETLIST_FILES)) ) || status=1; exit $$status

# BENCH RUNS OUTSIDE THE SIGN-OFF BENCH
# saturate_ports takes about 134,000 cycles, and stored_sets about 59,000 over 74 stream starts,
# which every gate run and mutant of the sign-off command would repeat. Both run on the RTL.
BENCH_RUN_FILES ?= tb/ssa_backdoor_pkg.sv model/ssa_model_pkg.sv tb/ssa_stimulus_pkg.sv \
	$(sort $(wildcard sim/*.v)) $(sort $(wildcard rtl/*.v)) tb/ssa_engine_tb.sv

# Core clock of the bench runs here and in the clear checks, in ns
BENCH_PERIOD_NS_1.5 := 0.667
BENCH_PERIOD_NS ?= $(or $(BENCH_PERIOD_NS_$(RELEASE)),0.709)

# $(call bench_run,TEST) passes only with exit 0, a BENCH PASS line and no BENCH FAIL line.
bench_run = folder=$(CHECKS_B)/bench_$(1); mkdir -p $$folder; \
	$(call check_sim,ssa_engine_tb,$(BENCH_SIM_OPTIONS) -I tb $(BENCH_RUN_FILES) +test=$(1) +period_ns=$(BENCH_PERIOD_NS),$$folder/sim.log); code=$$?; \
	grep -h -e '^ERROR' -e '^BENCH' -e 'empty slots at the first' -e '^odd leads' -e '^saturated' $$folder/sim.log | sed 's/^/$(1) /'; \
	if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$folder/sim.log && ! grep -q '^BENCH FAIL' $$folder/sim.log; then \
		echo "bench_run $(1): PASS"; \
	else \
		echo "bench_run $(1): FAIL (exit $$code, $$folder/sim.log)"; exit 1; \
	fi

check-saturate-ports:
	@$(call bench_run,saturate_ports)

check-stored-sets:
	@$(call bench_run,stored_sets)

# EQUIVALENCE OF THE LAST NETLIST WITH THE RTL
EQUIV_LEVELS ?= ssa_tile ssa_engine
EQUIV_CLOCKS_ssa_tile := clk
EQUIV_CLOCKS_ssa_engine := clk ring_clk
equiv_list = $(shell tclsh checks/equiv_setup.tcl $(1) $(2))

# A level takes its RTL, black boxes and Liberty from its flow setup unless EQUIV_RTL_LEVEL,
# EQUIV_BOXES_LEVEL or EQUIV_LIBS_LEVEL is given.
equiv_value = $(if $(filter undefined,$(origin EQUIV_$(2)_$(1))),$(call equiv_list,$(1),$(3)),$(EQUIV_$(2)_$(1)))
equiv_netlist = $(if $(filter undefined,$(origin EQUIV_NETLIST_$(1))),build/$(1)/final.v,$(EQUIV_NETLIST_$(1)))

# $(call equiv_level,LEVEL) copies the netlist without its scan outputs, then runs the proof.
equiv_level = folder=$(CHECKS_B)/equiv_$(1); rm -rf $$folder; mkdir -p $$folder/in && \
	python3 checks/equiv_netlist.py $(call equiv_netlist,$(1)) $$folder/in/net.v scan_out && \
	$(call equiv_run,$$folder,$(1),$(EQUIV_CLOCKS_$(1)),$(call equiv_value,$(1),BOXES,blackboxes),$(call equiv_value,$(1),LIBS,libs),$(call equiv_value,$(1),RTL,rtl))

check-equiv:
	@status=0; $(foreach level,$(EQUIV_LEVELS),( $(call equiv_level,$(level)) ) || status=1;) exit $$status

# SELF-TEST ON BAD INPUTS
# Each check must fail on its case for the reason named here, not because it could not run.
SELFTEST_B := $(CHECKS_B)/selftest
CASE_LIBS_B = $(call equiv_list,ssa_tile,libs)

# The saturation run takes the reset check's engine stand-in, which never sends a result.
BENCH_CASE_FILES := tb/ssa_backdoor_pkg.sv model/ssa_model_pkg.sv tb/ssa_stimulus_pkg.sv $(CHECK_CASES_B)/xprop_engine.v tb/ssa_engine_tb.sv

# The stored-set run takes a sequencer that holds the first group of a new configuration until
# one of its vectors is buffered. Its results stay exact, but a stored set then costs no slot at
# the first group boundary.
STORED_SETS_CASE := $(SELFTEST_B)/stored_sets
STORED_SETS_CASE_FILES = $(subst rtl/ssa_sequencer.v,$(STORED_SETS_CASE)/ssa_sequencer.v,$(BENCH_RUN_FILES))

# A second run takes a sequencer whose read bank starts at 1 after the reset. Its results stay
# exact, and it passes where the bench only reads the bank wait at the port.
BANK_PHASE_CASE := $(SELFTEST_B)/bank_phase
BANK_PHASE_CASE_FILES = $(subst rtl/ssa_sequencer.v,$(BANK_PHASE_CASE)/ssa_sequencer.v,$(BENCH_RUN_FILES))

selftest_case = if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(1) CHECKS_B=$(SELFTEST_B) $(2) > $(SELFTEST_B)/$(1).log 2>&1; then \
		echo "$(1): passed its bad input"; status=1; \
	elif grep -q -e '$(3)' $(SELFTEST_B)/$(1).log; then \
		echo "$(1): failed on its bad input, as it must: $$(grep -m 1 -e '$(3)' $(SELFTEST_B)/$(1).log)"; \
	else \
		echo "$(1): failed on its bad input, but not with '$(3)'"; tail -5 $(SELFTEST_B)/$(1).log; status=1; \
	fi;

check-selftest-b:
	@mkdir -p $(SELFTEST_B); status=0; \
	$(call selftest_case,check-flat-timing,FLAT_TOP_NETLIST=$(CHECK_CASES_B)/flat_engine.v \
		FLAT_TILE_NETLIST=$(CHECK_CASES_B)/flat_tile.v FLAT_TOP_SPEF=$(CHECK_CASES_B)/flat_engine.spef \
		FLAT_TILE_SPEF=$(CHECK_CASES_B)/flat_tile.spef FLAT_SDC=$(CHECK_CASES_B)/flat_engine.sdc,flat_timing SS: FAIL .stall setup) \
	$(call selftest_case,check-skew-hier,FLAT_TOP_NETLIST=$(CHECK_CASES_B)/flat_engine.v \
		FLAT_TILE_NETLIST=$(CHECK_CASES_B)/flat_tile.v FLAT_TOP_SPEF=$(CHECK_CASES_B)/flat_engine.spef \
		FLAT_TILE_SPEF=$(CHECK_CASES_B)/flat_tile.spef FLAT_SDC=$(CHECK_CASES_B)/flat_engine.sdc,skew_hier SS: FAIL .clk skew) \
	$(call selftest_case,check-scan-shift,SCAN_LEVELS=ssa_tile SCAN_NETLISTS_ssa_tile=$(CHECK_CASES_B)/scan_tile.v,scan_shift: FAIL) \
	$(call selftest_case,check-xprop-reset,XPROP_FILES=$(CHECK_CASES_B)/xprop_engine.v,xprop_reset: FAIL) \
	$(call selftest_case,check-saturate-ports,'BENCH_RUN_FILES=$(BENCH_CASE_FILES)',saturate_ports BENCH FAIL) \
	mkdir -p $(STORED_SETS_CASE); \
	patch -s -o $$(realpath $(STORED_SETS_CASE))/ssa_sequencer.v rtl/ssa_sequencer.v \
		$(CHECK_CASES_B)/stored_sets_schedule.patch || status=1; \
	$(call selftest_case,check-stored-sets,'BENCH_RUN_FILES=$(STORED_SETS_CASE_FILES)',stored_sets ERROR .*empty slots at the first group boundary) \
	mkdir -p $(BANK_PHASE_CASE); \
	patch -s -o $$(realpath $(BANK_PHASE_CASE))/ssa_sequencer.v rtl/ssa_sequencer.v \
		$(CHECK_CASES_B)/read_bank_phase.patch || status=1; \
	$(call selftest_case,check-stored-sets,CHECKS_B=$(BANK_PHASE_CASE) 'BENCH_RUN_FILES=$(BANK_PHASE_CASE_FILES)',stored_sets ERROR .*waited . cycle for its bank) \
	$(call selftest_case,check-equiv,EQUIV_LEVELS=equiv_case EQUIV_CLOCKS_equiv_case=clk \
		EQUIV_NETLIST_equiv_case=$(CHECK_CASES_B)/equiv_net.v EQUIV_RTL_equiv_case=$(CHECK_CASES_B)/equiv_rtl.v \
		EQUIV_BOXES_equiv_case= 'EQUIV_LIBS_equiv_case=$(CASE_LIBS_B)',equiv equiv_case: NOT-EQUIVALENT) \
	if [ $$status -eq 0 ]; then echo "check-selftest-b: PASS"; else echo "check-selftest-b: FAIL"; fi; exit $$status
