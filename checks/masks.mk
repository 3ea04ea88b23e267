.PHONY: check-masks check-masks-selftest

# MASKS OF A METAL-ONLY RELEASE
# Release 1.4 may change only the wiring of release 1.3's engine, so every cell, placement and
# base layer of the two GDS files must be equal. The check needs a Python with the klayout module.
MASKS_OLD ?= build/release_1_3/build/ssa_engine/ssa_engine.gds
MASKS_NEW ?= build/release_1_4/build/ssa_engine/ssa_engine.gds
MASKS_TOP ?= ssa_engine
masks_tool = $(or $(PYTHON_EXE),python3) flow/lib/mask_diff.py

check-masks:
	@$(masks_tool) $(MASKS_OLD) $(MASKS_NEW) --top $(MASKS_TOP)

# SELF-TEST ON FAULTY COPIES
# Each case writes a copy of MASKS_OLD with one change, and the check must give the verdict
# named here. The metal case adds one M4 wire, which a metal-only release may do, so it must pass.
MASKS_SELFTEST_DIR ?= build/checks_masks/selftest
MASKS_CASES := \
	moved:'^mask_diff: FAIL placements differ (1 only in old, 1 only in new); base layers differ' \
	swapped:'^mask_diff: FAIL placements differ (1 only in old, 1 only in new); base layers differ' \
	metal:'^mask_diff: PASS'

masks_compare = $(masks_tool) $(1) $(2) --top $(MASKS_TOP) > $(3) 2>&1

check-masks-selftest:
	@folder=$(MASKS_SELFTEST_DIR); rm -rf $$folder; mkdir -p $$folder; status=0; old=$(MASKS_OLD); \
	if $(call masks_compare,$$old,$$old,$$folder/same.log) && grep -q '^mask_diff: PASS' $$folder/same.log; then \
		echo "same: $$old against itself passes ($$(grep '^mask_diff: compared' $$folder/same.log | cut -d' ' -f2-))"; \
	else \
		echo "same: $$old against itself does not pass"; tail -3 $$folder/same.log; status=1; \
	fi; \
	for case in $(MASKS_CASES); do \
		name=$${case%%:*}; pattern=$${case#*:}; \
		if ! $(masks_tool) --fault $$name $$old $$folder/$$name.gds --top $(MASKS_TOP) > $$folder/$$name.make.log 2>&1; then \
			echo "$$name: the fault could not be made"; tail -3 $$folder/$$name.make.log; status=1; continue; \
		fi; \
		echo "$$name: $$(grep -m 1 '^fault' $$folder/$$name.make.log | cut -d' ' -f3-)"; \
		$(call masks_compare,$$old,$$folder/$$name.gds,$$folder/$$name.log); code=$$?; \
		verdict=$$(tail -1 $$folder/$$name.log); \
		if ! grep -q -e "$$pattern" $$folder/$$name.log; then \
			echo "$$name: wrong verdict: $$verdict"; status=1; \
		elif [ "$${verdict#mask_diff: PASS}" != "$$verdict" ] && [ $$code -ne 0 ]; then \
			echo "$$name: passes but exits $$code"; status=1; \
		elif [ "$${verdict#mask_diff: FAIL}" != "$$verdict" ] && [ $$code -eq 0 ]; then \
			echo "$$name: fails but exits 0"; status=1; \
		else \
			echo "$$name: $$verdict"; grep -e '^differing layers' -e '^highest' $$folder/$$name.log | sed 's/^/    /'; \
		fi; \
		rm -f $$folder/$$name.gds; \
	done; \
	if $(call masks_compare,$$old,$$folder/none.gds,$$folder/none.log); then \
		echo "none: passed without a new GDS"; status=1; \
	else \
		echo "none: $$(tail -1 $$folder/none.log)"; \
	fi; \
	head -c 100000 $$old > $$folder/cut.gds; \
	if $(call masks_compare,$$old,$$folder/cut.gds,$$folder/cut.log); then \
		echo "cut: passed a GDS cut short"; status=1; \
	else \
		echo "cut: $$(tail -1 $$folder/cut.log)"; \
	fi; \
	rm -f $$folder/cut.gds; \
	if [ $$status -eq 0 ]; then echo "check-masks-selftest: PASS"; else echo "check-masks-selftest: FAIL"; fi; exit $$status
