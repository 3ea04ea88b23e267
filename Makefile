LEVEL   ?= ssa_tile
THREADS ?= 4
LEVELS  := ssa_tile ssa_engine
CORNERS := SS TT FF

BUILD := build/$(LEVEL)
LOGS  := $(BUILD)/logs

export LEVEL THREADS
export BUILD_DIR := $(BUILD)

include tools/tools.mk
include tools/metal.mk
-include checks/checks.mk
-include checks/checks_b.mk
-include checks/ci.mk
-include checks/handoff.mk
-include checks/function.mk
-include checks/spares.mk
-include checks/clear.mk
-include checks/masks.mk

STAGES := floorplan place cts groute droute eco finish

# RELEASES
# Release 1.0.2's RTL and scripts stay as they are, so that make rebuilds its layout in
# build/ssa_engine. Release 1.1 changes that layout by a functional ECO. eco/release_1_1.patch
# holds the RTL and test change, which make applies to a copy of rtl/, tb/ and model/ in
# build/release_1_1, where every other entry links back to this checkout. Release 1.1 is made in
# that copy with RELEASE=1.1: its own build/ holds the engine, whose one stage (change) brings
# the copy's synthesized netlist into release 1.0.2's finished layout, and links to this
# checkout's tile, which both releases share.
#
# Release 1.2 recovers power with release 1.1's function. It is made in a copy of its own,
# build/release_1_2, with the same patch, where RELEASE=1.2 runs the whole flow at both levels
# with the settings of flow/LEVEL/release_1_2.tcl on top of the level's own.
#
# Release 1.3 adds a pool of spare cells to release 1.2's finished layouts at both levels. It is
# made in build/release_1_3, with the same patch, where RELEASE=1.3 runs one stage (spares) on
# release 1.2's finished database of the level, with the settings of flow/LEVEL/release_1_3.tcl.
#
# Release 1.4 adds per-flag clears of the sticky status flags to release 1.3's engine in metal only.
# eco/release_1_4.patch holds its RTL, model and bench change, which make applies on top of release
# 1.1's in build/release_1_4. There RELEASE=1.4 synthesizes the top with release 1.2's settings and
# runs one stage (metal) on release 1.3's finished engine: the change between release 1.2's and
# release 1.4's synthesized tops, made on release 1.3's spare cells with new wires and vias only.
# Its tile is release 1.3's, copied from release 1.3's copy.
#
# Release 1.5 is the 1.50 GHz grade of release 1.4's function: a new layout of both levels at a
# 667 ps core period. It is made in build/release_1_5 with release 1.4's patches and
# eco/release_1_5.patch where it exists, and with the constraints of constraints/release_1_5,
# which the copy links as its constraints/. RELEASE=1.5 runs the whole flow at both levels with
# the settings of flow/LEVEL/release_1_5.tcl, and puts the spare pool in between the routed ECO
# and the fill.
RELEASE ?= 1.0.2
ECO_COPIED := rtl tb model
ECO_COPY := build/release_1_1
ECO_PATCHES := eco/release_1_1.patch
ifeq ($(RELEASE),1.4)
ECO_COPY := build/release_1_4
ECO_PATCHES := eco/release_1_1.patch eco/release_1_4.patch
ECO_HOME := $(realpath $(dir $(realpath Makefile)))
export FLOW_VARIANT := release_1_2
export METAL_START := $(ECO_HOME)/build/release_1_3/build/ssa_engine
export METAL_OLD_SYNTH := $(ECO_HOME)/build/release_1_2/build/ssa_engine/synth.v
ifeq ($(LEVEL),ssa_engine)
STAGES := metal
endif
CHECK_DB_ssa_tile := build/ssa_tile/final.odb
CHECK_DB_ssa_engine := build/ssa_engine/final.odb
CHANNELS_DB := build/ssa_engine/final.odb
UTILIZATION_STAGES := final
SPARES_USED_ssa_engine := build/ssa_engine/reports/metal_spares.tsv
endif
ifeq ($(RELEASE),1.5)
ECO_COPY := build/release_1_5
ECO_PATCHES := eco/release_1_1.patch eco/release_1_4.patch $(wildcard eco/release_1_5.patch)
ECO_HOME := $(realpath $(dir $(realpath Makefile)))
export FLOW_VARIANT := release_1_5
export SPARES_START :=
STAGES := floorplan place cts groute droute eco spares finish
ifeq ($(LEVEL),ssa_engine)
export PIN_START_LEF := $(ECO_HOME)/build/release_1_1/build/ssa_engine/ssa_engine.lef
endif
endif
ifeq ($(RELEASE),1.3)
ECO_COPY := build/release_1_3
ECO_HOME := $(realpath $(dir $(realpath Makefile)))
export FLOW_VARIANT := release_1_3
export SPARES_START := $(ECO_HOME)/build/release_1_2/build/$(LEVEL)
VARIANT_FILES := flow/$(LEVEL)/release_1_2.tcl
STAGES := spares
CHECK_DB_ssa_tile := build/ssa_tile/final.odb
CHECK_DB_ssa_engine := build/ssa_engine/final.odb
CHANNELS_DB := build/ssa_engine/final.odb
UTILIZATION_STAGES := final
endif
ifeq ($(RELEASE),1.2)
ECO_COPY := build/release_1_2
ECO_HOME := $(realpath $(dir $(realpath Makefile)))
export FLOW_VARIANT := release_1_2
# Release 1.2's engine keeps release 1.1's pins, built in this checkout's copy of release 1.1.
ifeq ($(LEVEL),ssa_engine)
export PIN_START_LEF := $(ECO_HOME)/build/release_1_1/build/ssa_engine/ssa_engine.lef
endif
endif
# Release 1.2's tile layout reads the activity of the bench's workload run (see the power trial
# below), and so may synthesis.
RELEASE_INPUTS_1.2 := build/power/workload.vcd
RELEASE_INPUTS_1.3 := build/power/workload.vcd
RELEASE_INPUTS_1.4 := build/power/workload.vcd
RELEASE_INPUTS_1.5 := build/power/workload.vcd
RELEASE_INPUTS := $(RELEASE_INPUTS_$(RELEASE))
ifeq ($(RELEASE),1.1)
ECO_HOME := $(realpath $(dir $(realpath Makefile)))
ECO_START := $(ECO_HOME)/build/ssa_engine
export CHANGE_START := $(ECO_START)

# The engine of release 1.1 has no placement stage of its own, and its floorplan and scan
# targets are checked on the finished database.
CHECK_DB_ssa_engine := build/ssa_engine/final.odb
CHANNELS_DB := build/ssa_engine/final.odb
ifeq ($(LEVEL),ssa_engine)
STAGES := change
endif
endif

.PHONY: all synth $(STAGES) views gds picture pictures handoff clean eco-copy power-trial power-units FORCE
.DELETE_ON_ERROR:

all: handoff

# LEVEL INPUTS
# Levels listed here are hardened first, and their views join this level's inputs.
BELOW_ssa_engine := ssa_tile
BELOW := $(BELOW_$(LEVEL))

# Macros of a level add their LEF and GDS here. The kit's memories have no layout, so their
# abstracts stand in the GDS.
GDS_LEFS_ssa_engine := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_256x256.lef fakeram_256x64.lef fakeregfile_128x64.lef)
GDS_EMPTY_ssa_engine := fake*
BELOW_FILES := $(foreach level,$(BELOW),$(addprefix build/$(level)/$(level),.lef .gds $(CORNERS:%=_%.lib)))

RTL := $(sort $(wildcard rtl/*.v rtl/*.sv))
LIB := flow/lib/kit.tcl flow/lib/common.tcl flow/lib/scan.tcl $(RELEASE_INPUTS)
SDC := $(wildcard constraints/$(LEVEL)_*.sdc)
SETUP := flow/$(LEVEL)/setup.tcl $(TOOL_FILES) $(if $(FLOW_VARIANT),flow/$(LEVEL)/$(FLOW_VARIANT).tcl) $(VARIANT_FILES)

INPUTS_synth     := $(RTL) $(SDC) $(SETUP) flow/lib/kit.tcl $(BELOW_FILES) $(RELEASE_INPUTS)
INPUTS_floorplan := $(BUILD)/synth.v $(LIB) $(SDC) $(SETUP) flow/lib/floorplan.tcl $(PIN_START_LEF) \
                    $(wildcard $(addprefix flow/$(LEVEL)/,floorplan.tcl pins.tcl pdn.tcl macros.tcl)) $(BELOW_FILES)
INPUTS_place     := $(BUILD)/floorplan.odb $(LIB) $(SDC) $(SETUP) flow/lib/place.tcl
INPUTS_cts       := $(BUILD)/place.odb $(LIB) $(SDC) $(SETUP) flow/lib/cts.tcl flow/lib/recover.tcl flow/$(LEVEL)/clock.tcl
INPUTS_groute    := $(BUILD)/cts.odb $(LIB) $(SDC) $(SETUP) flow/lib/groute.tcl
INPUTS_droute    := $(BUILD)/groute.odb $(LIB) $(SDC) $(SETUP) flow/lib/droute.tcl
INPUTS_eco       := $(BUILD)/droute.odb $(LIB) $(SDC) $(SETUP) flow/lib/eco.tcl flow/$(LEVEL)/eco.tcl
INPUTS_finish    := $(BUILD)/eco.odb $(LIB) $(SDC) $(SETUP) flow/lib/finish.tcl
INPUTS_change    := $(ECO_START)/finish.odb $(ECO_START)/synth.v $(BUILD)/synth.v $(LIB) $(SDC) $(SETUP) \
                    flow/lib/change.tcl flow/lib/change_patch.py $(wildcard flow/$(LEVEL)/change.tcl) $(BELOW_FILES)
SPARE_PLAN       := flow/$(LEVEL)/spares.tsv flow/$(LEVEL)/spare_clusters.tsv
INPUTS_spares    := $(SPARES_START)/finish.odb $(LIB) $(SDC) $(SETUP) flow/lib/spares.tcl $(SPARE_PLAN) $(BELOW_FILES)
INPUTS_metal_synth := $(INPUTS_synth) flow/$(LEVEL)/metal_cells.txt $(SYNTH_METAL_FILES)
INPUTS_metal     := $(METAL_START)/finish.odb $(METAL_OLD_SYNTH) $(BUILD)/synth.v $(BUILD)/metal_synth/synth.v $(LIB) $(SDC) \
                    $(SETUP) flow/lib/metal.tcl flow/lib/change_patch.py flow/lib/spare_map.py flow/lib/metal_plan.py \
                    flow/lib/rerouted_nets.py $(SPARE_PLAN) $(BELOW_FILES)
INPUTS_views     := $(BUILD)/finish.odb $(LIB) $(SDC) $(SETUP) flow/lib/views.tcl flow/lib/tables.tcl \
                    flow/lib/constraint_tables.py
ifeq ($(RELEASE),1.5)
SPARE_PLAN       := flow/$(LEVEL)/spares_1_5.tsv flow/$(LEVEL)/spare_clusters_1_5.tsv
INPUTS_spares    := $(BUILD)/eco.odb $(LIB) $(SDC) $(SETUP) flow/lib/spares.tcl $(SPARE_PLAN) $(BELOW_FILES)
INPUTS_finish    := $(BUILD)/spares.odb $(LIB) $(SDC) $(SETUP) flow/lib/finish.tcl
endif
INPUTS_gds       := $(BUILD)/finish.def flow/lib/merge_gds.py $(GDS_LEFS_$(LEVEL)) $(GDS_FILES_$(LEVEL))

# CONTENT STAMPS
# A stamp holds the hash of a step's inputs and is rewritten only when the hash changes, so a
# step runs again when an input's content changes and never for a date alone.
$(BUILD)/%.stamp: FORCE
	@mkdir -p $(LOGS)
	@sha256sum $(INPUTS_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(foreach stage,synth metal_synth $(STAGES) views gds,$(eval $(BUILD)/$(stage).stamp: $(INPUTS_$(stage))))

# SYNTHESIS
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(call synth_run,$(LOGS)/synth.log) || (tail -20 $(LOGS)/synth.log; exit 1)
	@grep -h -i -E '^ *(cells|area|registers|wns|tns)' $(BUILD)/synth.rpt || true

# A metal-only change is mapped onto the spare pool's kinds by a synthesis of its own, of which only
# the changed registers' cones are taken.
$(BUILD)/metal_synth/synth.v: $(BUILD)/metal_synth.stamp
	BUILD_DIR=$(BUILD)/metal_synth SYNTH_ONLY_CELLS=flow/$(LEVEL)/metal_cells.txt $(call synth_metal_run,$(LOGS)/metal_synth.log) || (tail -20 $(LOGS)/metal_synth.log; exit 1)

# LAYOUT STAGES
# Each stage starts from the database of the stage before it and saves its own odb and def.
define stage_rule
$(1): $(BUILD)/$(1).odb
$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	$$(call pnr_run,flow/lib/$(1).tcl,$(LOGS)/$(1).log) || (tail -30 $(LOGS)/$(1).log; exit 1)
	@cat $(BUILD)/reports/$(1).stats
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(stage))))

$(BUILD)/finish.def: $(BUILD)/finish.odb

# FUNCTIONAL ECO
# The change stage also writes its database as the finished one, which views, GDS and hand-off
# read. Release 1.0.2's layout is made by this checkout's own make call.
ifeq ($(RELEASE)-$(LEVEL),1.1-ssa_engine)
$(BUILD)/finish.odb: $(BUILD)/change.odb
$(ECO_START)/finish.odb $(ECO_START)/synth.v &: FORCE
	$(MAKE) -C $(ECO_HOME) LEVEL=ssa_engine RELEASE=1.0.2 finish
endif

# SPARE CELLS
# The spare stage also writes its database as the finished one. Release 1.2's layout of the level
# is made by its own copy's make call. make spare-plan derives the clusters' centres again from
# that layout, with the pitch and reach of the level's spares.tsv.
ifeq ($(RELEASE),1.3)
$(BUILD)/finish.odb: $(BUILD)/spares.odb
$(SPARES_START)/finish.odb: FORCE
	$(MAKE) -C $(ECO_HOME) eco-copy RELEASE=1.2
	$(MAKE) -C $(ECO_HOME)/build/release_1_2 RELEASE=1.2 LEVEL=$(LEVEL) finish
endif

# METAL-ONLY CHANGE
# The metal stage also writes its database as the finished one. Release 1.3's engine and release
# 1.2's synthesized top are made by their own copies' make calls.
ifeq ($(RELEASE),1.4)
$(BUILD)/finish.odb: $(BUILD)/metal.odb
$(METAL_START)/finish.odb $(METAL_OLD_SYNTH) &: FORCE
	$(MAKE) -C $(ECO_HOME) eco-copy RELEASE=1.3
	$(MAKE) -C $(ECO_HOME)/build/release_1_3 RELEASE=1.3 LEVEL=ssa_engine build/ssa_engine/finish.odb
endif

# make metal-paths (RELEASE=1.4) gives the worst setup slack at SS and hold slack at FF at each
# used spare's output and each rewired register input, on the finished engine and its views' SPEF.
.PHONY: metal-paths
metal-paths: $(BUILD)/views.done
	@for corner in SS FF; do \
		PATHS_CORNER=$$corner $(call pnr_run,flow/lib/metal_paths.tcl,$(LOGS)/metal_paths_$$corner.log) || \
			(tail -20 $(LOGS)/metal_paths_$$corner.log; exit 1); \
		grep -h '^metal_paths' $(LOGS)/metal_paths_$$corner.log; \
	done

# make tap-paths (RELEASE=1.4) sets the start's slack through each net that the change taps
# against release 1.3's: the worst setup slack at SS and hold slack at FF over the start's own
# loads of each net, on both finished engines with their views' extraction.
.PHONY: tap-paths
tap-paths:
	@for corner in SS FF; do \
		for release in 1_3 1_4; do \
			layout=$(if $(filter 1.4,$(RELEASE)),,$(error tap-paths needs RELEASE=1.4))$$( [ $$release = 1_3 ] && echo $(METAL_START) || echo $(CURDIR)/$(BUILD) ); \
			TAP_LAYOUT=$$layout TAP_SPARES=$(BUILD)/reports/metal_spares.tsv TAP_OUT=$(BUILD)/reports/tap_paths_$${release}_$$corner.tsv \
			PATHS_CORNER=$$corner $(call pnr_run,flow/lib/tap_paths.tcl,$(LOGS)/tap_paths_$${release}_$$corner.log) || \
				(tail -20 $(LOGS)/tap_paths_$${release}_$$corner.log; exit 1) || exit 1; \
		done; \
		$(or $(PYTHON_EXE),python3) flow/lib/tap_table.py $$corner $(BUILD)/reports/tap_paths_1_3_$$corner.tsv \
			$(BUILD)/reports/tap_paths_1_4_$$corner.tsv > $(BUILD)/reports/tap_paths_$$corner.txt || exit 1; \
		tail -1 $(BUILD)/reports/tap_paths_$$corner.txt; \
	done

# make spare-reach measures, on the same layout, the wire and cell delays, the reach of a changed
# path and the control logic's kinds from which the plan derives the pool.
.PHONY: spare-plan spare-reach
# Release 1.5 measures the reach on its own finished layout at 667 ps, and plans the clusters on
# its routed ECO's database, the spare stage's start, into flow/LEVEL/spare_clusters_1_5.tsv.
ifeq ($(RELEASE),1.5)
REACH_LAYOUT := $(BUILD)
REACH_TILE_VIEWS := $(CURDIR)/build/ssa_tile
SPARE_PLAN_DB := $(BUILD)/eco.odb
SPARE_PLAN_OUT := flow/$(LEVEL)/spare_clusters_1_5.tsv
SPARE_PLAN_SOURCE := release 1.5's routed layout before the spare stage
else
REACH_LAYOUT := $(SPARES_START)
REACH_TILE_VIEWS := $(ECO_HOME)/build/release_1_2/build/ssa_tile
SPARE_PLAN_DB := $(SPARES_START)/finish.odb
SPARE_PLAN_OUT := flow/$(LEVEL)/spare_clusters.tsv
SPARE_PLAN_SOURCE := release 1.2's finished layout
endif
spare-reach: $(REACH_LAYOUT)/finish.odb
	@mkdir -p build/spare_reach
	BUILD_DIR=$(REACH_LAYOUT) TILE_VIEWS=$(REACH_TILE_VIEWS) REACH_DIR=$(CURDIR)/build/spare_reach/$(LEVEL) \
		$(call pnr_run,flow/lib/spare_reach.tcl,build/spare_reach/$(LEVEL).log) || (tail -20 build/spare_reach/$(LEVEL).log; exit 1)
	@grep -h '^reach' build/spare_reach/$(LEVEL).log | tail -5

spare-plan: $(SPARE_PLAN_DB)
	@mkdir -p $(LOGS)
	SPARE_PLAN_DB=$(SPARE_PLAN_DB) SPARE_CLUSTERS=$(SPARE_PLAN_OUT) SPARE_PLAN_SOURCE="$(SPARE_PLAN_SOURCE)" $(call pnr_run,flow/lib/spare_plan.tcl,$(LOGS)/spare_plan.log) || (tail -20 $(LOGS)/spare_plan.log; exit 1)
	@grep '^spare_plan:' $(LOGS)/spare_plan.log

# SPARE MAPPING
# make spare-map maps a change onto the spare pool of each level's release 1.3 layout, with no
# change to the layout: at the top release 1.1's change (the cells added between release 1.0.2's
# and release 1.1's layouts, located in release 1.3's layout), at the tile the weight-load control
# of the last row taken as new. It writes each change, a table and a summary per level into
# SPARE_MAP_DIR and prints one result line per level. SPARE_MAP_FROM_PLAN=1 takes the pool from
# the plan's clusters instead of the layouts' spares.
SPARE_MAP_DIR ?= build/spare_map
SPARE_MAP_LAYOUTS ?= build/release_1_3/build
SPARE_MAP_FROM_PLAN ?=
SPARE_MAP_KIT := $(FLOW_HOME)/platforms/asap7
SPARE_MAP_LEFS := $(foreach vt,L SL R,--lef $(SPARE_MAP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_MAP_LIBS := $(foreach file,$(wildcard $(SPARE_MAP_KIT)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*),--liberty $(file))
SPARE_MAP_TILE_CONE := --register 'gen_row[7].wpipe_q[64]$$_DFF_P_' --pin 'gen_row[7].u_gate_shadow.u_icg/ENA'
spare_map = python3 flow/lib/spare_map.py $(1) $(SPARE_MAP_LIBS)

.PHONY: spare-map
spare-map:
	@mkdir -p $(SPARE_MAP_DIR)
	$(call spare_map,changed) $(SPARE_MAP_LEFS) --before build/ssa_engine/finish.def \
		--after build/release_1_1/build/ssa_engine/final.def --netlist build/release_1_1/build/ssa_engine/final.v \
		--patch build/release_1_1/build/ssa_engine/change_patch.tcl --pool $(SPARE_MAP_LAYOUTS)/ssa_engine/final.def \
		--out $(SPARE_MAP_DIR)/ssa_engine_change.tsv > $(SPARE_MAP_DIR)/ssa_engine_change.log
	$(call spare_map,cone) --netlist $(SPARE_MAP_LAYOUTS)/ssa_tile/final.v $(SPARE_MAP_TILE_CONE) \
		--out $(SPARE_MAP_DIR)/ssa_tile_change.tsv > $(SPARE_MAP_DIR)/ssa_tile_change.log
	@for level in ssa_tile ssa_engine; do \
		$(call spare_map,assign) $(SPARE_MAP_LEFS) --level $$level --change $(SPARE_MAP_DIR)/$${level}_change.tsv \
			--pool $(SPARE_MAP_LAYOUTS)/$$level/final.def --plan flow/$$level/spares.tsv \
			$(if $(SPARE_MAP_FROM_PLAN),--clusters flow/$$level/spare_clusters.tsv) \
			--out $(SPARE_MAP_DIR)/$$level.tsv --summary $(SPARE_MAP_DIR)/$$level.txt || exit 1; \
		echo; \
	done
	@grep -h '^result' $(SPARE_MAP_DIR)/ssa_tile.txt $(SPARE_MAP_DIR)/ssa_engine.txt

# make spare-rerouted lists, for each level, the existing nets whose wires differ between release
# 1.2's final DEF and release 1.3's, beside the tie nets that the spare stage added.
.PHONY: spare-rerouted
spare-rerouted:
	@for level in ssa_tile ssa_engine; do \
		echo "$$level:"; \
		python3 flow/lib/rerouted_nets.py build/release_1_2/build/$$level/final.def $(SPARE_MAP_LAYOUTS)/$$level/final.def || exit 1; \
	done

# make spare-drc-windows SIGNOFF_REPORTS=DIR says which spare clusters of each level lay in the
# windows that a sign-off run's DRC sampled (DIR/LEVEL/drc), on release 1.3's final DEFs. With
# METAL_DRC_RUNS='DIR ...' it says instead which spares that release 1.4's change used, and which
# nets it changed, lay in the windows of those engine runs (DIR/drc, one seed each) taken together.
# It needs a Python with the klayout module (PYTHON_EXE, or python3).
METAL_DRC_RUNS ?=
METAL_LAYOUT := build/release_1_4/build/ssa_engine
.PHONY: spare-drc-windows
spare-drc-windows:
ifneq ($(METAL_DRC_RUNS),)
	@$(or $(PYTHON_EXE),python3) flow/lib/spare_drc_windows.py --change $(SPARE_MAP_LAYOUTS)/ssa_engine/final.def \
		$(METAL_LAYOUT)/final.def $(METAL_LAYOUT)/reports/metal_spares.tsv $(addsuffix /drc,$(METAL_DRC_RUNS))
else
	@test -n "$(SIGNOFF_REPORTS)" || (echo "spare-drc-windows: set SIGNOFF_REPORTS"; exit 1)
	@for level in ssa_tile ssa_engine; do \
		echo "$$level:"; \
		$(or $(PYTHON_EXE),python3) flow/lib/spare_drc_windows.py $(SIGNOFF_REPORTS)/$$level/drc $(SPARE_MAP_LAYOUTS)/$$level/final.def || exit 1; \
	done
endif

# Release 1.4's tile is a copy of release 1.3's finished tile, refreshed file by file, so that
# sign-off can hold it to release 1.3's final DEF as to a layout of its own.
tile_copy_1_4 = if [ -d $(1) ]; then rm -f $(2) 2>/dev/null; mkdir -p $(2) && rsync -ac --delete $(1)/ $(2)/; fi

# The copy is refreshed at every call, a file only where its content changed, so that a run
# reading it meanwhile sees whole files. Calls on one copy take turns on a lock file beside it,
# since CI's function checks of both levels refresh release 1.4's copy at the same time. make
# eco-copy RELEASE=1.2 makes release 1.2's copy, whose build/ is its own.
eco-copy:
	@mkdir -p $(dir $(ECO_COPY)) && exec 9> $(ECO_COPY).lock && flock 9 && \
	new=$(ECO_COPY).new.$$$$; rm -rf $$new; mkdir -p $$new $(ECO_COPY)/build && \
	cp -r $(ECO_COPIED) $$new/ && for patch in $(ECO_PATCHES); do patch -s -d $$new -p1 < $$patch || { rm -rf $$new; exit 1; }; done && \
	rsync -rlc --delete $(addprefix $$new/,$(ECO_COPIED)) $(ECO_COPY)/; status=$$?; rm -rf $$new; [ $$status -eq 0 ] || exit $$status; \
	for entry in $(filter-out $(ECO_COPIED) build $(if $(filter build/release_1_5,$(ECO_COPY)),constraints),$(wildcard *)); do ln -sfn $(CURDIR)/$$entry $(ECO_COPY)/$$entry || exit 1; done; \
	if [ "$(ECO_COPY)" = build/release_1_1 ]; then ln -sfn $(CURDIR)/build/ssa_tile $(ECO_COPY)/build/ssa_tile || exit 1; fi; \
	if [ "$(ECO_COPY)" = build/release_1_4 ]; then $(call tile_copy_1_4,$(CURDIR)/build/release_1_3/build/ssa_tile,$(ECO_COPY)/build/ssa_tile); fi; \
	if [ "$(ECO_COPY)" = build/release_1_5 ]; then ln -sfn $(CURDIR)/constraints/release_1_5 $(ECO_COPY)/constraints || exit 1; fi

# VIEWS
# One corner a session, or the fast view takes the slow clock-to-output.
views: $(BUILD)/views.done
$(BUILD)/views.done: $(BUILD)/views.stamp
	$(foreach corner,$(CORNERS),VIEW_CORNER=$(corner) $(call pnr_run,flow/lib/views.tcl,$(LOGS)/views_$(corner).log) || (tail -30 $(LOGS)/views_$(corner).log; exit 1);)
	@touch $@

# GDS
GDS_LEFS := $(GDS_LEFS_$(LEVEL)) $(foreach level,$(BELOW),build/$(level)/$(level).lef)
GDS_FILES := $(GDS_FILES_$(LEVEL)) $(foreach level,$(BELOW),build/$(level)/$(level).gds)
gds: $(BUILD)/$(LEVEL).gds
$(BUILD)/$(LEVEL).gds: $(BUILD)/gds.stamp
	klayout -zz -rd def=$(BUILD)/finish.def -rd out=$@ -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_FILES)" -rd empty="$(GDS_EMPTY_$(LEVEL))" \
		-r flow/lib/merge_gds.py > $(LOGS)/gds.log 2>&1 || (tail -20 $(LOGS)/gds.log; exit 1)
	@tail -1 $(LOGS)/gds.log

# PICTURES
# make picture STAGE=place draws that stage's DEF, by the open viewer offscreen.
# PICTURE_HIGHLIGHT='spare_*' draws only the macros and the cells of that name, highlighted.
STAGE ?= finish
PICTURE_WIDTH ?= 1200
PICTURE_HIGHLIGHT ?=
picture: $(BUILD)/$(STAGE).odb
	@mkdir -p $(BUILD)/pictures
	QT_QPA_PLATFORM=offscreen STAGE=$(STAGE) PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_HIGHLIGHT='$(PICTURE_HIGHLIGHT)' openroad -no_init -no_splash \
		-exit flow/lib/picture.tcl > $(LOGS)/picture_$(STAGE).log 2>&1 || (tail -20 $(LOGS)/picture_$(STAGE).log; exit 1)

# POWER TRIAL
# make power-trial STAGE=cts gives the layout tool's power of that stage's database at the typical
# corner, with the activity of the bench's workload run played through its netlist. The run's
# VCD is made from this folder's sources.
POWER_DIR := build/power
POWER_VCD := $(POWER_DIR)/workload.vcd
POWER_SCOPE_ssa_engine := ssa_engine_tb/dut
POWER_SCOPE_ssa_tile := ssa_engine_tb/dut/gen_row[0]/gen_side[0]/u_tile
POWER_FILES = $(RTL) $(sort $(wildcard sim/*.v)) model/ssa_model_pkg.sv tb/ssa_stimulus_pkg.sv tb/ssa_backdoor_pkg.sv tb/ssa_engine_tb.sv

$(POWER_VCD): $(POWER_FILES)
	@mkdir -p $(POWER_DIR)
	$(call bench_vcd,$(POWER_FILES),+test=workload,$@.new,$(POWER_DIR)/workload.log) || (tail -5 $(POWER_DIR)/workload.log; exit 1)
	@grep -q '^BENCH PASS' $(POWER_DIR)/workload.log || (tail -5 $(POWER_DIR)/workload.log; exit 1)
	@mv $@.new $@

power-trial: $(POWER_VCD)
	POWER_STAGE=$(STAGE) POWER_VCD=$(POWER_VCD) POWER_SCOPE='$(POWER_SCOPE_$(LEVEL))' \
		$(call pnr_run,flow/lib/power_trial.tcl,$(LOGS)/power_trial_$(STAGE).log) || (tail -20 $(LOGS)/power_trial_$(STAGE).log; exit 1)
	@tail -1 $(BUILD)/reports/power_trial_$(STAGE).rpt

# POWER BY UNIT
# make power-units SIGNOFF_REPORTS=FOLDER splits the power of the sign-off runs of both levels in
# that folder by unit, the top with the tile's run and the specification's SRAM estimates.
SIGNOFF_REPORTS ?= build/signoff
power-units:
	python3 flow/lib/power_units.py ssa_tile $(SIGNOFF_REPORTS)/ssa_tile
	python3 flow/lib/power_units.py ssa_engine $(SIGNOFF_REPORTS)/ssa_engine --limits signoff/ssa_engine.limits.toml \
		--tile-run $(SIGNOFF_REPORTS)/ssa_tile

# HAND-OFF
# The views stage writes the abstract that is handed off, and a SPEF for the slow and the fast corner.
SPEF_CORNERS := SS FF
handoff: views gds
	rm -rf $(BUILD)/handoff
	mkdir -p $(BUILD)/handoff
	cp $(BUILD)/$(LEVEL).gds $(BUILD)/final.v $(BUILD)/handoff/
	cp $(BUILD)/$(LEVEL)_abstract.lef $(BUILD)/handoff/$(LEVEL).lef
	cp $(foreach corner,$(CORNERS),$(BUILD)/$(LEVEL)_$(corner).lib) $(SPEF_CORNERS:%=$(BUILD)/$(LEVEL)_%.spef) $(SDC) $(BUILD)/handoff/

# PER-LEVEL TARGETS
# make ssa_tile-place is make LEVEL=ssa_tile place.
LEVEL_TARGETS := $(foreach level,$(LEVELS),$(foreach step,synth $(STAGES) views gds picture handoff,$(level)-$(step)))
.PHONY: $(LEVEL_TARGETS) $(LEVELS)
$(LEVEL_TARGETS):
	$(MAKE) LEVEL=$(word 1,$(subst -, ,$@)) $(word 2,$(subst -, ,$@))
$(LEVELS):
	$(MAKE) LEVEL=$@ handoff

# Views of the levels below, brought up to date by their own make call
ifneq ($(BELOW),)
ifeq ($(RELEASE),1.1)
$(BELOW_FILES) &: FORCE
	$(foreach level,$(BELOW),$(MAKE) -C $(ECO_HOME) LEVEL=$(level) views gds;)
else ifeq ($(RELEASE),1.4)
$(BELOW_FILES) &: FORCE
	$(MAKE) -C $(ECO_HOME) eco-copy RELEASE=1.3
	$(foreach level,$(BELOW),$(MAKE) -C $(ECO_HOME)/build/release_1_3 RELEASE=1.3 LEVEL=$(level) views gds;)
	$(foreach level,$(BELOW),$(call tile_copy_1_4,$(ECO_HOME)/build/release_1_3/build/$(level),build/$(level));)
else
$(BELOW_FILES) &: FORCE
	$(foreach level,$(BELOW),$(MAKE) LEVEL=$(level) views gds;)
endif
endif

clean:
	rm -rf $(BUILD)

include flow/power.mk
