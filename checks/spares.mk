.PHONY: check-spares check-spares-selftest

# SPARE CELLS OF EACH LEVEL
# The pool of each final database against its plan in flow/LEVEL. SPARES_PLAN_DIR takes the
# plan files from another folder with the same layout.
SPARES_LEVELS ?= ssa_tile ssa_engine
SPARES_DB_ssa_tile ?= build/ssa_tile/final.odb
SPARES_DB_ssa_engine ?= build/ssa_engine/final.odb
SPARES_PLAN_DIR ?= flow

# $(call spares_env,LEVEL,DATABASE,PLAN FOLDER) sets up one level's run of checks/spares.tcl.
spares_env = LEVEL=$(1) BUILD_DIR=build/$(1) CHECK_DB=$(2) SPARES_PLAN=$(3)/$(1)/spares.tsv \
	SPARES_CLUSTERS=$(3)/$(1)/spare_clusters.tsv
spares_tool = $(PNR) -no_init -no_splash -threads $(THREADS) -exit checks/spares.tcl

# $(call spares_level,LEVEL,DATABASE,PLAN FOLDER) checks one level, with the tool's banner and
# read messages left out of the output.
spares_level = out=$$($(call spares_env,$(1),$(2),$(3)) $(spares_tool) 2>&1); code=$$?; \
	printf '%s\n' "$$out" | grep -v -e '^generated-by' -e '^read ' -e '^\[INFO'; \
	[ $$code -eq 0 ] && printf '%s\n' "$$out" | grep -q '^spares $(1): PASS'

spares_verdict = if [ $$status -eq 0 ]; then echo "check-spares: PASS"; else echo "check-spares: FAIL"; fi; exit $$status

check-spares:
	@status=0; $(foreach level,$(SPARES_LEVELS),( $(call spares_level,$(level),$(SPARES_DB_$(level)),$(SPARES_PLAN_DIR)) ) || status=1;) \
	$(spares_verdict)

# SELF-TEST ON FAULTY DATABASES
# Each case makes one fault in a copy of the level's good database, and the check must fail on
# it with the line named here. The good database must pass first.
SPARES_SELFTEST_LEVEL ?= ssa_tile
SPARES_SELFTEST_DIR ?= build/checks_spares/selftest
SPARES_FAULTS := \
	untied_input:'^FAIL inputs .* is not connected' \
	loaded_output:'^FAIL outputs .* drives .*, which has [0-9]* more pins' \
	missing_cluster:'^FAIL clusters .*cluster .* holds no spare and no tie cell' \
	clocked_flop:'^FAIL inputs .*/CLK is on .*not by a tie cell' \
	in_blockage:'^FAIL blockages .* lies in a placement blockage'

spares_case = ( status=0; ( $(call spares_level,$(SPARES_SELFTEST_LEVEL),$(1),$(2)) ) || status=1; $(spares_verdict) )

check-spares-selftest:
	@folder=$(SPARES_SELFTEST_DIR); rm -rf $$folder; mkdir -p $$folder; status=0; \
	good=$(SPARES_DB_$(SPARES_SELFTEST_LEVEL)); \
	if $(call spares_case,$$good,$(SPARES_PLAN_DIR)) > $$folder/good.log 2>&1 && grep -q '^check-spares: PASS' $$folder/good.log; then \
		echo "good: $$good passes: $$(grep '^---- summary' $$folder/good.log | cut -c18-)"; \
	else \
		echo "good: $$good does not pass"; grep -e '^FAIL' -e 'cannot run' $$folder/good.log | head -5; status=1; \
	fi; \
	for case in $(SPARES_FAULTS); do \
		name=$${case%%:*}; pattern=$${case#*:}; \
		if ! $(call spares_env,$(SPARES_SELFTEST_LEVEL),$$good,$(SPARES_PLAN_DIR)) SPARES_FAULT=$$name \
			SPARES_FAULT_DB=$$folder/$$name.odb $(spares_tool) > $$folder/$$name.make.log 2>&1 || [ ! -f $$folder/$$name.odb ]; then \
			echo "$$name: the fault could not be made"; tail -3 $$folder/$$name.make.log; status=1; continue; \
		fi; \
		echo "$$name: $$(grep -m 1 '^fault' $$folder/$$name.make.log | cut -d' ' -f3-)"; \
		if $(call spares_case,$$folder/$$name.odb,$(SPARES_PLAN_DIR)) > $$folder/$$name.log 2>&1; then \
			echo "$$name: passed its faulty database"; status=1; \
		elif grep -q -e "$$pattern" $$folder/$$name.log; then \
			echo "$$name: fails as it must: $$(grep -m 1 -e "$$pattern" $$folder/$$name.log)"; \
		else \
			echo "$$name: fails, but not with $$pattern"; grep -e '^FAIL' $$folder/$$name.log | head -3; status=1; \
		fi; \
	done; \
	mkdir -p $$folder/no_plan; \
	if $(call spares_case,$$good,$$folder/no_plan) > $$folder/no_plan.log 2>&1; then \
		echo "no_plan: passed without plan files"; status=1; \
	elif grep -q '^FAIL plan .*cannot run: no file' $$folder/no_plan.log; then \
		echo "no_plan: fails as it must: $$(grep -m 1 '^FAIL plan' $$folder/no_plan.log)"; \
	else \
		echo "no_plan: fails, but not on the missing plan"; status=1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "check-spares-selftest: PASS"; else echo "check-spares-selftest: FAIL"; fi; exit $$status
