# HAND-OFF VIEWS
# The engine's flat timing also reads the tile's hand-off netlist and SPEF.
HANDOFF_DIR ?= build/$(LEVEL)/handoff
HANDOFF_TILE_DIR ?= build/ssa_tile/handoff
HANDOFF_WORK ?= build/checks_handoff/$(LEVEL)
HANDOFF_PARTS ?= sdc liberty lef
HANDOFF_MODES ?= func shift
HANDOFF_CORNER ?= SS
HANDOFF_CASES := tests/cases/handoff

.PHONY: check-handoff check-handoff-all check-handoff-selftest handoff-cases

check-handoff:
	@python3 checks/handoff.py --level $(LEVEL) --dir $(HANDOFF_DIR) --tile-dir $(HANDOFF_TILE_DIR) \
		--work $(HANDOFF_WORK) --sta "$(FLAT_STA)" --parts "$(HANDOFF_PARTS)" --modes "$(HANDOFF_MODES)" --corner $(HANDOFF_CORNER)

# SELF-TEST ON BAD INPUTS
# Each case is a small tile whose hand-off folder holds one bad file among good ones, and the
# check must fail on it with the line named here.
HANDOFF_SELFTEST := build/checks_handoff/selftest

# $(call handoff_case,NAME,PART,FILES AS SOURCE:TARGET,EXPECTED LINE)
handoff_case = folder=$(HANDOFF_SELFTEST)/$(1); rm -rf $$folder; mkdir -p $$folder/in; \
	for pair in $(3); do cp $(HANDOFF_CASES)/$${pair%%:*} $$folder/in/$${pair\#*:}; done; \
	if $(MAKE) --no-print-directory check-handoff LEVEL=ssa_tile HANDOFF_DIR=$$folder/in HANDOFF_WORK=$$folder \
		HANDOFF_PARTS=$(2) HANDOFF_MODES=func > $$folder/check.log 2>&1; then \
		echo "$(1): passed its bad input"; status=1; \
	elif grep -q -e '$(4)' $$folder/check.log; then \
		echo "$(1): failed on its bad input, as it must: $$(grep -m 1 -e '$(4)' $$folder/check.log)"; \
	else \
		echo "$(1): failed on its bad input, but not with '$(4)'"; tail -5 $$folder/check.log; status=1; \
	fi;

check-handoff-selftest:
	@status=0; \
	$(call handoff_case,sdc,sdc,case_tile.v:final.v missing_port_func.sdc:ssa_tile_func.sdc,^handoff ssa_tile sdc func: FAIL.*not found) \
	$(call handoff_case,liberty,liberty,case_tile.v:final.v case_tile.spef:ssa_tile_SS.spef case_func.sdc:ssa_tile_func.sdc \
		shifted_SS.lib:ssa_tile_SS.lib,^handoff ssa_tile liberty SS: FAIL.*worst act_in\[0\] setup) \
	$(call handoff_case,hold,liberty,case_tile.v:final.v case_tile.spef:ssa_tile_SS.spef case_func.sdc:ssa_tile_func.sdc \
		shifted_hold_SS.lib:ssa_tile_SS.lib,^handoff ssa_tile liberty SS: FAIL.*worst act_in\[0\] hold) \
	$(call handoff_case,early_output,liberty,case_tile.v:final.v case_tile.spef:ssa_tile_SS.spef case_func.sdc:ssa_tile_func.sdc \
		shifted_early_output_SS.lib:ssa_tile_SS.lib,^handoff ssa_tile liberty SS: FAIL.*worst act_out\[0\] clock-to-output min) \
	$(call handoff_case,lef,lef,wrong_side.lef:ssa_tile.lef,^handoff ssa_tile lef: FAIL.*act_in\[0\] on east edge) \
	if [ $$status -eq 0 ]; then echo "check-handoff-selftest: PASS"; else echo "check-handoff-selftest: FAIL"; fi; exit $$status

# The shifted Liberty files are generated: the case's own view, with one arc moved.
handoff-cases:
	@mkdir -p $(HANDOFF_SELFTEST)
	HANDOFF_CASES=$(HANDOFF_CASES) HANDOFF_OUT=$(HANDOFF_SELFTEST) $(call pnr_run,$(HANDOFF_CASES)/case_views.tcl,$(HANDOFF_SELFTEST)/case_views.log) \
		|| (tail -20 $(HANDOFF_SELFTEST)/case_views.log; exit 1)
	python3 $(HANDOFF_CASES)/shift_arc.py $(HANDOFF_SELFTEST)/case_SS.lib 'act_in[0]' setup -10 > $(HANDOFF_CASES)/shifted_SS.lib
	python3 $(HANDOFF_CASES)/shift_arc.py $(HANDOFF_SELFTEST)/case_SS.lib 'act_in[0]' hold -10 > $(HANDOFF_CASES)/shifted_hold_SS.lib
	python3 $(HANDOFF_CASES)/shift_arc.py $(HANDOFF_SELFTEST)/case_SS.lib 'act_out[0]' early_output -10 > $(HANDOFF_CASES)/shifted_early_output_SS.lib

# BOTH LEVELS AT EVERY CORNER
check-handoff-all:
	@status=0; for level in ssa_tile ssa_engine; do for corner in SS TT FF; do \
		$(MAKE) --no-print-directory check-handoff LEVEL=$$level HANDOFF_CORNER=$$corner \
			HANDOFF_WORK=build/checks_handoff/$${level}_$$corner || status=1; \
	done; done; exit $$status
