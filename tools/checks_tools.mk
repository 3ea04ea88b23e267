# FLAT TIMING
# The layout tool links the engine's two netlists only with link_design -hier, and then finds no
# instance for read_spef -path where the tile's instance name holds brackets (STA-0276), so
# OpenSTA times the flat engine. It reads Liberty alone and needs no LEF.
FLAT_STA := sta -no_init -exit

# GRID ANALYSIS OF THE FEED PITCH
# laypnr's analyze_power_grid gives 2.43% on VDD fed at the engine's M9 pins, where sign-off gives
# 1.21%. It puts about twice sign-off's drop on the accumulator SRAMs and half on the tiles.
# OpenROAD, which sign-off runs for its IR check, gives sign-off's figure, so it runs the feed
# study on the DEF. Four sessions, two a rail, run side by side.
IR_FEED_TOOL := openroad -no_init -no_splash -threads 1 -exit

# SIMULATION
# $(call check_sim,TOP,FILES AND OPTIONS,LOG) exits non-zero on $error or a failed assertion.
check_sim = poppy sim $(2) --top $(1) --seed 1 > $(3) 2>&1
NETLIST_SIM_OPTIONS := -nospecify

# The engine bench sets no timescale of its own.
BENCH_SIM_OPTIONS := --timescale 1ns/1ps

# EQUIVALENCE
# $(call equiv_run,FOLDER,TOP,CLOCKS,BLACKBOXES,LIBERTY FILES,RTL FILES); FOLDER/in/net.v must exist.
equiv_run = sh tools/equiv.sh $(1) $(2) "$(3)" "$(4)" "$(5)" $(6)

CHECK_TOOL_FILES := tools/checks_tools.mk tools/equiv.sh tools/proof.sh tools/reset_proof.sh

# ENGINE BENCH IN THE SIMULATOR
# $(call bench_sim,FILES,PLUSARGS,LOG) runs the engine bench in four states with the design's
# time unit, and exits non-zero on $error or a failed assertion.
bench_sim = poppy sim --timescale 1ns/1ps --threads 4 -I tb $(1) --top ssa_engine_tb --seed 1 $(2) > $(3) 2>&1

# PROOFS
# $(call proof_run,FOLDER,NAME,TOP,FILES) proves the assertions of TOP and reaches its covers.
proof_run = sh tools/proof.sh $(1) $(2) $(3) $(4)

# $(call reset_proof_run,FOLDER NAME "RTL" "BOX FILES" "BOX MODULES" MUTATED_FILE PATCH OPTIONS...)
# proves a mutant equal to the design under the specified resets.
reset_proof_run = sh tools/reset_proof.sh $(1)

# $(call bench_vcd,FILES,PLUSARGS,VCD,LOG) runs the engine bench as bench_sim does and dumps the
# design's signals to VCD.
bench_vcd = poppy sim --timescale 1ns/1ps --threads 4 -I tb $(1) --top ssa_engine_tb --seed 1 $(2) -vcd $(3) --public-depth 3 > $(4) 2>&1
