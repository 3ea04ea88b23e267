include = "signoff/ssa_tile.limits.toml"
name = "ssa_tile"
design = "designs/ssa_tile.json"

# Release 1.4 changes only the top, so its tile is release 1.3's, copied file by file into release
# 1.4's copy (the Makefile's eco-copy), whose netlist before layout is release 1.2's.
[files]
synth = "build/release_1_2/build/ssa_tile/synth.v"
def = "build/release_1_4/build/ssa_tile/final.def"
gds = "build/release_1_4/build/ssa_tile/ssa_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/ssa_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssa_tile_shift.sdc"]

# The stall reaches every clock-gate enable of the tile, so it keeps 75% of the period inside.
[[timing.port]]
name = "stall"
input_pct = [0, 25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Outputs leave within 30% of the period, and inputs get the other 70%.
[[timing.port]]
name = "*"
input_pct = [0, 30]
output_pct = [0, 70]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# MEMORIES OF THE ENGINE BENCH
# The tile is tested where it stands, inside the engine's bench, so the engine's SRAMs need their models here too.
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# UNCHANGED LAYOUT
# Release 1.4 leaves the tile as release 1.3 finished it, so its final DEF is release 1.3's, and
# sign-off's frozen check, which refuses a start equal to the final layout, has nothing to hold.
# make check-release-builds holds the copy's final DEF to release 1.3's release run instead.

# POWER
# The plan's share of release 1.2's engine goal (Power recovery), which release 1.3's tile keeps.
[[goal]]
figure = "power_mw"
max = 15.65
