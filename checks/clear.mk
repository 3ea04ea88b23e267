CHECKS_CLEAR ?= build/checks_clear

.PHONY: check-clear-rtl check-clear-netlist

# STICKY FLAG CLEARS ON THE RTL AND ON THE FINAL NETLISTS
# Release 1.4's bench runs of the configuration word's clear bits. They run in the copy of release
# 1.4 or 1.5, whose rtl/, tb/ and model/ carry the change. The reset sweep takes most of the time on
# the netlists of the engine and the tile, about a minute and a half.
CLEAR_TESTS ?= clear_flags clear_words clear_stall clear_ring clear_resets clear_edge clear_reset_sweep \
	clear_busy_sweep
CLEAR_NETLIST_TESTS ?= $(CLEAR_TESTS)
CLEAR_THROUGHPUT_TESTS ?= clear_throughput
CLEAR_NETLISTS ?= build/ssa_engine/final.v build/ssa_tile/final.v
CLEAR_BENCH_FILES := model/ssa_model_pkg.sv tb/ssa_stimulus_pkg.sv tb/ssa_engine_tb.sv
CLEAR_RTL_FILES ?= tb/ssa_backdoor_pkg.sv $(sort $(wildcard sim/*.v)) $(sort $(wildcard rtl/*.v))
CLEAR_NETLIST_FILES ?= $(NETLIST_SIM_OPTIONS) $(CELL_MODELS) $(SCAN_MODELS_ssa_engine) $(CLEAR_NETLISTS)

# The netlist runs keep the bench period (BENCH_PERIOD_NS), although the cell models' timescale of
# 1 ns / 10 ps rounds the bench's clock halves. Release 1.4's 0.709 ns runs there at 0.71 ns.
# Release 1.5's 0.667 ns has halves of 0.333 and 0.334 ns, which run at 0.66 ns, 7 ps faster than
# the grade. A bench period of 0.67 ns would give two halves of 0.335 ns and run at 0.68 ns, slower
# than the grade.

# $(call clear_run,VIEW,TEST,FILES) passes only with exit 0, a BENCH PASS line and no BENCH FAIL line.
clear_run = folder=$(CHECKS_CLEAR)/$(1)_$(2); mkdir -p $$folder; \
	$(call bench_sim,$(3) $(CLEAR_BENCH_FILES),+test=$(2) +period_ns=$(BENCH_PERIOD_NS),$$folder/sim.log); code=$$?; \
	grep -h -e '^ERROR' -e '^BENCH' $$folder/sim.log | sed 's/^/$(1) $(2) /'; \
	if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$folder/sim.log && ! grep -q '^BENCH FAIL' $$folder/sim.log; then \
		echo "clear $(1) $(2): PASS"; \
	else \
		echo "clear $(1) $(2): FAIL (exit $$code, $$folder/sim.log)"; exit 1; \
	fi

check-clear-rtl:
	@status=0; $(foreach test,$(CLEAR_TESTS),( $(call clear_run,rtl,$(test),$(CLEAR_RTL_FILES)) ) || status=1;) exit $$status

check-clear-netlist: $(CELL_MODELS)
	@status=0; $(foreach test,$(CLEAR_NETLIST_TESTS),( $(call clear_run,netlist,$(test),$(CLEAR_NETLIST_FILES)) ) || status=1;) exit $$status

# CLEAR WORDS DURING A STREAM
# The result stream must keep one beat a cycle while clear-only and rejected words arrive, on the
# RTL and the final netlists.
.PHONY: check-clear-throughput
check-clear-throughput: $(CELL_MODELS)
	@status=0; $(foreach test,$(CLEAR_THROUGHPUT_TESTS),( $(call clear_run,rtl,$(test),$(CLEAR_RTL_FILES)) ) || status=1; \
		( $(call clear_run,netlist,$(test),$(CLEAR_NETLIST_FILES)) ) || status=1;) exit $$status

# SELF-TEST ON RELEASE 1.3'S NETLISTS
# Release 1.3 ignores the clear bits, so every run must fail on its netlists.
CLEAR_SELFTEST_NETLISTS ?= ../release_1_3/build/ssa_engine/final.v ../release_1_3/build/ssa_tile/final.v

.PHONY: check-clear-netlist-selftest
check-clear-netlist-selftest: $(CELL_MODELS)
	@status=0; $(foreach test,$(CLEAR_NETLIST_TESTS) $(CLEAR_THROUGHPUT_TESTS),\
		if ( $(call clear_run,selftest,$(test),$(NETLIST_SIM_OPTIONS) $(CELL_MODELS) $(SCAN_MODELS_ssa_engine) $(CLEAR_SELFTEST_NETLISTS)) ) \
			> $(CHECKS_CLEAR)/selftest_$(test).log 2>&1; then \
			echo "$(test): passed on release 1.3's netlists"; status=1; \
		else \
			echo "$(test): fails as it must: $$(grep -m 1 ERROR $(CHECKS_CLEAR)/selftest_$(test).log | cut -c1-140)"; \
		fi;) \
	if [ $$status -eq 0 ]; then echo "check-clear-netlist-selftest: PASS"; else echo "check-clear-netlist-selftest: FAIL"; fi; exit $$status
