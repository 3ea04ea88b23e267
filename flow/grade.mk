# TIMING GRADE OF A FINISHED BUILD
# The layouts may belong to another build, so both targets only read GRADE_LAYOUT.
ifndef pnr_run
include tools/tools.mk
endif
ifndef FLAT_STA
include tools/checks_tools.mk
endif

THREADS ?= 4
GRADE_LAYOUT ?= build/release_1_4/build
GRADE_OUT ?= build/grade
GRADE_CONSTRAINTS ?= constraints/release_1_5
GRADE_LEVELS ?= ssa_tile ssa_engine
GRADE_CORNERS ?= SS FF
GRADE_SLACK ?= 0

.PHONY: grade-paths grade-flat

# $(call grade_level,LEVEL,CORNER) times one level at one corner. The level's release settings
# are left out, because only its libraries count here.
grade_level = rm -f $(GRADE_OUT)/$(1)_$(2).tsv; GRADE_LAYOUT=$(GRADE_LAYOUT) GRADE_LEVEL=$(1) GRADE_CORNER=$(2) GRADE_SDC=$(GRADE_CONSTRAINTS)/$(1)_func.sdc \
	GRADE_OUT=$(GRADE_OUT) GRADE_SLACK=$(GRADE_SLACK) FLOW_VARIANT= \
	$(call pnr_run,flow/lib/grade_paths.tcl,$(GRADE_OUT)/logs/grade_$(1)_$(2).log) || status=1; \
	grep -h -e '^grade_paths' -e '^Error' $(GRADE_OUT)/logs/grade_$(1)_$(2).log || \
		{ echo "grade_paths $(1) $(2): FAIL, no result in $(GRADE_OUT)/logs/grade_$(1)_$(2).log"; status=1; };

grade-paths:
	@mkdir -p $(GRADE_OUT)/logs; status=0; \
	$(foreach level,$(GRADE_LEVELS),$(foreach corner,$(GRADE_CORNERS),$(call grade_level,$(level),$(corner)))) \
	python3 flow/lib/grade_classes.py \
		$(foreach level,$(GRADE_LEVELS),$(foreach corner,$(GRADE_CORNERS),$(GRADE_OUT)/$(level)_$(corner).tsv)) || status=1; \
	exit $$status

# FLAT ENGINE
# The corners run side by side, about three minutes each.
grade_flat = FLAT_CORNER=$(1) GRADE_OUT=$(GRADE_OUT) GRADE_SLACK=$(GRADE_SLACK) \
	FLAT_TOP_NETLIST=$(GRADE_LAYOUT)/ssa_engine/final.v FLAT_TILE_NETLIST=$(GRADE_LAYOUT)/ssa_tile/final.v \
	FLAT_TOP_SPEF=$(GRADE_LAYOUT)/ssa_engine/ssa_engine_$(1).spef FLAT_TILE_SPEF=$(GRADE_LAYOUT)/ssa_tile/ssa_tile_$(1).spef \
	FLAT_SDC=$(GRADE_CONSTRAINTS)/ssa_engine_func.sdc $(FLAT_STA) flow/lib/grade_flat.tcl > $(GRADE_OUT)/logs/grade_flat_$(1).log 2>&1

grade-flat:
	@mkdir -p $(GRADE_OUT)/logs; status=0; runs=; rm -f $(foreach corner,$(GRADE_CORNERS),$(GRADE_OUT)/flat_$(corner).tsv); \
	$(foreach corner,$(GRADE_CORNERS),( $(call grade_flat,$(corner)) ) & runs="$$runs $$!";) \
	for run in $$runs; do wait $$run || status=1; done; \
	$(foreach corner,$(GRADE_CORNERS),grep -h -e '^grade_flat' -e '^Error' $(GRADE_OUT)/logs/grade_flat_$(corner).log || \
		{ echo "grade_flat $(corner): FAIL, no result in $(GRADE_OUT)/logs/grade_flat_$(corner).log"; status=1; };) \
	python3 flow/lib/grade_classes.py $(foreach corner,$(GRADE_CORNERS),$(GRADE_OUT)/flat_$(corner).tsv) || status=1; \
	exit $$status
