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
