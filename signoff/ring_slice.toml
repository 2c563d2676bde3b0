include = "signoff/ring_slice.limits.toml"
design = "designs/ring_slice.json"

[files]
synth = "build/flow/ring_slice/1_synth.v"
odb = "build/flow/ring_slice/final.odb"
gds = "build/flow/ring_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ring_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ring_slice.shift.sdc"]

# Port budgets (constraints/ring_slice.func.sdc), derived from the routed top
# (Specification, Sizes and margins). The first entry that matches binds.
[[timing.port]]
name = ["export_ready", "export_credit", "export_credit_wave*"]
modes = ["func"]
output_ns = [0.02, 0.44]

[[timing.port]]
name = ["export_*"]
modes = ["func"]
input_ns = [0.01, 0.425]

[[timing.port]]
name = ["read_credit"]
modes = ["func"]
output_ns = [0.0, 0.645]

[[timing.port]]
name = ["read_*"]
modes = ["func"]
input_ns = [0.0, 0.72]

[[timing.port]]
name = ["retire_*"]
modes = ["func"]
input_ns = [0.005, 0.715]

[[timing.port]]
name = ["response_*"]
modes = ["func"]
output_ns = [0.0, 0.74]

[[timing.port]]
name = ["limit_*"]
modes = ["func"]
input_ns = [0.03, 0.395]

[[timing.port]]
name = ["status_*", "event_*"]
modes = ["func"]
output_ns = [-0.005, 0.545]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.03, 0.11]

# The lockup latch's promise to the crossbar (Specification, Slice scan ports)
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [-0.3, 0.345]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.02, 0.76]

# scan_enable, held by case analysis in this mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.632]
output_ns = [0.0, 0.632]

# Shift mode: 6 ns outside every port, 4.5 at scan_out, and the functional
# mode's minimum budgets (Specification, Shift budgets)
[[timing.port]]
name = ["export_ready", "export_credit", "export_credit_wave*"]
modes = ["shift"]
output_ns = [0.02, 6.0]

[[timing.port]]
name = ["export_*"]
modes = ["shift"]
input_ns = [0.01, 6.0]

[[timing.port]]
name = ["retire_*"]
modes = ["shift"]
input_ns = [0.005, 6.0]

[[timing.port]]
name = ["limit_*"]
modes = ["shift"]
input_ns = [0.03, 6.0]

[[timing.port]]
name = ["status_*", "event_*"]
modes = ["shift"]
output_ns = [-0.005, 6.0]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.03, 6.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [-0.3, 4.5]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.02, 6.0]

# read_*, read_credit, response_* and scan_enable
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

[[macro]]
name = "fakeram_256x128"

# Lines are allocated in blocks of 32, so the low five bits of the line limit
# cannot change a credit and the occupancy's low five bits are always zero.
[[allow]]
what = "unread_input"
names = ["limit_lines[0]", "limit_lines[1]", "limit_lines[2]", "limit_lines[3]", "limit_lines[4]"]
reason = "lines are allocated in blocks of 32; the low five bits of the limit cannot change a credit decision"

[[allow]]
what = "constant_output"
names = ["status_lines_used[0]", "status_lines_used[1]", "status_lines_used[2]", "status_lines_used[3]", "status_lines_used[4]"]
reason = "occupancy is counted in blocks of 32 lines, so its low five bits are zero"

# Scan stitching puts a lockup latch at each chain's end (and between clock
# groups), so that the next level's first flop gets half a cycle of hold.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, added at stitching; transparent only while the clock is low"
