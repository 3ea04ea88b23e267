include = "signoff/ssa_engine.limits.toml"
name = "ssa_engine"
design = "designs/ssa_engine_1_4.json"

# Release 1.4 is release 1.3's finished layout with the flag clears wired on its spare cells, in a
# copy of release 1.1's sources with release 1.4's patch on top. Equivalence takes release 1.4's
# synthesized top.
[files]
synth = "build/release_1_4/build/ssa_engine/synth.v"
def = "build/release_1_4/build/ssa_engine/final.def"
gds = "build/release_1_4/build/ssa_engine/ssa_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/ssa_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssa_engine_shift.sdc"]

# TILES AND SRAMS
[[macro]]
name = "ssa_tile"
lef = "build/release_1_4/build/ssa_tile/ssa_tile.lef"
gds = "build/release_1_4/build/ssa_tile/ssa_tile.gds"
lib = { slow = "build/release_1_4/build/ssa_tile/ssa_tile_SS.lib", typical = "build/release_1_4/build/ssa_tile/ssa_tile_TT.lib", fast = "build/release_1_4/build/ssa_tile/ssa_tile_FF.lib" }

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
input_ns = [0.0, 0.070]
output_ns = [0.0, 0.070]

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

# Release 1.4's bits 31 to 28 of the held word stand on spare flops of the metal change (see
# build/release_1_4/build/ssa_engine/reports/metal_assign.tsv), under the same handshake.
[[crossing]]
scheme = "qualified"
from = ["spare_c16_25", "spare_c16_24", "spare_c12_24", "spare_c13_24"]
reason = "update word bits 31 to 28 on spare flops, held by the ring while update_request is high, taken on the enable that follows the core's update request synchronizer"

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
# The metal stage wires spare cells of release 1.3's finished top into the change and routes the
# changed nets, so every cell, its place and the fill stay. The used spares join the netlist, the
# clock tree's sinks and the scan chains, and their tie nets lose loads.
[frozen]
start = "build/release_1_3/build/ssa_engine/final.def"
keep = ["ports", "base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "release 1.4 is a metal-only change: only spare cells, all named spare_*, and their tie nets spare_*_tie*_net are rewired"

# POWER
# The specification's goal since release 1.2: 5% under release 1.1's 368.69 mW on the workload.
[[goal]]
figure = "power_mw"
max = 350.2

# FAULTS
# The patches work on release 1.4's copy, so they name build/release_1_4 by its relative path.
[[fault]]
patch = "tests/cases/acc_sat/not_sticky_1_4.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/clear/clears_unnamed_flag.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/clear/clear_beats_set.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/clear/clear_only_configures.patch"
fails = "bench"
