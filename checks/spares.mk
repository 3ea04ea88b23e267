.PHONY: check-spares check-spares-selftest

# SPARE CELLS OF EACH LEVEL
# The pool of each final database against its plan in flow/LEVEL. SPARES_PLAN_DIR takes the
# plan files from another folder with the same layout. SPARES_USED_LEVEL names the table of the
# level's used spares (spare, change_cell, master, pin and net, tab separated, one row a pin).
# Without it every spare of the level must be unused. Release 1.5's pool has a plan of its own
# (spares_1_5.tsv and spare_clusters_1_5.tsv).
SPARES_LEVELS ?= ssa_tile ssa_engine
SPARES_DB_ssa_tile ?= build/ssa_tile/final.odb
SPARES_DB_ssa_engine ?= build/ssa_engine/final.odb
SPARES_PLAN_DIR ?= flow
SPARES_PLAN_SUFFIX_1.5 := _1_5
SPARES_PLAN_SUFFIX ?= $(SPARES_PLAN_SUFFIX_$(RELEASE))

# $(call spares_env,LEVEL,DATABASE,PLAN FOLDER,USED TABLE) sets up one level's run of
# checks/spares.tcl.
spares_env = LEVEL=$(1) BUILD_DIR=build/$(1) CHECK_DB=$(2) SPARES_PLAN=$(3)/$(1)/spares$(SPARES_PLAN_SUFFIX).tsv \
	SPARES_CLUSTERS=$(3)/$(1)/spare_clusters$(SPARES_PLAN_SUFFIX).tsv SPARES_USED=$(4)
spares_tool = $(PNR) -no_init -no_splash -threads $(THREADS) -exit checks/spares.tcl

# $(call spares_level,LEVEL,DATABASE,PLAN FOLDER,USED TABLE) checks one level, with the tool's
# banner and read messages left out of the output.
spares_level = out=$$($(call spares_env,$(1),$(2),$(3),$(4)) $(spares_tool) 2>&1); code=$$?; \
	printf '%s\n' "$$out" | grep -v -e '^generated-by' -e '^read ' -e '^\[INFO'; \
	[ $$code -eq 0 ] && printf '%s\n' "$$out" | grep -q '^spares $(1): PASS'

spares_verdict = if [ $$status -eq 0 ]; then echo "check-spares: PASS"; else echo "check-spares: FAIL"; fi; exit $$status

check-spares:
	@status=0; $(foreach level,$(SPARES_LEVELS),( $(call spares_level,$(level),$(SPARES_DB_$(level)),$(SPARES_PLAN_DIR),$(SPARES_USED_$(level))) ) || status=1;) \
	$(spares_verdict)

# SELF-TEST ON FAULTY DATABASES
# Each case makes one fault in a copy of the level's good database, and the check must fail on
# it with the line named here. The good database must pass first.
#
# The used cases start from a copy in which the spares on one tie net are used (the fault
# used_spares), with the table that it writes. That copy must pass with its table, and the good
# database must fail with it, since those spares are still tied there. A table naming a spare
# that does not exist and a tie cell must fail too.
SPARES_SELFTEST_LEVEL ?= ssa_tile
SPARES_SELFTEST_DIR ?= build/checks_spares/selftest
SPARES_FAULTS := \
	untied_input:'^FAIL inputs .* is not connected' \
	loaded_output:'^FAIL outputs .* drives .*, which has [0-9]* more pins' \
	missing_cluster:'^FAIL clusters .*cluster .* holds no spare and no tie cell' \
	clocked_flop:'^FAIL inputs .*/CLK is on .*not by a tie cell' \
	in_blockage:'^FAIL blockages .* lies in a placement blockage'

SPARES_USED_MISMATCH := '^FAIL used .*/[A-Z0-9]* is on .*, the table wants '
SPARES_STRANGERS := tests/cases/spares/strangers.tsv
SPARES_STRANGER_LINES := '^FAIL used .* does not exist in the database' '^FAIL used .* not a spare of the plan'

spares_case = ( status=0; ( $(call spares_level,$(SPARES_SELFTEST_LEVEL),$(1),$(2),$(3)) ) || status=1; $(spares_verdict) )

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
	used=$$folder/used_spares; \
	if ! $(call spares_env,$(SPARES_SELFTEST_LEVEL),$$good,$(SPARES_PLAN_DIR)) SPARES_FAULT=used_spares \
		SPARES_FAULT_DB=$$used.odb $(spares_tool) > $$used.make.log 2>&1 || [ ! -f $$used.odb ] || [ ! -f $$used.tsv ]; then \
		echo "used_spares: the used database could not be made"; tail -3 $$used.make.log; status=1; \
	else \
		echo "used_spares: $$(grep -m 1 '^fault' $$used.make.log | cut -d' ' -f3-)"; \
		if $(call spares_case,$$used.odb,$(SPARES_PLAN_DIR),$$used.tsv) > $$used.log 2>&1 && grep -q '^PASS used' $$used.log; then \
			echo "used_spares: passes with its table: $$(grep '^PASS used' $$used.log | cut -c18-)"; \
			grep '^---- ties' $$used.log | sed 's/^---- ties */used_spares: tie cells that /'; \
		else \
			echo "used_spares: does not pass with its table"; grep -e '^FAIL' $$used.log | head -5; status=1; \
		fi; \
		if $(call spares_case,$$good,$(SPARES_PLAN_DIR),$$used.tsv) > $$folder/used_mismatch.log 2>&1; then \
			echo "used_mismatch: passed a table that the database does not follow"; status=1; \
		elif grep -q -e $(SPARES_USED_MISMATCH) $$folder/used_mismatch.log; then \
			echo "used_mismatch: fails as it must: $$(grep -m 1 -e $(SPARES_USED_MISMATCH) $$folder/used_mismatch.log)"; \
		else \
			echo "used_mismatch: fails, but not with $(SPARES_USED_MISMATCH)"; grep -e '^FAIL' $$folder/used_mismatch.log | head -3; status=1; \
		fi; \
	fi; \
	if $(call spares_case,$$good,$(SPARES_PLAN_DIR),$(SPARES_STRANGERS)) > $$folder/used_strangers.log 2>&1; then \
		echo "used_strangers: passed $(SPARES_STRANGERS)"; status=1; \
	else \
		for pattern in $(SPARES_STRANGER_LINES); do \
			if grep -q -e "$$pattern" $$folder/used_strangers.log; then \
				echo "used_strangers: fails as it must: $$(grep -m 1 -e "$$pattern" $$folder/used_strangers.log)"; \
			else \
				echo "used_strangers: fails, but not with $$pattern"; status=1; \
			fi; \
		done; \
	fi; \
	mkdir -p $$folder/no_plan; \
	if $(call spares_case,$$good,$$folder/no_plan) > $$folder/no_plan.log 2>&1; then \
		echo "no_plan: passed without plan files"; status=1; \
	elif grep -q '^FAIL plan .*cannot run: no file' $$folder/no_plan.log; then \
		echo "no_plan: fails as it must: $$(grep -m 1 '^FAIL plan' $$folder/no_plan.log)"; \
	else \
		echo "no_plan: fails, but not on the missing plan"; status=1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "check-spares-selftest: PASS"; else echo "check-spares-selftest: FAIL"; fi; exit $$status
