# PROJECT CHECKS
# Targets that the sign-off command does not measure. Each check prints its figures and PASS or
# FAIL, and fails when it cannot run.
CHECK_LEVELS ?= ssa_tile ssa_engine
CHECK_STAGE ?= place

.PHONY: check-layout check-targets check-utilization check-channels check-slvt check-hold check-ir check-selftest

# $(call layout_check,LEVEL,DATABASE,SCRIPT) runs a check script in the layout tool, with the
# tool's own banner and read messages left out of the output.
layout_check = out=$$(LEVEL=$(1) BUILD_DIR=build/$(1) CHECK_DB=$(2) $(PNR) -no_init -no_splash -threads $(THREADS) \
	-exit checks/$(3) 2>&1); code=$$?; printf '%s\n' "$$out" | grep -v -e '^generated-by' -e '^read ' -e '^\[INFO'; exit $$code

check-layout:
	$(MAKE) -k check-targets check-utilization check-channels check-slvt check-hold check-ir

# FLOORPLAN AND SCAN, ON THE PLACED DATABASE OF EACH LEVEL
check-targets:
	@status=0; for level in $(CHECK_LEVELS); do \
		( $(call layout_check,$$level,build/$$level/$(CHECK_STAGE).odb,targets.tcl) ) || status=1; \
	done; exit $$status

check-utilization:
	@status=0; for stage in place final; do \
		( $(call layout_check,ssa_tile,build/ssa_tile/$$stage.odb,utilization.tcl) ) || status=1; \
	done; exit $$status

check-channels:
	@$(call layout_check,ssa_engine,build/ssa_engine/place.odb,channels.tcl)

# CELLS OF THE FINAL NETLISTS, PER LEVEL AND FOR THE WHOLE ENGINE
check-slvt:
	@python3 checks/slvt_share.py build/ssa_tile/final.v build/ssa_engine/final.v

check-hold:
	@python3 checks/hold_buffers.py build/ssa_tile/final.v build/ssa_engine/final.v

# IR DROP OF BOTH LEVELS, FROM THEIR SIGN-OFF REPORTS
SIGNOFF_REPORTS ?= build/signoff
check-ir:
	@python3 checks/ir_sum.py $(SIGNOFF_REPORTS)/ssa_tile/report.json $(SIGNOFF_REPORTS)/ssa_engine/report.json

# Every check must fail on its bad case in tests/cases/checks and pass on its clean one.
check-selftest:
	@PNR="$(PNR)" THREADS=$(THREADS) sh checks/selftest.sh
