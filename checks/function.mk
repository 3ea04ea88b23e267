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
	model/ssa_model_pkg.sv tb/ssa_stimulus_pkg.sv tb/ssa_backdoor_pkg.sv tb/ssa_engine_tb.sv tb/ssa_pe_checks.sv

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

# INVARIANT PROOFS
# Tile mutant 96 (a row's swap taken on start alone) is equivalent if no start reaches a row
# without its valid bit. row_start_valid shows that for every row of a feeder band, from the
# first cycle after the power-up reset on. space_low_reset shows that the accumulator's space
# flag (stall_next) is low from the second cycle of a reset, which the proof of engine mutant
# 109 takes as given.
PROOF_DIR ?= $(CHECKS_F)/proofs
PROOF_BAND ?= rtl/feeder_band.v
PROOF_FIFO ?= rtl/result_fifo.v

.PHONY: check-mutant-proofs check-mutant-proofs-selftest

check-mutant-proofs:
	@status=0; \
	$(call proof_run,$(PROOF_DIR)/row_start_valid,row_start_valid,row_start_valid_proof,checks/proofs/fakeram_free.sv \
		rtl/sram_act.v $(PROOF_BAND) checks/proofs/row_start_valid.sv) || status=1; \
	$(call proof_run,$(PROOF_DIR)/space_low_reset,space_low_reset,space_low_reset_proof,$(PROOF_FIFO) \
		checks/proofs/space_low_reset.sv) || status=1; \
	exit $$status

# Bad inputs: a band that passes a start without its valid bit, and a FIFO whose reset leaves
# the space flag alone. Both must fail their assertion.
check-mutant-proofs-selftest:
	@folder=$(PROOF_DIR)/selftest; mkdir -p $$folder; status=0; \
	patch -s -o $$(realpath $$folder)/feeder_band.v rtl/feeder_band.v checks/proofs/start_unqualified.patch || exit 1; \
	patch -s -o $$(realpath $$folder)/result_fifo.v rtl/result_fifo.v checks/proofs/space_low_not_reset.patch || exit 1; \
	$(MAKE) --no-print-directory check-mutant-proofs PROOF_DIR=$$folder PROOF_BAND=$$folder/feeder_band.v \
		PROOF_FIFO=$$folder/result_fifo.v > $$folder/check.log 2>&1; \
	for proof in row_start_valid space_low_reset; do \
		if grep -q "^proof $$proof: PASS" $$folder/check.log; then \
			echo "$$proof: passed its bad input"; status=1; \
		elif grep -q 'Assert failed' $$folder/$$proof/prove.log; then \
			echo "$$proof: failed on its bad input, as it must: $$(grep -m 1 -o 'Assert failed.*' $$folder/$$proof/prove.log | cut -c1-90)"; \
		else \
			echo "$$proof: failed on its bad input, but not on the assertion"; status=1; \
		fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "check-mutant-proofs-selftest: PASS"; else echo "check-mutant-proofs-selftest: FAIL"; fi; exit $$status

# PROOFS OF THE RESET SURVIVORS
# Engine mutants 18 (tag delay line not reset) and 109 (loader stall not masked by reset) run
# beside the design from a start of zeros, with every core reset held for the specification's
# 64 cycles. Modules that a mutant does not reach are cut at their pins. Both stay out of CI, and
# make signoff runs both (about six minutes for 18 and three for 109).
RESET_PROOF_DIR ?= $(CHECKS_F)/reset_proofs
RESET_CYCLES ?= 64
ACCUM_RAMS := $(foreach bank,0 1 2 3 4 5,--ram 'u_accum.bank_sram[$(bank)].u_sram.u_macro')

# The tag line reaches the accumulator, which is kept whole with its register files cut. The
# mutant's line is compared stage by stage as zeros fill it during a reset (stage j from cycle
# j + 3), and the accumulator's stage registers, read_q and the stage 3 total only while the valid
# bit that they travel with is high, because phantom slots of the line load them during the
# reset. Every other register is compared in every cycle, so a two-cycle induction closes.
# A stall can hold a valid slot in stage 1 for any number of cycles, so no induction depth shows
# that read_q is reloaded before that slot adds to it. The invariant states it instead: a stage 1
# slot that adds to a stored sum has its read pending or caught.
# The register files are cut with free read data (checks/proofs/fakeregfile_free.sv), because
# their simulation model reads the bench's preload package, which synthesis cannot take.
ACCUM_VALID_1 := stage1_end stage1_first stage1_last stage1_addr
ACCUM_VALID_2 := stage2_end stage2_last stage2_addr read_q
ACCUM_VALID_3 := stage3_end stage3_last stage3_addr stage3_total stage3_overflow
ACCUM_QUALIFIED := $(foreach stage,1 2 3,$(foreach register,$(ACCUM_VALID_$(stage)),\
	--equal-when u_accum.$(register):u_accum.stage$(stage)_valid))

PROOF_18 = $(RESET_PROOF_DIR)/engine_18 engine_18 \
	"rtl/ssa_engine.v rtl/ssa_sequencer.v rtl/ssa_accum.v rtl/result_fifo.v rtl/sram_acc.v rtl/tag_delay.v" \
	"rtl/ssa_ring.v rtl/ssa_feeder.v rtl/ssa_loader.v rtl/ssa_tile.v checks/proofs/fakeregfile_free.sv" \
	"ssa_ring ssa_feeder ssa_loader ssa_tile fakeregfile_128x64" \
	rtl/tag_delay.v checks/proofs/engine_18.patch --tie scan_en=0 --reset-cycles $(RESET_CYCLES) $(ACCUM_RAMS) \
	--window 48 --window-scope flushed --flushed u_tag_delay.line_q:5:3 $(ACCUM_QUALIFIED) \
	--invariant 'u_accum.stage1_valid && !u_accum.stage1_first -> u_accum.read_pending_q || u_accum.catch_full_q'

# The loader's registers agree again within six cycles of a reset, so an induction of eight
# cycles closes. The accumulator is cut, and its space flag (stall_next), a register that its
# reset clears, is taken as low from the second cycle of a reset. The west tiles take a weight
# field only from a valid word, so their data bits are compared only while the valid bit is high.
PROOF_109_SIDES = "rtl/ssa_engine.v rtl/ssa_sequencer.v rtl/ssa_loader.v rtl/stream_skid.v rtl/sram_wgt.v" \
	"rtl/ssa_ring.v rtl/ssa_feeder.v rtl/ssa_tile.v rtl/tag_delay.v rtl/ssa_accum.v sim/fakeram_256x64.v" \
	"ssa_ring ssa_feeder ssa_tile tag_delay ssa_accum fakeram_256x64" rtl/ssa_engine.v
PROOF_109_OPTIONS = --tie scan_en=0 --reset-cycles $(RESET_CYCLES) --window 6 --low-in-reset u_accum.stall_next \
	--qualified 'gen_row[0].gen_side[0].u_tile.wgt_in:65:60' --qualified 'gen_row[0].gen_side[1].u_tile.wgt_in:65:60'
PROOF_109 = $(RESET_PROOF_DIR)/engine_109 engine_109 $(PROOF_109_SIDES) checks/proofs/engine_109.patch $(PROOF_109_OPTIONS)

.PHONY: check-reset-proofs check-reset-proof-18 check-reset-proof-109 check-reset-proofs-selftest

check-reset-proofs:
	@status=0; \
	$(MAKE) --no-print-directory check-reset-proof-18 || status=1; \
	$(MAKE) --no-print-directory check-reset-proof-109 || status=1; \
	exit $$status

check-reset-proof-18:
	@PROOF_DEPTH=2 $(call reset_proof_run,$(PROOF_18))

check-reset-proof-109:
	@PROOF_DEPTH=8 $(call reset_proof_run,$(PROOF_109))

# Bad inputs: with resets of 16 cycles the tag line still holds slots when the reset ends, and a
# loader that never stalls runs on while the others are frozen. Both are searched by PDR, which
# fails only on a real trace from the start, not on a step that an induction cannot close.
reset_bad_case = if $(2) > $(RESET_PROOF_DIR)/selftest/$(1).log 2>&1; then \
		echo "$(1): passed its bad input"; status=1; \
	elif grep -q 'Assert failed' $(RESET_PROOF_DIR)/selftest/$(1)/prove.log; then \
		echo "$(1): failed on its bad input, as it must: $$(grep -m 1 -o 'Assert failed.*' $(RESET_PROOF_DIR)/selftest/$(1)/prove.log | cut -c1-90)"; \
	else \
		echo "$(1): failed on its bad input, but not on an assertion"; tail -3 $(RESET_PROOF_DIR)/selftest/$(1).log; status=1; \
	fi;

check-reset-proofs-selftest:
	@mkdir -p $(RESET_PROOF_DIR)/selftest; status=0; \
	$(call reset_bad_case,engine_18_short,$(call reset_proof_run,$(RESET_PROOF_DIR)/selftest/engine_18_short engine_18 \
		$(wordlist 3,100,$(subst --reset-cycles $(RESET_CYCLES),--reset-cycles 16,$(PROOF_18))))) \
	$(call reset_bad_case,engine_109_never_stalls,$(call reset_proof_run,$(RESET_PROOF_DIR)/selftest/engine_109_never_stalls \
		engine_109 $(PROOF_109_SIDES) checks/proofs/loader_never_stalls.patch $(PROOF_109_OPTIONS))) \
	if [ $$status -eq 0 ]; then echo "check-reset-proofs-selftest: PASS"; else echo "check-reset-proofs-selftest: FAIL"; fi; exit $$status

# ACC_SAT BAD DESIGNS
# Each patch of tests/cases/acc_sat breaks the saturation flag of release 1.1 in one way, and
# the bench run named beside it must fail on it with its own error. This runs in a release's
# patched copy (make -C build/release_1_1 RELEASE=1.1 check-acc-sat-faults), and each patch goes
# on a copy of that copy's sources of its own, with the copy's folder stripped from its paths.
# The good design must pass the same runs first. A run fails by its BENCH FAIL line. not_sticky
# is the sign-off fault of releases 1.1 and 1.2 and runs there.
# The copies of releases 1.4 and 1.5 take a patch's _1_4 version where release 1.4's RTL moved the
# patch's context. Release 1.5's RTL is release 1.4's as long as eco/release_1_5.patch is absent,
# and a patch that no longer applies fails the check.
ACC_SAT_DIR ?= $(CHECKS_F)/acc_sat
ACC_SAT_SUFFIX_1.4 := _1_4
ACC_SAT_SUFFIX_1.5 := _1_4
ACC_SAT_CASES := \
	write_back_missed:saturate:after+the+saturated+group \
	push_missed:acc_sat:clamp+on+the+last+pass \
	limit_counted:acc_sat:sums+on+the+limits \
	stall_retimed:acc_sat:clamp+at+a+stall \
	reset_missed:acc_sat:after+rst_n+alone \
	ring_reset_clears:acc_sat:capture+on+edge+5+after+ring_rst_n+alone \
	group_lag:acc_sat:capture+12+ring+cycles+after+a+clamped+push
ACC_SAT_FILES = $(addprefix $(1)/,$(RTL) model/ssa_model_pkg.sv tb/ssa_stimulus_pkg.sv tb/ssa_backdoor_pkg.sv \
	tb/ssa_engine_tb.sv) $(abspath $(sort $(wildcard sim/*.v)))

.PHONY: check-acc-sat-faults
check-acc-sat-faults:
	@status=0; rm -rf $(ACC_SAT_DIR); mkdir -p $(ACC_SAT_DIR)/good; cp -r rtl model tb $(ACC_SAT_DIR)/good/; \
	for test in saturate acc_sat; do \
		log=$(ACC_SAT_DIR)/good/$$test.log; \
		( cd $(ACC_SAT_DIR)/good && $(call bench_sim,$(call ACC_SAT_FILES,.),+test=$$test,$$test.log) ); \
		if [ $$? -eq 0 ] && grep -q '^BENCH PASS' $$log; then echo "good design: $$test passes"; \
		else echo "good design: $$test fails"; tail -3 $$log; status=1; fi; \
	done; \
	for case in $(ACC_SAT_CASES); do \
		name=$${case%%:*}; rest=$${case#*:}; test=$${rest%%:*}; text=$$(echo $${rest#*:} | tr + ' '); \
		folder=$(ACC_SAT_DIR)/$$name; mkdir -p $$folder; cp -r rtl model tb $$folder/; \
		file=tests/cases/acc_sat/$${name}$(ACC_SAT_SUFFIX_$(RELEASE)).patch; [ -f $$file ] || file=tests/cases/acc_sat/$$name.patch; \
		if ! patch -s -d $$folder -p3 < $$file; then \
			echo "$$name: the patch does not apply"; status=1; continue; \
		fi; \
		( cd $$folder && $(call bench_sim,$(call ACC_SAT_FILES,.),+test=$$test,run.log) ); \
		line=$$(grep -m 1 "ERROR.*$$text" $$folder/run.log | cut -c1-150); \
		if grep -q '^BENCH FAIL' $$folder/run.log && [ -n "$$line" ]; then echo "$$name: $$test fails as it must: $$line"; \
		else echo "$$name: $$test did not fail on '$$text'"; tail -3 $$folder/run.log; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "check-acc-sat-faults: PASS"; else echo "check-acc-sat-faults: FAIL"; fi; exit $$status
