# PEAK POWER
# make power-peak gives the engine's power at the typical corner on a bench run that reads and
# writes the accumulator SRAMs, which the workload run never does. The run's VCD is played through
# each level's finished database (final.odb), at the engine's ports for the top and at each of the
# eight tile instances' ports for the tile. The sum adds the tiles to the top, and the
# specification's full-rate SRAM estimates to the SRAMs' Liberty power, as sign-off does.
# PEAK_TEST names the run (make power-peak PEAK_TEST=workload gives the workload's sum). The bench
# runs at the release's period (BENCH_PERIOD_NS).
#
# The rules use the power trial's variables, so this file is read after them.
ifndef POWER_FILES
$(error flow/power.mk is read before the power trial's variables)
endif

PEAK_TEST ?= saturate_ports
PEAK_DIR ?= build/power_peak
PEAK_RUN := $(PEAK_DIR)/$(PEAK_TEST)
PEAK_VCD := $(PEAK_RUN)/bench.vcd
PEAK_LIMITS := signoff/ssa_engine.limits.toml
PEAK_TILES := 0_0 0_1 1_0 1_1 2_0 2_1 3_0 3_1     # tile row and side
PEAK_TILE_REPORTS := $(PEAK_TILES:%=$(PEAK_RUN)/ssa_tile_%.rpt)

peak_tile_scope = $(POWER_SCOPE_ssa_engine)/gen_row[$(word 1,$(subst _, ,$(1)))]/gen_side[$(word 2,$(subst _, ,$(1)))]/u_tile

# $(call peak_trial,LEVEL,SCOPE,REPORT)
peak_trial = LEVEL=$(1) BUILD_DIR=build/$(1) POWER_STAGE=final POWER_VCD=$(PEAK_VCD) POWER_SCOPE='$(2)' POWER_REPORT=$(3) \
	$(call pnr_run,flow/lib/power_trial.tcl,$(3:.rpt=.log)) || (tail -20 $(3:.rpt=.log); exit 1)

.PHONY: power-peak
power-peak: $(PEAK_RUN)/summary.txt
	@cat $<

# BENCH RUN
$(PEAK_VCD): $(POWER_FILES)
	@mkdir -p $(PEAK_RUN)
	$(call bench_vcd,$(POWER_FILES),+test=$(PEAK_TEST) +period_ns=$(BENCH_PERIOD_NS),$@.new,$(PEAK_RUN)/bench.log) || (tail -5 $(PEAK_RUN)/bench.log; exit 1)
	@grep -q '^BENCH PASS' $(PEAK_RUN)/bench.log || (tail -5 $(PEAK_RUN)/bench.log; exit 1)
	@mv $@.new $@

# TRIALS
$(PEAK_RUN)/ssa_engine.rpt: $(PEAK_VCD) build/ssa_engine/final.odb flow/lib/power_trial.tcl
	$(call peak_trial,ssa_engine,$(POWER_SCOPE_ssa_engine),$@)

$(PEAK_RUN)/ssa_tile_%.rpt: $(PEAK_VCD) build/ssa_tile/final.odb flow/lib/power_trial.tcl
	$(call peak_trial,ssa_tile,$(call peak_tile_scope,$*),$@)

# SUM
# The top's logic is its total less the clock tree (the Clock group) and the SRAMs. Its trial
# counts no power inside the tiles, since their Liberty holds none, but keeps the switching of the
# nets that the tiles drive.
define PEAK_SUM
FILENAME == limits && /^macro_mw\./ { split($$1, key, "."); masters[++kinds] = key[2]; estimate[key[2]] = $$3 }
FILENAME == top && $$1 == "Clock" { clock = $$5 * 1e3 }
FILENAME == top && $$1 == "block" && ($$3 in estimate) { liberty[$$3] += $$4; count[$$3]++; srams += $$4 }
FILENAME == top && $$1 == "power_trial" { total = $$3 }
FILENAME != top && FILENAME != limits && $$1 == "power_trial" {
    match(FILENAME, /_[0-9]+_[0-9]+\.rpt$$/)
    split(substr(FILENAME, RSTART + 1, RLENGTH - 5), place, "_")
    tile[++tiles] = sprintf("gen_row[%s]/gen_side[%s]", place[1], place[2])
    tile_mw[tiles] = $$3
    tiles_mw += $$3
}
END {
    if (total == "" || clock == "" || tiles != expected) { print "power-peak: a trial report has no figure"; exit 1 }
    for (k = 1; k <= kinds; k++) if (!(masters[k] in count)) { print "power-peak: no " masters[k] " in the top"; exit 1 }
    row = "%-46s %9.3f\n"
    for (i = 1; i <= tiles; i++) printf row, "tile " tile[i], tile_mw[i]
    printf row, "tiles", tiles_mw
    printf row, "top logic", total - clock - srams
    printf row, "top clock tree", clock
    engine = total + tiles_mw
    for (k = 1; k <= kinds; k++) {
        master = masters[k]
        printf row, sprintf("%s x%d, Liberty", master, count[master]), liberty[master]
        printf row, sprintf("%s x%d, estimate %g mW each", master, count[master], estimate[master]), count[master] * estimate[master]
        engine += count[master] * estimate[master]
    }
    printf row, "engine", engine
}
endef
export PEAK_SUM

$(PEAK_RUN)/summary.txt: $(PEAK_RUN)/ssa_engine.rpt $(PEAK_TILE_REPORTS) $(PEAK_LIMITS)
	@echo "run +test=$(PEAK_TEST): $$(grep -h '^cycles' $(PEAK_RUN)/bench.log)" > $@.new
	@echo "activity $(PEAK_VCD) at $(POWER_SCOPE_ssa_engine) and each tile's scope, typical corner, mW" >> $@.new
	@awk -v top=$< -v limits=$(PEAK_LIMITS) -v expected=$(words $(PEAK_TILES)) "$$PEAK_SUM" \
		$(PEAK_LIMITS) $< $(PEAK_TILE_REPORTS) >> $@.new || (cat $@.new; rm -f $@.new; exit 1)
	@mv $@.new $@
