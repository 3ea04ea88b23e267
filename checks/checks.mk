# PROJECT CHECKS
# Targets that the sign-off command does not measure. Each check prints its figures and PASS or
# FAIL, and fails when it cannot run.
CHECK_LEVELS ?= ssa_tile ssa_engine
CHECK_STAGE ?= place

.PHONY: check-layout check-lef-unchanged check-targets check-start check-utilization check-channels check-slvt check-hold check-ir check-selftest ir-feed

# $(call layout_check,LEVEL,DATABASE,SCRIPT) runs a check script in the layout tool, with the
# tool's own banner and read messages left out of the output.
layout_check = out=$$(LEVEL=$(1) BUILD_DIR=build/$(1) CHECK_DB=$(2) $(PNR) -no_init -no_splash -threads $(THREADS) \
	-exit checks/$(3) 2>&1); code=$$?; printf '%s\n' "$$out" | grep -v -e '^generated-by' -e '^read ' -e '^\[INFO'; exit $$code

check-layout:
	$(MAKE) -k check-targets check-start check-utilization check-channels check-slvt check-hold check-ir

# FLOORPLAN AND SCAN, ON THE PLACED DATABASE OF EACH LEVEL
CHECK_DB_ssa_tile ?= build/ssa_tile/$(CHECK_STAGE).odb
CHECK_DB_ssa_engine ?= build/ssa_engine/$(CHECK_STAGE).odb
check-targets:
	@status=0; $(foreach level,$(CHECK_LEVELS),( $(call layout_check,$(level),$(CHECK_DB_$(level)),targets.tcl) ) || status=1;) exit $$status

# START UTILIZATION OF THE TILE, FROM ITS FLOORPLAN FIGURES OR THE FLOW'S SIZING
check-start:
	@$(call layout_check,ssa_tile,,start.tcl)

UTILIZATION_STAGES ?= place final
check-utilization:
	@status=0; for stage in $(UTILIZATION_STAGES); do \
		( $(call layout_check,ssa_tile,build/ssa_tile/$$stage.odb,utilization.tcl) ) || status=1; \
	done; exit $$status

CHANNELS_DB ?= build/ssa_engine/place.odb
check-channels:
	@$(call layout_check,ssa_engine,$(CHANNELS_DB),channels.tcl)

# CELLS OF THE FINAL NETLISTS, PER LEVEL AND FOR THE WHOLE ENGINE
check-slvt:
	@python3 checks/slvt_share.py build/ssa_tile/final.v build/ssa_engine/final.v

check-hold:
	@python3 checks/hold_buffers.py build/ssa_tile/final.v build/ssa_engine/final.v

# PINS AND OUTLINE OF A CHANGED LAYOUT
# Each level's abstract, as the flow writes it and as it is handed off, against that of the
# release it changed: release 1.1's engine against release 1.0.2's, and the engines of releases
# 1.2, 1.3 and 1.4 against release 1.1's and their tiles against release 1.0.2's. Release 1.5's
# new layout keeps release 1.4's abstracts at both levels, and its tile's are release 1.0.2's.
# Pairs are START:CHANGED.
LEF_PAIRS_1.1 = $(foreach file,ssa_engine.lef ssa_engine_abstract.lef,$(ECO_START)/$(file):build/ssa_engine/$(file))
LEF_PAIRS_1.2 = $(foreach file,ssa_engine.lef ssa_engine_abstract.lef,$(ECO_HOME)/build/release_1_1/build/ssa_engine/$(file):build/ssa_engine/$(file)) \
	$(foreach file,ssa_tile.lef ssa_tile_abstract.lef,$(ECO_HOME)/build/ssa_tile/$(file):build/ssa_tile/$(file))
LEF_PAIRS_1.3 = $(LEF_PAIRS_1.2)
LEF_PAIRS_1.4 = $(LEF_PAIRS_1.2)
LEF_PAIRS_1.5 = $(foreach level,ssa_engine ssa_tile,$(foreach file,$(level).lef $(level)_abstract.lef,\
	$(ECO_HOME)/build/release_1_4/build/$(level)/$(file):build/$(level)/$(file)))
LEF_PAIRS ?= $(LEF_PAIRS_$(RELEASE))
check-lef-unchanged:
	@status=0; [ -n "$(strip $(LEF_PAIRS))" ] || { echo "check-lef-unchanged: FAIL, no pairs for release $(RELEASE)"; exit 1; }; \
	for pair in $(LEF_PAIRS); do \
		echo "$${pair#*:}:"; python3 checks/lef_same.py $${pair%%:*} $${pair#*:} || status=1; \
	done; exit $$status

# IR DROP OF BOTH LEVELS, FROM THEIR SIGN-OFF REPORTS
SIGNOFF_REPORTS ?= build/signoff
check-ir:
	@python3 checks/ir_sum.py $(SIGNOFF_REPORTS)/ssa_tile/report.json $(SIGNOFF_REPORTS)/ssa_engine/report.json

# FEED PITCH OF THE ENGINE'S M9 STRAPS
# Drop of the engine's grid with feed points at each pitch along every M9 strap, from a grid
# analysis on the routed DEF, not from sign-off. The feed pins feeds each strap over its whole
# length, as sign-off does, and must give sign-off's figure. bumps50 is a 50 um bump grid, P is a
# point every P um, P@O the same moved O um along, and cK a point on every Kth crossing with an M8
# strap of the rail (cK@J from crossing J).
IR_FEED_LAYOUT ?= build/ssa_engine/final.def
IR_FEED_TILE_VIEWS ?= build/ssa_tile
IR_FEED_POWER ?= $(SIGNOFF_REPORTS)/ssa_engine/power/instances.tsv
IR_FEED_ENGINE_REPORT ?= $(SIGNOFF_REPORTS)/ssa_engine/report.json
IR_FEED_TILE_REPORT ?= $(SIGNOFF_REPORTS)/ssa_tile/report.json
IR_FEED_FEEDS ?= pins bumps50 50 40 30 25 25@6.25 25@12.5 25@18.75 20 20@5 20@10 20@15 15 15@3.75 15@7.5 15@11.25 \
	10 10@2.5 10@5 10@7.5 5 5@2.5 c1 c2 c2@1 c3 c3@1 c3@2 c4 c4@1 c4@2 c4@3 c5
IR_FEED_OUT ?= build/ir_feed

ir-feed:
	@rm -rf $(IR_FEED_OUT)
	@python3 checks/ir_feed.py --tool "$(IR_FEED_TOOL)" --layout $(IR_FEED_LAYOUT) --tile-views $(IR_FEED_TILE_VIEWS) \
		--power $(IR_FEED_POWER) --engine-report $(IR_FEED_ENGINE_REPORT) --tile-report $(IR_FEED_TILE_REPORT) \
		--limits signoff/ssa_engine.limits.toml --feeds "$(IR_FEED_FEEDS)" --out $(IR_FEED_OUT)

# Every check must fail on its bad case in tests/cases/checks and pass on its clean one.
check-selftest:
	@PNR="$(PNR)" THREADS=$(THREADS) sh checks/selftest.sh

# EARLIER RELEASES
# The finished DEFs of releases 1.0.2 to 1.4, as this checkout builds them, against those of their
# release runs. The self-test changes one recorded hash and must see the check fail.
RELEASE_DEFS ?= runs/release_defs.tsv
.PHONY: check-release-builds check-release-builds-selftest
check-release-builds:
	@python3 checks/release_defs.py $(RELEASE_DEFS)

check-release-builds-selftest:
	@folder=build/checks_release_defs; mkdir -p $$folder; \
	awk -F'\t' 'BEGIN {OFS = FS} !/^#/ && !done {$$3 = (substr($$3, 1, 1) == "0" ? "1" : "0") substr($$3, 2); done = 1} {print}' \
		$(RELEASE_DEFS) > $$folder/bad.tsv; \
	if python3 checks/release_defs.py $$folder/bad.tsv > $$folder/bad.log; then \
		echo "check-release-builds-selftest: FAIL, a changed hash passed"; exit 1; \
	fi; \
	grep -m 1 '^FAIL' $$folder/bad.log; echo "check-release-builds-selftest: PASS"
