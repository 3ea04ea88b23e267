include = "signoff/ssa_tile.limits.toml"
design = "designs/ssa_tile.json"

[files]
synth = "build/ssa_tile/synth.v"
def = "build/ssa_tile/final.def"
gds = "build/ssa_tile/ssa_tile.gds"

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
