include = "signoff/ssa_engine.limits.toml"
name = "ssa_engine"
design = "designs/ssa_engine_1_5.json"

# Release 1.5 is the 1.50 GHz grade, laid out anew at 667 ps in a copy of release 1.4's sources,
# with its own tile. Equivalence takes release 1.5's synthesized top.
[files]
synth = "build/release_1_5/build/ssa_engine/synth.v"
def = "build/release_1_5/build/ssa_engine/final.def"
gds = "build/release_1_5/build/ssa_engine/ssa_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/release_1_5/ssa_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/release_1_5/ssa_engine_shift.sdc"]

# TILES AND SRAMS
[[macro]]
name = "ssa_tile"
lef = "build/release_1_5/build/ssa_tile/ssa_tile.lef"
gds = "build/release_1_5/build/ssa_tile/ssa_tile.gds"
lib = { slow = "build/release_1_5/build/ssa_tile/ssa_tile_SS.lib", typical = "build/release_1_5/build/ssa_tile/ssa_tile_TT.lib", fast = "build/release_1_5/build/ssa_tile/ssa_tile_FF.lib" }

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# PORTS
# The core reset is registered once at the edge and gets the result port's budget.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.355]

# The scan enable is held in both modes. The chains get a tenth of the core period in func.
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.067]
output_ns = [0.0, 0.067]

# The tester drives and samples every port at 30% of the shift period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# RING CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_shifter.update_request", "u_ring.u_shifter.u_status_request_sync.sync_stage2"]
reason = "ring_clk handshake levels into the core's two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_core_port.update_ack", "u_ring.u_core_port.status_request"]
gated_by = ["u_ring.u_shifter.ring_rst_q"]
reason = "core handshake levels into the ring's two-flop synchronizers; the ring reset clears the status request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_shifter.update_word"]
reason = "held by the ring while update_request is high, taken on the enable that follows the core's update request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_core_port.status_hold"]
reason = "held by the core while status_request is high, taken on the enable that follows the ring's status request synchronizer"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["wgt_tdata[120]", "wgt_tdata[121]", "wgt_tdata[122]", "wgt_tdata[123]", "wgt_tdata[124]", "wgt_tdata[125]", "wgt_tdata[126]", "wgt_tdata[127]"]
reason = "a weight word uses 120 bits (12 columns of index and weight); the interface specification says bits 127 to 120 are ignored"

# FROZEN LAYOUT
# The chip's floorplan keeps release 1.4's engine in place, so its ports, pins, pin order and
# outline stay as they are. Every cell and wire inside is new.
[frozen]
start = "build/release_1_4/build/ssa_engine/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 is a new layout of release 1.4's function at 667 ps, in release 1.4's abstract"

# GRADE
# The 1.50 GHz grade's period, and its power on the workload: release 1.4's energy a cycle
# (366.49 mW at 709 ps) with 2% for the faster grade's sizing.
[[goal]]
figure = "period_ns"
max = 0.667

[[goal]]
figure = "power_mw"
max = 397.4

# FAULTS
# The patches work on release 1.5's copy, so they name build/release_1_5 by its relative path.
[[fault]]
patch = "tests/cases/acc_sat/not_sticky_1_5.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/clear/clears_unnamed_flag_1_5.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/clear/clear_beats_set_1_5.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/clear/clear_only_configures_1_5.patch"
fails = "bench"
