# SETTINGS
CI_DIR := build/ci
CI_LEVELS := ssa_tile ssa_engine
CI_THREADS ?= 4
SIGNOFF_THREADS ?= 8
CI_FUNCTION ?= lock,design,bench,coverage,mutants
CI_SIGNOFF_CORES ?= 4
CI_TAIL ?= 15

# Release 1.1's engine is made and judged in its patched copy (see the Makefile), from release
# 1.0.2's layout in this checkout, and the tiles and engines of releases 1.2 to 1.5 in copies of
# their own. The function checks run on release 1.5's configurations, whose RTL and bench are
# release 1.4's with release 1.5's patch where it exists.
CONFIG_ssa_tile := signoff/ssa_tile_1_5.toml
CONFIG_ssa_engine := signoff/ssa_engine_1_5.toml
COPY_MAKE = $(MAKE) --no-print-directory -C build/release_1_1 RELEASE=1.1
COPY_MAKE_1_2 = $(MAKE) --no-print-directory -C build/release_1_2 RELEASE=1.2
COPY_MAKE_1_3 = $(MAKE) --no-print-directory -C build/release_1_3 RELEASE=1.3
COPY_MAKE_1_4 = $(MAKE) --no-print-directory -C build/release_1_4 RELEASE=1.4
COPY_MAKE_1_5 = $(MAKE) --no-print-directory -C build/release_1_5 RELEASE=1.5

.PHONY: ci ci-selftest ci-tally-case-targets ci-tally-case-start signoff

# $(call missing,TARGET) in a recipe succeeds when no makefile defines TARGET. It is asked only
# of the targets that other makefiles bring.
missing = $(MAKE) --no-print-directory -n $(1) 2>&1 | grep -q "No rule to make target '$(1)'"

# $(call step_runner,FOLDER,PREFIX) defines the shell function step NAME TARGET [VARIABLES]. It
# runs make TARGET into FOLDER/logs/NAME.log, prints one line with the time taken, and adds the
# outcome to FOLDER/results. A check target that no makefile defines fails as missing.
define step_runner
step() { \
	name=$$1; target=$$2; shift 2; log=$(1)/logs/$$name.log; start=$$(date +%s); \
	if [ "$${target#check-}" != "$$target" ] && $(call missing,$$target); then \
		echo "$$target: FAIL, missing: no makefile defines it" > $$log; result=fail; \
	elif $(MAKE) --no-print-directory $$target "$$@" > $$log 2>&1 < /dev/null; then \
		result=pass; \
	else \
		result=fail; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$result $$name $$seconds $$log" >> $(1)/results; \
	printf '$(2): %-4s %-26s %6d s\n' $$result $$name $$seconds; \
}; \
tally() { \
	while read result name seconds log; do \
		if [ $$result = fail ] && grep -q "^$$name " signoff/pending; then \
			sed -i "s|^fail $$name |pending $$name |" $(1)/results; \
			echo "$(2): $$name fails and is listed in signoff/pending"; \
		fi; \
	done < $(1)/results; \
	passed=$$(grep -c '^pass' $(1)/results); failed=$$(grep -c '^fail' $(1)/results); \
	grep '^fail' $(1)/results | while read result name seconds log; do \
		echo "---- $$name ($$log)"; tail -n $(CI_TAIL) $$log; \
	done; \
	echo "$(2): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]; \
};
endef

# CI
# Every step runs even when an earlier one failed. The function checks run beside the flow, and
# the tile's equivalence and early sign-off run while the top is placed and routed.
ci:
	@rm -rf $(CI_DIR)/logs $(CI_DIR)/results; mkdir -p $(CI_DIR)/logs; touch $(CI_DIR)/results; \
	$(call step_runner,$(CI_DIR),ci) \
	step function-ssa_tile ci-function-ssa_tile & \
	step function-ssa_engine ci-function-ssa_engine & \
	step selftest ci-selftest; \
	step pe-operands check-pe-operands; \
	step mutant-proofs check-mutant-proofs; \
	step flow-ssa_tile ci-flow-ssa_tile; \
	step gate-ssa_tile ci-gate-ssa_tile; \
	( step equiv-ssa_tile ci-equiv-ssa_tile; step early-ssa_tile ci-early-ssa_tile ) & \
	step handoff-ssa_tile ci-handoff-ssa_tile; \
	step flow-ssa_engine ci-flow-ssa_engine; \
	step gate-ssa_engine ci-gate-ssa_engine; \
	step equiv-ssa_engine ci-equiv-ssa_engine; \
	step early-ssa_engine ci-early-ssa_engine; \
	step targets check-targets; \
	step start check-start; \
	step flow-release_1_2 ci-flow-release_1_2; \
	step gate-release_1_2 ci-gate-release_1_2; \
	( step equiv-release_1_2 ci-equiv-release_1_2 ) & \
	step early-release_1_2 ci-early-release_1_2; \
	step targets-release_1_2 ci-targets-release_1_2; \
	step flow-release_1_3 ci-flow-release_1_3; \
	step gate-release_1_3 ci-gate-release_1_3; \
	step spares-release_1_3 ci-spares-release_1_3; \
	step flow-release_1_4 ci-flow-release_1_4; \
	step gate-release_1_4 ci-gate-release_1_4; \
	step checks-release_1_4 ci-checks-release_1_4; \
	step flow-release_1_5 ci-flow-release_1_5; \
	step gate-release_1_5 ci-gate-release_1_5; \
	( step equiv-release_1_5 ci-equiv-release_1_5 ) & \
	step early-release_1_5 ci-early-release_1_5; \
	step targets-release_1_5 ci-targets-release_1_5; \
	step start-release_1_5 ci-start-release_1_5; \
	step spares-release_1_5 ci-spares-release_1_5; \
	step check-clear-throughput ci-clear-throughput; \
	wait; \
	tally

# FUNCTION
# Lock, design, bench, coverage and mutant checks of each level
ci-function-%:
	$(MAKE) --no-print-directory eco-copy RELEASE=1.5
	signoff run $(CONFIG_$*) --only $(CI_FUNCTION) -j $(CI_SIGNOFF_CORES) --out build/signoff/ci_$*_bench

# FLOW AT FULL SIZE
# The flow runs through detailed routing and the routed ECO, the scripted stage that mends the
# last misses on the routed database. The top needs the tile's views and GDS, so the tile goes
# on to its hand-off. The engine goes on to release 1.1's functional ECO on its finished layout.
ci-flow-%:
	$(MAKE) LEVEL=$* THREADS=$(CI_THREADS) eco

ci-flow-ssa_engine:
	$(MAKE) LEVEL=ssa_engine THREADS=$(CI_THREADS) finish
	$(MAKE) eco-copy
	$(COPY_MAKE) LEVEL=ssa_engine THREADS=$(CI_THREADS) change

ci-handoff-%:
	$(MAKE) LEVEL=$* THREADS=$(CI_THREADS) handoff

# Release 1.2 at both levels in its copy, the tile to its views and the engine through the
# routed ECO, then the same gate, equivalence, early sign-off and floorplan targets there.
ci-flow-release_1_2:
	$(MAKE) --no-print-directory eco-copy RELEASE=1.2
	$(COPY_MAKE_1_2) LEVEL=ssa_tile THREADS=$(CI_THREADS) handoff
	$(COPY_MAKE_1_2) LEVEL=ssa_engine THREADS=$(CI_THREADS) eco

ci-gate-release_1_2:
	@status=0; $(COPY_MAKE_1_2) ci-gate-ssa_tile || status=1; \
	$(COPY_MAKE_1_2) ci-gate-ssa_engine GATE_DB_ssa_engine=build/ssa_engine/eco.odb || status=1; exit $$status

ci-equiv-release_1_2:
	$(COPY_MAKE_1_2) check-equiv CHECKS_B=$(CURDIR)/$(CI_DIR)/checks_b_1_2 \
		EQUIV_NETLIST_ssa_tile=$(CURDIR)/build/release_1_2/$(CI_DIR)/ssa_tile/eco.v \
		EQUIV_NETLIST_ssa_engine=$(CURDIR)/build/release_1_2/$(CI_DIR)/ssa_engine/eco.v

ci-early-release_1_2:
	@status=0; for level in ssa_tile ssa_engine; do \
		signoff run signoff/$${level}_1_2.toml --early build/release_1_2/build/$$level/place.def \
			--out build/signoff/ci_$${level}_1_2_early || status=1; \
	done; exit $$status

ci-targets-release_1_2:
	@status=0; $(COPY_MAKE_1_2) check-targets || status=1; $(COPY_MAKE_1_2) check-start || status=1; exit $$status

# Release 1.3 adds the spare cells to release 1.2's finished layouts in its own copy. The gate
# judges the changed databases, and the spare check and its self-test read them.
ci-flow-release_1_3:
	$(MAKE) --no-print-directory eco-copy RELEASE=1.3
	$(COPY_MAKE_1_3) LEVEL=ssa_tile THREADS=$(CI_THREADS) views gds
	$(COPY_MAKE_1_3) LEVEL=ssa_engine THREADS=$(CI_THREADS) spares

ci-gate-release_1_3:
	@status=0; $(COPY_MAKE_1_3) ci-gate-ssa_tile GATE_DB_ssa_tile=build/ssa_tile/spares.odb || status=1; \
	$(COPY_MAKE_1_3) ci-gate-ssa_engine GATE_DB_ssa_engine=build/ssa_engine/spares.odb || status=1; exit $$status

ci-spares-release_1_3:
	@status=0; $(COPY_MAKE_1_3) check-spares || status=1; $(COPY_MAKE_1_3) check-spares-selftest || status=1; \
	$(MAKE) --no-print-directory check-release-builds-selftest || status=1; exit $$status

# Release 1.4 wires the flag clears on release 1.3's spare cells of the top in its own copy. The
# gate judges the changed database, and the spare, clear, mask and equivalence checks read it.
ci-flow-release_1_4:
	$(MAKE) --no-print-directory eco-copy RELEASE=1.4
	$(COPY_MAKE_1_3) LEVEL=ssa_engine THREADS=$(CI_THREADS) gds
	$(COPY_MAKE_1_4) LEVEL=ssa_engine THREADS=$(CI_THREADS) gds

ci-gate-release_1_4:
	$(COPY_MAKE_1_4) ci-gate-ssa_engine GATE_DB_ssa_engine=build/ssa_engine/metal.odb

ci-checks-release_1_4:
	@status=0; $(COPY_MAKE_1_4) check-spares || status=1; $(COPY_MAKE_1_4) check-clear-rtl || status=1; \
	$(COPY_MAKE_1_4) check-clear-netlist || status=1; $(COPY_MAKE_1_4) check-clear-netlist-selftest || status=1; \
	$(MAKE) --no-print-directory check-masks || status=1; $(MAKE) --no-print-directory check-masks-selftest || status=1; \
	$(COPY_MAKE_1_4) check-equiv EQUIV_LEVELS=ssa_engine CHECKS_B=$(CURDIR)/$(CI_DIR)/checks_b_1_4 || status=1; exit $$status

# Release 1.5 lays out both levels anew in its own copy at 667 ps, the tile to its hand-off and the
# engine to its finished layout, which the spare and clear checks read. The gate judges the
# finished database of each level, after the spare stage's route and the fill, and the equivalence
# check its netlist. The start utilization is a step of its own, so that its listed miss leaves
# every other floorplan and scan verdict to fail CI.
ci-flow-release_1_5:
	$(MAKE) --no-print-directory eco-copy RELEASE=1.5
	$(COPY_MAKE_1_5) LEVEL=ssa_tile THREADS=$(CI_THREADS) handoff
	$(COPY_MAKE_1_5) LEVEL=ssa_engine THREADS=$(CI_THREADS) finish

ci-gate-release_1_5:
	@status=0; $(COPY_MAKE_1_5) ci-gate-ssa_tile GATE_DB_ssa_tile=build/ssa_tile/final.odb || status=1; \
	$(COPY_MAKE_1_5) ci-gate-ssa_engine GATE_DB_ssa_engine=build/ssa_engine/final.odb || status=1; exit $$status

ci-equiv-release_1_5:
	$(COPY_MAKE_1_5) check-equiv CHECKS_B=$(CURDIR)/$(CI_DIR)/checks_b_1_5 \
		EQUIV_NETLIST_ssa_tile=$(CURDIR)/build/release_1_5/$(CI_DIR)/ssa_tile/eco.v \
		EQUIV_NETLIST_ssa_engine=$(CURDIR)/build/release_1_5/$(CI_DIR)/ssa_engine/eco.v

ci-early-release_1_5:
	@status=0; for level in ssa_tile ssa_engine; do \
		signoff run signoff/$${level}_1_5.toml --early build/release_1_5/build/$$level/place.def \
			--out build/signoff/ci_$${level}_1_5_early || status=1; \
	done; exit $$status

ci-targets-release_1_5:
	$(COPY_MAKE_1_5) check-targets

ci-start-release_1_5:
	$(COPY_MAKE_1_5) check-start

ci-spares-release_1_5:
	$(COPY_MAKE_1_5) check-spares

# Clear words during a stream, in release 1.4's copy and at release 1.5's period in its own
ci-clear-throughput:
	@status=0; $(COPY_MAKE_1_4) check-clear-throughput || status=1; \
	$(COPY_MAKE_1_5) check-clear-throughput || status=1; exit $$status

# FLOW GATE
# The gate judges the routed database and writes its netlist for the equivalence check. It
# passes only with exit 0 and its own PASS line.
flow_gate = env LEVEL=$(1) BUILD_DIR=build/$(1) FLOW_GATE_OUT=$(CI_DIR)/$(1) $(2) \
	$(PNR) -no_init -no_splash -threads $(CI_THREADS) -exit checks/flow_gate.tcl

# The engine's gate judges release 1.1's changed database, with release 1.0.2's settings.
GATE_DB_ssa_tile = build/ssa_tile/eco.odb
GATE_DB_ssa_engine = build/release_1_1/build/ssa_engine/change.odb

ci-gate-%:
	@mkdir -p $(CI_DIR)/$*; rm -f $(CI_DIR)/$*/eco.v; \
	$(call flow_gate,$*,FLOW_GATE_DB=$(GATE_DB_$*) FLOW_GATE_NETLIST=$(CI_DIR)/$*/eco.v) \
		> $(CI_DIR)/$*/gate.log 2>&1; code=$$?; \
	grep -E '^(PASS|FAIL|PENDING|flow_gate) |^\[ERROR' $(CI_DIR)/$*/gate.log; \
	[ $$code -eq 0 ] && grep -q '^flow_gate $*: PASS' $(CI_DIR)/$*/gate.log

# EQUIVALENCE
# The check proves the netlist of the gated database, the last of the CI flow, against the RTL.
ci-equiv-%:
	@$(MAKE) --no-print-directory eco-copy
	@if $(call missing,check-equiv); then \
		$(MAKE) --no-print-directory ci-equiv-missing; \
	else \
		$(COPY_MAKE) check-equiv EQUIV_LEVELS=$* EQUIV_NETLIST_$*=$(CURDIR)/$(CI_DIR)/$*/eco.v CHECKS_B=$(CURDIR)/$(CI_DIR)/checks_b; \
	fi

# Stands in while no makefile defines check-equiv, and fails.
ci-equiv-missing:
	@echo "ci-equiv-missing: FAIL, the equivalence check (make check-equiv) is missing"; exit 1

# EARLY SIGN-OFF ON THE PLACED DEF
ci-early-%:
	signoff run signoff/$*.toml --early build/$*/place.def --out build/signoff/ci_$*_early

# FLOW GATE SELF-TEST
# Each bad case must fail with its own line, and the clean and listed cases must pass. The cases
# are small designs timed by their own SDC at the tile's corners.
GATE_CASES := tests/cases/flow_gate
GATE_SELFTEST := $(CI_DIR)/selftest

# $(call gate_case,NAME,DEF,SDC,PENDING,pass or fail,LINE) runs one case; LINE must be printed.
gate_case = log=$(GATE_SELFTEST)/$(1).log; \
	$(call flow_gate,ssa_tile,BUILD_DIR=$(GATE_SELFTEST) FLOW_GATE_OUT=$(GATE_SELFTEST)/$(1) \
		FLOW_GATE_DB=$(GATE_CASES)/$(2) FLOW_GATE_SDC=$(GATE_CASES)/$(3) FLOW_GATE_PENDING=$(GATE_CASES)/$(4) \
		FLOW_GATE_LEFS=$(GATE_CASES)/gate_block.lef) > $$log 2>&1; code=$$?; \
	line=$$(grep -m 1 -e '$(6)' $$log); \
	if [ $(5) = fail ] && [ $$code -ne 0 ] && [ -n "$$line" ]; then \
		echo "$(1): fails as it must: $$line"; \
	elif [ $(5) = pass ] && [ $$code -eq 0 ] && [ -n "$$line" ]; then \
		echo "$(1): passes as it must: $$line"; \
	else \
		echo "$(1): did not $(5) with '$(6)' (exit $$code)"; grep -E '^(PASS|FAIL|PENDING|flow_gate) ' $$log; status=1; \
	fi;

ci-selftest:
	@rm -rf $(GATE_SELFTEST); mkdir -p $(GATE_SELFTEST); status=0; \
	$(call gate_case,clean,good.def,case_func.sdc,pending_other,pass,^flow_gate ssa_tile: PASS) \
	$(call gate_case,unrouted,unrouted.def,case_func.sdc,pending_other,fail,^FAIL routes: net n3 ) \
	$(call gate_case,short,short.def,case_func.sdc,pending_other,fail,^FAIL drc: Short on M2) \
	$(call gate_case,short_listed,short.def,case_func.sdc,pending_listed,pass,^PENDING drc: Short on M2) \
	$(call gate_case,supply,supply.def,case_func.sdc,pending_other,fail,^FAIL supplies: r2/VDD ) \
	$(call gate_case,macro_outside,macro.def,case_func.sdc,pending_other,fail,^FAIL macros: m0 .* outside the die) \
	$(call gate_case,macro_overlap,macro.def,case_func.sdc,pending_other,fail,^FAIL macros: m1 overlaps m2) \
	$(call gate_case,macro_track,macro.def,case_func.sdc,pending_other,fail,^FAIL macros: m2 pin A .* off the track grid) \
	$(call gate_case,missing_object,good.def,missing_object_func.sdc,pending_other,fail,^FAIL constraints: port .act_in. not found) \
	$(call gate_case,open_output,good.def,open_func.sdc,pending_other,fail,^FAIL constraints: dout: ) \
	$(call gate_case,setup,good.def,slow_func.sdc,pending_other,fail,^FAIL slack: setup/func/SS ) \
	$(call gate_case,setup_listed,good.def,slow_func.sdc,pending_listed,pass,^PENDING slack: setup/func/SS ) \
	$(call gate_case,no_database,missing.def,case_func.sdc,pending_other,fail,cannot run: no file) \
	$(tally_case) \
	if [ $$status -eq 0 ]; then echo "ci-selftest: PASS"; else echo "ci-selftest: FAIL"; fi; exit $$status

# TALLY SELF-TEST
# The floorplan and scan steps of CI and of make signoff fail on a scan and a pin verdict, and the
# start steps on the start utilization. Read against signoff/pending as it stands, the tally must
# fail and show both floorplan and scan steps as failed, whatever the rows of the start list.
TALLY_SELFTEST := $(CI_DIR)/tally_selftest

ci-tally-case-targets:
	@echo "FAIL scan        chain 33 forks after 12 flops"; echo "FAIL pins        3 signal pins off their edge"; exit 1

ci-tally-case-start:
	@echo "FAIL start       the core is kept at 1274 sites by 256 rows, and its cells take 73.0% of it at the floorplan, target 72% at most"; exit 1

tally_case = rm -rf $(TALLY_SELFTEST); mkdir -p $(TALLY_SELFTEST)/logs; touch $(TALLY_SELFTEST)/results; \
	( $(call step_runner,$(TALLY_SELFTEST),tally) \
	  step targets-release_1_5 ci-tally-case-targets; step check-targets ci-tally-case-targets; \
	  step start-release_1_5 ci-tally-case-start; step check-start ci-tally-case-start; \
	  tally ) > $(TALLY_SELFTEST)/tally.log 2>&1; code=$$?; \
	if [ $$code -ne 0 ] && grep -q '^---- targets-release_1_5 ' $(TALLY_SELFTEST)/tally.log \
		&& grep -q '^---- check-targets ' $(TALLY_SELFTEST)/tally.log; then \
		echo "tally: fails as it must: $$(grep -m 1 '^tally: [0-9]* passed' $(TALLY_SELFTEST)/tally.log)"; \
	else \
		echo "tally: did not fail on the floorplan and scan steps (exit $$code)"; grep '^tally: ' $(TALLY_SELFTEST)/tally.log; status=1; \
	fi;

# SIGN-OFF
# Every level is rebuilt from an empty build folder, the tile first since the top takes its
# views: the tile, release 1.0.2's engine to its finished layout, release 1.1's engine in its
# patched copy from that layout, release 1.2's tile and engine in their own copy, release 1.3's
# in theirs, from release 1.2's finished layouts, and release 1.4's engine in its copy, from
# release 1.3's, and release 1.5's tile and engine, laid out anew in their own copy. Release 1.1's
# engine is the reference of the engine's abstract. Release 1.5's configurations then get one
# whole sign-off run at a time, and the project's own checks follow in release 1.5's copy, on its
# layouts and sign-off reports. The mask check compares release 1.3's and 1.4's engines, and the
# finished DEFs of releases 1.0.2 to 1.4 are compared with their release runs. runs/signoff.csv
# holds the figures of the release signed off here, under the level names that every release
# shares, so a sign-off run of an earlier release would fail its record check here, and those
# releases keep their own runs.
SIGNOFF_DIR := build/signoff_run
SIGNOFF_REPORTS_1_5 := build/signoff/release_1_5
SIGNOFF_BUILDS := ssa_tile ssa_engine ssa_engine_1_1 release_1_2 release_1_3 release_1_4 release_1_5
SIGNOFF_CONFIGS := ssa_tile_1_5 ssa_engine_1_5
SIGNOFF_OUT_ssa_tile_1_5 := $(SIGNOFF_REPORTS_1_5)/ssa_tile
SIGNOFF_OUT_ssa_engine_1_5 := $(SIGNOFF_REPORTS_1_5)/ssa_engine
SIGNOFF_CHECKS := check-targets check-start check-utilization check-channels check-slvt check-hold check-ir \
	check-flat-timing check-skew-hier check-scan-shift check-xprop-reset check-saturate-ports check-stored-sets \
	check-pe-operands check-mutant-proofs check-reset-proof-18 check-reset-proof-109 check-equiv check-handoff-all \
	check-handoff-off-grid check-lef-unchanged check-acc-sat-faults check-spares check-clear-rtl check-clear-netlist \
	check-clear-throughput \
	check-masks check-release-builds

signoff:
	@rm -rf $(SIGNOFF_DIR); mkdir -p $(SIGNOFF_DIR)/logs; touch $(SIGNOFF_DIR)/results; \
	$(call step_runner,$(SIGNOFF_DIR),signoff) \
	$(foreach build,$(SIGNOFF_BUILDS),step build-$(build) signoff-build-$(build);) \
	$(foreach config,$(SIGNOFF_CONFIGS),step $(config) signoff-run-$(config);) \
	$(foreach check,$(SIGNOFF_CHECKS),step $(check) signoff-$(check);) \
	tally

signoff-build-ssa_tile:
	$(MAKE) LEVEL=ssa_tile clean
	$(MAKE) LEVEL=ssa_tile THREADS=$(SIGNOFF_THREADS) handoff

signoff-build-ssa_engine:
	$(MAKE) LEVEL=ssa_engine clean
	$(MAKE) LEVEL=ssa_engine THREADS=$(SIGNOFF_THREADS) finish

signoff-build-ssa_engine_1_1:
	$(MAKE) eco-copy
	$(COPY_MAKE) LEVEL=ssa_engine clean
	$(COPY_MAKE) LEVEL=ssa_engine THREADS=$(SIGNOFF_THREADS) handoff

signoff-build-release_1_2:
	$(MAKE) eco-copy RELEASE=1.2
	$(COPY_MAKE_1_2) LEVEL=ssa_tile clean
	$(COPY_MAKE_1_2) LEVEL=ssa_engine clean
	$(COPY_MAKE_1_2) LEVEL=ssa_tile THREADS=$(SIGNOFF_THREADS) handoff
	$(COPY_MAKE_1_2) LEVEL=ssa_engine THREADS=$(SIGNOFF_THREADS) handoff

signoff-build-release_1_3:
	$(MAKE) eco-copy RELEASE=1.3
	$(COPY_MAKE_1_3) LEVEL=ssa_tile clean
	$(COPY_MAKE_1_3) LEVEL=ssa_engine clean
	$(COPY_MAKE_1_3) LEVEL=ssa_tile THREADS=$(SIGNOFF_THREADS) handoff
	$(COPY_MAKE_1_3) LEVEL=ssa_engine THREADS=$(SIGNOFF_THREADS) handoff

signoff-build-release_1_4:
	$(MAKE) eco-copy RELEASE=1.4
	$(COPY_MAKE_1_4) LEVEL=ssa_engine clean
	$(COPY_MAKE_1_4) LEVEL=ssa_engine THREADS=$(SIGNOFF_THREADS) handoff

signoff-build-release_1_5:
	$(MAKE) eco-copy RELEASE=1.5
	$(COPY_MAKE_1_5) LEVEL=ssa_tile clean
	$(COPY_MAKE_1_5) LEVEL=ssa_engine clean
	$(COPY_MAKE_1_5) LEVEL=ssa_tile THREADS=$(SIGNOFF_THREADS) handoff
	$(COPY_MAKE_1_5) LEVEL=ssa_engine THREADS=$(SIGNOFF_THREADS) handoff

signoff-run-%:
	signoff run signoff/$*.toml --out $(SIGNOFF_OUT_$*)

signoff-check-%:
	$(COPY_MAKE_1_5) SIGNOFF_REPORTS=$(CURDIR)/$(SIGNOFF_REPORTS_1_5) check-$*

signoff-check-release-builds:
	$(MAKE) --no-print-directory check-release-builds

signoff-check-masks:
	$(MAKE) --no-print-directory check-masks
