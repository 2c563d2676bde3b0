include = "signoff/raster_crossbar.limits.toml"
design = "designs/raster_crossbar.json"

[files]
synth = "build/flow/raster_crossbar/1_synth.v"
odb = "build/flow/raster_crossbar/final.odb"
gds = "build/flow/raster_crossbar/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/raster_crossbar.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/raster_crossbar.shift.sdc"]

# Port budgets (constraints/raster_crossbar.func.sdc), derived from the routed
# top (Specification, Sizes and margins). The first entry that matches binds.
[[timing.port]]
name = ["raster_read_credit*", "raster_retire_credit*"]
modes = ["func"]
output_ns = [0.01, 0.18]

[[timing.port]]
name = ["raster_read_*"]
modes = ["func"]
input_ns = [0.045, 0.32]

[[timing.port]]
name = ["raster_retire_*"]
modes = ["func"]
input_ns = [0.04, 0.35]

[[timing.port]]
name = ["raster_response_valid*"]
modes = ["func"]
output_ns = [0.05, 0.43]

[[timing.port]]
name = ["raster_response_*"]
modes = ["func"]
output_ns = [-0.01, 0.15]

[[timing.port]]
name = ["slice_read_credit*"]
modes = ["func"]
input_ns = [0.005, 0.505]

[[timing.port]]
name = ["slice_read_*"]
modes = ["func"]
output_ns = [0.0, 0.585]

[[timing.port]]
name = ["slice_retire_*"]
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["slice_response_*"]
modes = ["func"]
input_ns = [0.0, 0.57]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.085, 0.225]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.27]

# Slice 1's scan_out promise (Specification, Crossbar scan ports)
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.25, 0.735]

# scan_enable, held by case analysis in this mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Shift mode: 6 ns outside every port, 4.5 at scan_out, and the functional
# mode's minimum budgets (Specification, Shift budgets)
[[timing.port]]
name = ["raster_read_credit*", "raster_retire_credit*"]
modes = ["shift"]
output_ns = [0.01, 6.0]

[[timing.port]]
name = ["raster_read_*"]
modes = ["shift"]
input_ns = [0.045, 6.0]

[[timing.port]]
name = ["raster_retire_*"]
modes = ["shift"]
input_ns = [0.04, 6.0]

[[timing.port]]
name = ["raster_response_valid*"]
modes = ["shift"]
output_ns = [0.05, 6.0]

[[timing.port]]
name = ["raster_response_*"]
modes = ["shift"]
output_ns = [-0.01, 6.0]

[[timing.port]]
name = ["slice_read_credit*"]
modes = ["shift"]
input_ns = [0.005, 6.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.25, 6.0]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.085, 6.0]

# slice_read_*, slice_retire_*, slice_response_* and scan_enable
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement; the RTL ties scan_out low"

# The bench runs the whole block, so the slices' SRAMs need their model here too
[[macro]]
name = "fakeram_256x128"

# Scan stitching puts a lockup latch at each chain's end (and between clock
# groups), so that the next level's first flop gets half a cycle of hold.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, added at stitching; transparent only while the clock is low"

# A port's 16 response entries form two pools of 8, one for each edge of the
# crossbar. The slice carries the whole entry number through and back, so
# that every slice has the same interface, and the edge that a slice stands
# on implies the top bit: the west slices always get it as 0, and the
# returning top bit is never read.
[[allow]]
what = "constant_output"
names = ["slice_read_entry[3]", "slice_read_entry[7]"]
reason = "the top bit of a response entry sent to slices 0 and 1 is 0, since their entries are in the west pool"

[[allow]]
what = "unread_input"
names = ["slice_response_entry[3]", "slice_response_entry[7]", "slice_response_entry[11]", "slice_response_entry[15]"]
reason = "a returning response's pool follows from the slice that returns it, so the top bit of its entry is not read"
