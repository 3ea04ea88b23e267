include = "signoff/ssa_tile.limits.toml"
name = "ssa_tile"
design = "designs/ssa_tile_1_5.json"

# Release 1.5's tile is laid out anew at 667 ps in release 1.5's copy, and tested in release 1.5's
# engine bench.
[files]
synth = "build/release_1_5/build/ssa_tile/synth.v"
def = "build/release_1_5/build/ssa_tile/final.def"
gds = "build/release_1_5/build/ssa_tile/ssa_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/release_1_5/ssa_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/release_1_5/ssa_tile_shift.sdc"]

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

# FROZEN LAYOUT
# The tile keeps release 1.4's ports, pins, pin order and outline, which are release 1.3's, so the
# engine's floorplan and abstract stay. Every cell and wire inside is new.
[frozen]
start = "build/release_1_4/build/ssa_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 is a new layout of the tile at 667 ps inside release 1.4's outline and pins"

# GRADE
# The 1.50 GHz grade's period, and the plan's share of the engine's power goal at 667 ps.
[[goal]]
figure = "period_ns"
max = 0.667

[[goal]]
figure = "power_mw"
max = 16.97
