CHECKS_F ?= build/checks_function

.PHONY: check-pe-operands check-pe-operands-selftest

# ZERO-OPERAND HOLD IN EVERY PE
# The bound check cannot stand in the sign-off bench, which may not reach inside the design, so
# it runs here on one bench run. It passes only if every PE held its operands at least once.
PE_CHECK_TEST ?= workload
PE_CHECK_PE ?= rtl/ssa_pe.v
PE_CHECK_OUT ?= $(CHECKS_F)/pe_operands
PE_COUNT := 384
PE_CHECK_FILES = $(filter-out rtl/ssa_pe.v,$(RTL)) $(PE_CHECK_PE) $(sort $(wildcard sim/*.v)) \
	model/ssa_model_pkg.sv tb/ssa_stimulus_pkg.sv tb/ssa_engine_tb.sv tb/ssa_pe_checks.sv

check-pe-operands:
	@mkdir -p $(PE_CHECK_OUT); log=$(PE_CHECK_OUT)/sim.log; \
	$(call bench_sim,$(PE_CHECK_FILES),+test=$(PE_CHECK_TEST),$$log); code=$$?; \
	grep -h -m 3 -e '^pe_operands' -e 'operand registers loaded' $$log; \
	if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && \
		grep -q '^pe_operands: [1-9][0-9]* zero-operand holds checked in $(PE_COUNT) PEs' $$log; then \
		echo "check-pe-operands: PASS"; \
	else \
		echo "check-pe-operands: FAIL"; exit 1; \
	fi

# SELF-TEST ON THE SURVIVING MUTANTS
# Each case breaks the zero-operand detect of one PE as the sign-off mutant of that number does,
# and the check must fail on the hold.
PE_MUTANTS := \
	engine_27:weight_bit6:ssa_engine_tb.dut.gen_row[2].gen_side[1].u_tile.gen_row[5].gen_col[1].u_pe \
	tile_0:weight_term:ssa_engine_tb.dut.gen_row[0].gen_side[0].u_tile.gen_row[4].gen_col[0].u_pe \
	tile_93:weight_term:ssa_engine_tb.dut.gen_row[0].gen_side[0].u_tile.gen_row[3].gen_col[1].u_pe \
	tile_105:select_term:ssa_engine_tb.dut.gen_row[0].gen_side[0].u_tile.gen_row[7].gen_col[1].u_pe \
	tile_109:select_term:ssa_engine_tb.dut.gen_row[0].gen_side[0].u_tile.gen_row[7].gen_col[0].u_pe

check-pe-operands-selftest:
	@status=0; folder=$(CHECKS_F)/pe_selftest; mkdir -p $$folder; \
	for case in $(PE_MUTANTS); do \
		name=$${case%%:*}; rest=$${case#*:}; form=$${rest%%:*}; instance=$${rest#*:}; \
		python3 checks/pe_mutant.py rtl/ssa_pe.v $$form "$$instance" $$folder/$$name.v || { status=1; continue; }; \
		if $(MAKE) --no-print-directory check-pe-operands PE_CHECK_PE=$$folder/$$name.v \
			PE_CHECK_OUT=$$folder/$$name > $$folder/$$name.log 2>&1; then \
			echo "$$name: passed its bad input"; status=1; \
		elif grep -q 'operand registers loaded on a zero operand' $$folder/$$name/sim.log; then \
			echo "$$name: failed on its bad input, as it must: $$(grep -m 1 'operand registers loaded' $$folder/$$name/sim.log | cut -c1-120)"; \
		else \
			echo "$$name: failed on its bad input, but not on the hold"; tail -3 $$folder/$$name.log; status=1; \
		fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "check-pe-operands-selftest: PASS"; else echo "check-pe-operands-selftest: FAIL"; fi; exit $$status

# PROOFS UNDER THE SPECIFIED RESET
# Tile mutant 96 (a row's swap taken on start alone) is equivalent if no start reaches a row
# without its valid bit. The proof shows that for every row of a feeder band, from the first
# cycle after the power-up reset on, so start and start with valid are the same signal there.
PROOF_DIR ?= $(CHECKS_F)/proofs
PROOF_BAND ?= rtl/feeder_band.v
PROOF_FILES = checks/proofs/fakeram_free.sv rtl/sram_act.v $(PROOF_BAND) checks/proofs/row_start_valid.sv

.PHONY: check-mutant-proofs check-mutant-proofs-selftest

check-mutant-proofs:
	@$(call proof_run,$(PROOF_DIR)/row_start_valid,row_start_valid,row_start_valid_proof,$(PROOF_FILES))

# A band that passes a start without its valid bit must fail the proof.
check-mutant-proofs-selftest:
	@folder=$(PROOF_DIR)/selftest; mkdir -p $$folder; \
	patch -s -o $$(realpath $$folder)/feeder_band.v rtl/feeder_band.v checks/proofs/start_unqualified.patch || exit 1; \
	if $(MAKE) --no-print-directory check-mutant-proofs PROOF_DIR=$$folder PROOF_BAND=$$folder/feeder_band.v \
		> $$folder/check.log 2>&1; then \
		echo "check-mutant-proofs: passed its bad input"; exit 1; \
	elif grep -q 'Assert failed' $$folder/row_start_valid/prove.log; then \
		echo "check-mutant-proofs: failed on its bad input, as it must: $$(grep -m 1 -o 'Assert failed.*' $$folder/row_start_valid/prove.log | cut -c1-100)"; \
	else \
		echo "check-mutant-proofs: failed on its bad input, but not on the assertion"; tail -5 $$folder/check.log; exit 1; \
	fi

# PROOFS OF THE RESET SURVIVORS
# Engine mutants 18 (tag delay line not reset) and 109 (loader stall not masked by reset) run
# beside the design from a start of zeros, with every core reset held for the specification's
# 64 cycles. Modules that neither mutant reaches are cut at their pins. These proofs are long
# and stay out of CI.
RESET_PROOF_DIR ?= $(CHECKS_F)/reset_proofs
RESET_CYCLES ?= 64
ACCUM_RAMS := $(foreach bank,0 1 2 3 4 5,--ram 'u_accum.bank_sram[$(bank)].u_sram.u_macro')
ACCUM_RTL := rtl/ssa_engine.v rtl/ssa_sequencer.v rtl/ssa_accum.v rtl/result_fifo.v rtl/sram_acc.v

PROOF_18 = $(RESET_PROOF_DIR)/engine_18 engine_18 \
	"$(ACCUM_RTL) rtl/tag_delay.v" \
	"rtl/ssa_ring.v rtl/ssa_feeder.v rtl/ssa_loader.v rtl/ssa_tile.v sim/fakeregfile_128x64.v" \
	"ssa_ring ssa_feeder ssa_loader ssa_tile fakeregfile_128x64" \
	rtl/tag_delay.v checks/proofs/engine_18.patch --tie scan_en=0 --reset-cycles $(RESET_CYCLES) $(ACCUM_RAMS)

# The west tiles take a weight field only from a valid word, so their data bits are compared
# only while the valid bit is high.
PROOF_109 = $(RESET_PROOF_DIR)/engine_109 engine_109 \
	"$(ACCUM_RTL) rtl/ssa_loader.v rtl/stream_skid.v rtl/sram_wgt.v" \
	"rtl/ssa_ring.v rtl/ssa_feeder.v rtl/ssa_tile.v rtl/tag_delay.v sim/fakeram_256x64.v sim/fakeregfile_128x64.v" \
	"ssa_ring ssa_feeder ssa_tile tag_delay fakeram_256x64 fakeregfile_128x64" \
	rtl/ssa_engine.v checks/proofs/engine_109.patch --tie scan_en=0 --reset-cycles $(RESET_CYCLES) $(ACCUM_RAMS) \
	--qualified 'gen_row[0].gen_side[0].u_tile.wgt_in:65:60' --qualified 'gen_row[0].gen_side[1].u_tile.wgt_in:65:60'

.PHONY: check-reset-proofs check-reset-proofs-selftest

check-reset-proofs:
	@status=0; \
	$(call reset_proof_run,$(PROOF_18)) || status=1; \
	$(call reset_proof_run,$(PROOF_109)) || status=1; \
	exit $$status

# With resets of 16 cycles the tag line still holds slots when the reset ends, so mutant 18 is
# no longer equivalent and the proof must find the difference.
check-reset-proofs-selftest:
	@folder=$(RESET_PROOF_DIR)/selftest; \
	if $(call reset_proof_run,$(subst --reset-cycles $(RESET_CYCLES),--reset-cycles 16,$(subst $(RESET_PROOF_DIR)/,$(RESET_PROOF_DIR)/selftest/,$(PROOF_18)))) \
		> $$folder.log 2>&1; then \
		echo "check-reset-proofs: passed its bad input"; exit 1; \
	elif grep -q 'Assert failed' $$folder/engine_18/prove.log; then \
		echo "check-reset-proofs: failed on its bad input, as it must: $$(grep -m 1 -o 'Assert failed.*' $$folder/engine_18/prove.log | cut -c1-100)"; \
	else \
		echo "check-reset-proofs: failed on its bad input, but not on an assertion"; tail -5 $$folder.log; exit 1; \
	fi
